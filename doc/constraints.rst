Timing constraints
==================

Each level has one constraint file, ``constraints/mts_top.sdc``, ``constraints/mts_hub.sdc`` and
``constraints/mts_slice.sdc``. Times are in ps and capacitances in fF, the units of the ASAP7
libraries. The file is arranged by clock and interface and serves both modes. The sign-off names
the mode in ``SIGNOFF_MODE``. Synthesis reads the file in the ``func`` mode. Layout reads it with
no mode set, which times the functional clocks and leaves ``scan_en`` and ``test_mode`` free, so
that the shift paths of the chains receive hold repair as well.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``, ``test_mode``
   * - ``func``
     - 740.7 ps
     - 8000 ps
     - 0 by case analysis
   * - ``shift``
     - 10000 ps
     - 10000 ps
     - 1 by case analysis
   * - layout
     - 740.7 ps
     - 8000 ps
     - free

Both clocks have a setup uncertainty of 22 ps and a hold uncertainty of 8 ps in every mode. Cells
and nets are derated by 5% early and late. The ``fakeregfile`` macros have a typical view only and
are derated by 10%. Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output drives 5 fF.
When a partition's timing views are written, ``MTS_TIMING_VIEWS`` must be set, which leaves the
driving cell out, because the view would otherwise count the driver into every arc.

Port budgets
------------

Every port delay counts from the mean clock arrival at the level's own registers
(``at_mean_arrival``), so the budgets hold once the clock tree is built. This needs the top's
tree to clock each partition's registers with the top's own, which the layout flow does (see
the floorplan page). The top takes the specification's budgets, with minimum delays of 0.

.. list-table:: Top (``mts_top``)
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - ``pN_desc_*``, ``pN_hdr_*``
     - ``clk``
     - 300
     - 330
   * - ``tod_*``
     - ``clk``
     - 370
     -
   * - ``ring_in``, ``ring_out``
     - ``ring_clk``
     - 3600
     - 3600
   * - ``scan_in``, ``scan_out`` (``shift``)
     - chain's clock
     - 4000
     - 4000
   * - ``scan_in``, ``scan_out`` (``func``)
     - chain's clock
     - 100
     - 100

The partitions' budgets are derived from the top's as follows.

Pipe ports (hub)
   The top passes the pipe ports straight to the hub, whose pins lie under the top's ports on the
   south edge. The top's wire is allowed 20 ps, so the hub's inputs take 320 ps and its outputs
   350 ps.

Spine ports (hub and slice)
   Every other signal between the levels starts or ends at a register of the top (K1 at the hub
   end, K2 at the slice end, and the time-of-day delay registers for ``tod_sec``, ``tod_ns`` and
   ``tod_step``). One cycle of 740.7 ps is split into the uncertainty (22 ps), the top's side
   (250 ps) and the partition's side (468.7 ps). The top's side holds the K register's
   clock-to-output (about 70 ps for ``DFFHQNx1`` at SS in the first synthesis) or its setup, the
   wire between the K register and the pin, and the skew between the top's registers and the
   partition's. Each spine port of a partition therefore has 250 ps of input or output delay.

   The minimum input delay of a spine input is 20 ps. The fastest launch is the clock-to-output
   of an ``SDFHx1`` at FF, 26.8 ps at the smallest slew and load of its table, which the early
   derate of 0.95 takes to 25.5 ps. The spine's wire and buffers only add to it, and the 5.5 ps
   left over cover a launching register clocked up to that much ahead of the partition's mean,
   beyond the hold uncertainty. The minimum output delay of a spine output stays 0, because the
   capturing register's hold time at FF is below 0 ps over its whole table and the wire adds to
   the path.

   Two terms are missing from that figure, and flat timing of the whole block shows them. The
   top's registers are clocked by its own tree, whose late and early branches differ, and the
   launch's clock path in the top is derated early while the capture's path is derated late
   beyond the point where they part, the clock root of the top. Neither appears in a partition's
   own run. The budget of each spine input is therefore taken from flat timing at FF: for every
   input pin the worst hold slack through it, flat, is compared with the partition's own worst
   hold slack from that port, and the least difference is added to the 20 ps, less 5 ps kept in
   hand. On the layouts of commit 6953b82 (func mode, FF, the sign-off's parasitics):

   .. list-table::
      :header-rows: 1

      * - Inputs
        - Least difference, flat less own (ps)
        - Minimum input delay (ps)
      * - hub ``res_data``
        - -37.3
        - -20
      * - hub ``res_valid``, ``credit``, ``slice_ready``, ``tod_*``
        - +1.7 or more
        - 20
      * - slice ``key_*``
        - -4.2
        - 10

   The worst result-data path shows the terms. Its K1 register (``u_spine_hub.g_res[8]``) is
   clocked at 244.8 ps, early derate included, its data reach the hub's pin at 284.9 ps, and the
   hub's registers, whose mean latency behind the clock pin is 214.9 ps, see the pin's clock at
   80.8 ps, so the data arrive 10.8 ps before the hub's mean, not 20 ps after it. The late derate
   on the top's 80.8 ps to the pin and the spread of the hub's queue rows add the rest. The hub
   and the slice pad these inputs themselves against the lower budgets, in both modes.

Pipe ports (minimum delays)
   The pipe inputs keep a minimum input delay of 0 in the hub as at the top, because the top's
   port buffer, a few ps at FF, is all that lies between them.

Ring ports (hub and slice)
   Between two ring nodes the word passes the first partition's output, the top's wire and the
   second partition's input within one ``ring_clk`` cycle of 8000 ps. With 4400 ps of input and of
   output delay at each partition, each partition keeps 3578 ps for its own path and the top's wire
   between them 822 ps. The top's ``ring_out`` comes from slice 3 and leaves 800 ps for the top's
   wire against the top's budget of 3600 ps.

Top inputs in the flat design
   The flat design counts the top's port budgets from the mean clock arrival of every register,
   the partitions' included, which the top's own run cannot see. Flat timing at FF read the
   top's ``ring_in`` paths 1.5 ps and its time-of-day inputs 11 ps short of hold where the top's
   own run met them, so the layout flow pads them against minimum input delays of -5 ps and
   -15 ps. The sign-off's modes keep the specification's 0.

Scan ports (hub and slice)
   In the ``shift`` mode the top's wire between a scan port and a partition's pin is allowed
   500 ps, so the partitions' scan ports take 4500 ps. In the ``func`` mode the scan ports carry no
   data. The top gives them 100 ps, which leaves most of the cycle to a wire across the die, and
   the top's wire is allowed 300 ps of it, so the partitions' scan ports take 400 ps.

Minimum delays not given in the table below are 0.

.. list-table:: Partitions
   :header-rows: 1

   * - Level
     - Ports
     - Input (ps)
     - Output (ps)
   * - ``mts_hub``
     - ``pN_desc_*``, ``pN_hdr_*``
     - 320
     - 350
   * - ``mts_hub``
     - ``res_data``
     - 250 (minimum -20)
     -
   * - ``mts_hub``
     - ``key_*``, ``res_valid``, ``credit``, ``slice_ready``, ``tod_*``
     - 250 (minimum 20)
     - 250
   * - ``mts_slice``
     - ``key_*``, ``res_*``, ``credit``, ``init_done``
     - 250 (minimum 10)
     - 250
   * - both
     - ``ring_in``, ``ring_out``
     - 4400
     - 4400
   * - both
     - ``scan_in``, ``scan_out`` (``shift``)
     - 4500
     - 4500
   * - both
     - ``scan_in``, ``scan_out`` (``func``)
     - 400
     - 400

The chains on ``ring_clk`` are the last of each level: hub chain 39, slice chain 6 and top chain 73
(top ports 39, 46, 53, 60, 67 and 73). Their scan ports are timed against ``ring_clk`` and all
others against ``clk``.

Exceptions
----------

Every path between ``clk`` and ``ring_clk`` and every asynchronous input has a maximum delay of
740.7 ps (one core cycle) with ``-ignore_clock_latency``, and no hold check. There is no other
exception and no clock group.

.. list-table::
   :header-rows: 1

   * - Paths
     - Levels
     - Reason
   * - ``rst_n``, ``ring_rst_n`` to the reset synchronizers
     - all
     - Asynchronous resets, synchronized by two flops in each domain.
   * - Handshake requests, acknowledges and the core-active level to the first synchronizer stage
     - hub, slice
     - Four-phase handshakes through two-flop synchronizers. The first stages are named one by one,
       because their own domain's reset also reaches them.
   * - ``corr_ring`` (hub) and ``CTRL`` (slice) to the core
     - hub, slice
     - Writes are refused while a transfer is open, so the ring registers hold still while the core
       captures them.
   * - Status and event shadows to the ring domain
     - hub, slice
     - The shadow holds still from the rising request until the acknowledge returns.
   * - ``slice_id``
     - slice
     - Tied by the top.

The hub ties bits 31:30, 157:156 (the pipe number) and 255:159 of each ``pN_hdr_data``. The
hub's timing view has no arc for a tied output, so the top restates the ties on the hub's pins by
case analysis. Without it those 404 top outputs are unconstrained endpoints.

The bound keeps the handshake's data ahead of its request. The destination captures two or three
of its own cycles after the request rises, and the data settle within one core cycle.
