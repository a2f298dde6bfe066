Integration notes
=================

The stamper is delivered as ``mts_top``, a hard block of 416.232 um by 209.52 um with its own power
grid on M8 and M9. It contains the hardened hub (``mts_hub``) and four placements of the hardened
slice (``mts_slice``), and it comes in two revisions, the base and the drop-numbering ECO. This
page gives what chip integration must provide and may assume, and how the hand-off views are
used. Port formats and register behaviour are in the interface page, timing budgets in the
constraints page and the layout in the floorplan page.

Each figure names the run record or README results row that it comes from, and the commit of the
layouts measured. Every level of both revisions gives SIGNOFF PASS with the release bars. Of the
project's own checks, the idle power misses its 15%, so the design is not signed off against
that check (section Sign-off status).

Hand-off views
--------------

``make handoff`` gathers the views of both revisions into ``build/handoff/``, with a manifest that
lists the files. The chip instantiates ``mts_top`` only. The partitions' views are included so
that the top can be timed and checked with its partitions as the block's own sign-off does.

.. list-table:: Views of each level and revision
   :header-rows: 1

   * - View
     - Corners or modes
     - Use
   * - GDS
     - none
     - Layout. The top's GDS is merged with the hub's and the slices'.
   * - LEF abstract
     - none
     - Outline, pins and blockages for placing the block and routing around it.
   * - Liberty
     - SS, TT, FF
     - Timing of the level as one cell, setup at SS and hold at FF, power at TT.
   * - Final netlist
     - none
     - Timing with the SPEF, equivalence and gate-level simulation.
   * - SPEF
     - one for each corner
     - Parasitics of the final layout, extracted as the sign-off extracts them.
   * - SDC
     - ``func``, ``shift``
     - Clocks, port budgets and exceptions of the constraints page.

The SRAM macros (``fakeregfile_64x64`` in the hub, ``fakeregfile_128x64`` in the slice) have no
layout, so their cells are empty in the GDS. They also have a typical timing model only, which the
constraints derate by 10%. Every timing and power figure on this page that involves them is
therefore an estimate.

The partitions' Liberty views are written from their final layouts with the sign-off's
parasitics, in the ``func`` mode and without the input driving cell (the constraints page,
section Clocks and modes). They leave out the partitions' path exceptions that name a through or
end point, so they can be somewhat tighter than the partition's own timing. The netlists and SPEF
of the three levels can also be linked and timed flat, which ``make flat-timing`` does.

Clocks
------

``clk`` runs at up to 1.35 GHz and ``ring_clk`` at up to 125 MHz, asynchronous to each other.
The ring clock must be at most a quarter of the core clock, because a configuration register is
captured by the core a few core cycles after its request rises and must not change before that.
It must also run at 100 MHz or faster, because after a reset of ``clk`` a status crossing holds
its shadow for 64 core cycles only, and the ring side captures the shadow two ``ring_clk`` edges
after it first samples the request.
Both clocks must run while either reset is asserted. In the ``shift`` mode both clocks run at
100 MHz.

Setup is timed at SS (0.63 V, 100 C) and hold at FF, with 22 ps and 8 ps of uncertainty and 5% OCV
on cells and nets. Power and static drop are taken at TT.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous active-low inputs. Each level synchronizes them into
its own domains through two flops, so the chip's reset tree needs no balancing to the block. A
reset must be held for at least four cycles of its own clock.

After a reset of ``clk`` the slices initialize their banks and the core reloads its configuration
from the ring domain. ``pN_desc_ready`` rises about 130 to 200 core cycles after the synchronized
reset ends, which is two or three cycles after ``rst_n`` rises, and the pipes must wait for it.
Because the configuration comes from the ring domain, ``pN_desc_ready`` stays low until
``ring_rst_n`` has been released as well. The testbench powers up with both resets asserted,
releases ``ring_rst_n`` after 12 ``ring_clk`` cycles and ``rst_n`` three ``ring_clk`` cycles later,
waits for ``pN_desc_ready`` and then loads the time of day. This is the order that was simulated.

A reset of either domain alone can be applied in traffic, with the outcome that the interface
page states (section Clocks and resets). Around a reset of ``clk`` the block refuses accesses to
core registers. The core sends its restarted status counts to the ring domain before the block
answers such accesses again, so a status read answered after the reset returns a count from after
it (the interface page, section Register ring).

Block ports
-----------

Every port budget counts from the mean clock arrival at the level's own registers. At the top
that is the mean late arrival of ``clk`` at the top's registers, 486.1 ps after the ``clk`` pin at
SS in the final stage of the top's layout of commit e587235. Every input is taken as driven by a
``BUFx2_ASAP7_75t_L`` and every output as loading 5 fF. Minimum delays are 0.

.. list-table:: Ports of ``mts_top`` (pins as placed in the layout, the same since commit 6b19f75)
   :header-rows: 1

   * - Ports
     - Edge and layer
     - Clock
     - Input (ps)
     - Output (ps)
   * - ``pN_desc_valid``, ``pN_desc_data[127:0]``, ``pN_hdr_ready``
     - south, M5, each pipe under its hub section
     - ``clk``
     - 300
     -
   * - ``pN_desc_ready``, ``pN_hdr_valid``, ``pN_hdr_data[255:0]``, ``pN_hdr_desc[127:0]``
     - south, M5
     - ``clk``
     -
     - 330
   * - ``tod_load``, ``tod_incr[31:0]``
     - north, M5, x = 89.6 to 184.0 um
     - ``clk``
     - 370
     -
   * - ``tod_sec[47:0]``, ``tod_ns[29:0]``
     - north, M5, x = 231.3 to 327.5 um
     - ``clk``
     - 370
     -
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``ring_rst_n``, ``ring_clk``
     - north, M5, x = 190.1 to 226.1 um, in this order
     -
     -
     -
   * - ``ring_in[47:0]``, ``ring_out[47:0]``
     - west and east, M4, y = 78.9 to 90.1 um
     - ``ring_clk``
     - 3600
     - 3600
   * - ``scan_in[73:0]``, ``scan_out[73:0]`` (``shift``)
     - west and east, M4, y = 90.3 to 107.7 um
     - chain's clock
     - 4000
     - 4000
   * - ``scan_in[73:0]``, ``scan_out[73:0]`` (``func``)
     - as above
     - chain's clock
     - 100
     - 100

The hub ties bits 31:30, 157:156 (the pipe number) and 255:159 of each ``pN_hdr_data``, so 404 of
the block's outputs are constants. The top's SDC restates these ties on the hub's pins by case
analysis, and a chip SDC that times the top with the hub's view must do the same.

``rst_n`` and ``ring_rst_n`` have a maximum delay of one core cycle (740.7 ps) to the
synchronizers and no hold check. These are the top's only exceptions. The partitions' own are
listed in the constraints page, section Exceptions.

Partition pins and budgets
--------------------------

All partition pins are on M5 on the north and south edges. The partitions' budgets are derived
from the top's in the constraints page (section Port budgets), and each partition's sign-off
holds its ports to them. Minimum delays not given are 0.

.. list-table:: ``mts_hub`` (413.64 x 71.28 um)
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input (ps)
     - Output (ps)
   * - pipe ports of pipe N, as at the top
     - south, under section N, pipes in order from the west
     - ``clk``
     - 320
     - 350
   * - ``key_valid[3:0]``, ``key_data[179:0]``
     - north, over each pipe's section
     - ``clk``
     -
     - 250
   * - ``res_valid[15:0]``, ``credit[15:0]``
     - north, over each pipe's section
     - ``clk``
     - 250 (minimum 20)
     -
   * - ``res_data[1023:0]``
     - north, over each pipe's section
     - ``clk``
     - 250 (minimum -20)
     -
   * - ``slice_ready[3:0]``, ``tod_sec[47:0]``, ``tod_ns[29:0]``, ``tod_step``
     - north, in a 20 um stretch in the middle
     - ``clk``
     - 250 (minimum 20)
     -
   * - ``clk``, ``ring_clk``, resets, ``scan_en``, ``test_mode``
     - north, in the same stretch
     -
     -
     -
   * - ``ring_in[47:0]``, ``ring_out[47:0]``
     - north, west and east 9 um
     - ``ring_clk``
     - 4400
     - 4400
   * - ``scan_in[39:0]``, ``scan_out[39:0]`` (``shift`` / ``func``)
     - north, west and east 9 um
     - chain's clock
     - 4500 / 400
     - 4500 / 400

.. list-table:: ``mts_slice`` (94.77 x 94.77 um)
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input (ps)
     - Output (ps)
   * - ``key_valid[3:0]``, ``key_data[179:0]``
     - south, one group a pipe in pipe order
     - ``clk``
     - 250 (minimum 10)
     -
   * - ``res_valid[3:0]``, ``res_data[255:0]``, ``credit[3:0]``, ``init_done``
     - south, in the pipe groups, ``init_done`` last
     - ``clk``
     -
     - 250
   * - ``clk``, ``ring_clk``, resets, ``scan_en``, ``test_mode``, ``slice_id[1:0]``
     - north, over the west lane channel
     -
     -
     -
   * - ``ring_in[47:0]``, ``ring_out[47:0]``
     - south, west and east 7 um
     - ``ring_clk``
     - 4400
     - 4400
   * - ``scan_in[6:0]``, ``scan_out[6:0]`` (``shift`` / ``func``)
     - south, west and east 7 um
     - chain's clock
     - 4500 / 400
     - 4500 / 400

The pipe ports pass the top without a register, and the top's wire between its port and the
hub's pin is allowed 20 ps. Every other signal between the levels starts or ends at a register of
the top. These are the K1 registers at the hub end, the K2 registers at the slice end and the
time-of-day delay registers. One core cycle is split into the uncertainty (22 ps), the top's side
(250 ps) and the partition's side (468.7 ps). The top's side holds the K register's
clock-to-output or setup, its wire to the pin and the skew between the levels. The minimum input
delays of the spine inputs are the partitions' own hold budgets, taken from flat timing at FF,
because the flat design launches from the top's registers earlier than a partition's own run
assumes. Between two ring nodes the top's wire has 822 ps of the 8 ns ring cycle.

The top meets these budgets as follows. Its sign-off timing, with each partition as its Liberty
view, gives +21.6 ps of setup slack at SS and +5.1 ps of hold slack at FF (record S9, release
1.0.3). Flat timing of the three levels, with their final netlists and the sign-off's parasitics
stitched across the partitions' pins, gives setup at SS +21.1 ps and hold at FF +5.1 ps in the
``func`` mode and +359.6 ps of setup and +8.5 ps of hold in the ``shift`` mode (record S9).

Clock latencies and delay chains
--------------------------------

A partition's Liberty view contains its own clock tree. Its views are written together with the
mean late latency of its ``clk`` registers behind its clock pin:

.. list-table:: Mean late register latency behind the partition's ``clk`` pin (ps)
   :header-rows: 1

   * - Partition
     - SS
     - TT
     - FF
     - Views of
   * - ``mts_hub``
     - 322.1
     - 239.4
     - 192.3
     - final layout of commit e789124 (unchanged since)
   * - ``mts_slice``, base
     - 235.2
     - 175.3
     - 141.2
     - final layout of commit ebf047d
   * - ``mts_slice``, ECO
     - 235.2
     - 175.3
     - 141.2
     - ECO stage on that layout (run ECO-6)

The top's tree builder balances a partition by the earliest sink of its view, while the budgets
count from the mean at the registers. The top therefore hangs each partition's ``clk`` pin on its
tree by the SS latency above. After the top's tree is built, each pin's own leaf buffer gets a
chain of ``BUFx4`` delay buffers ahead of it, so that the late arrival at the pin plus the
partition's latency equals the mean late arrival at the top's own registers, moved by the
partition's aim. The final stage sizes the chains again on the routed tree, sizes each leaf, and
after its extraction gives the leaf and the chain the threshold voltage that brings the
partition nearest its aim (the floorplan page, section Clock trees). The aims, -6.5 ps for the hub
and -5.3 ps for the slices in the flow's timing with the views, carry what flat timing reads
beyond the views.

.. list-table:: Partition clocks of the top, final stage of commit e587235
   :header-rows: 1

   * - Partition
     - Chain and leaf
     - Flow's timing with the views, against the top's mean at SS (ps)
   * - ``u_hub``
     - none, ``BUFx8_ASAP7_75t_L`` leaf
     - -4.5
   * - ``u_slice0``
     - ``BUFx4_ASAP7_75t_SL``, ``BUFx10_ASAP7_75t_L`` leaf
     - -6.8
   * - ``u_slice1``
     - ``BUFx4_ASAP7_75t_L``, ``BUFx10_ASAP7_75t_L`` leaf
     - -3.8
   * - ``u_slice2``
     - ``BUFx4_ASAP7_75t_L``, ``BUFx10_ASAP7_75t_L`` leaf
     - -3.2
   * - ``u_slice3``
     - ``BUFx4_ASAP7_75t_SL``, ``BUFx10_ASAP7_75t_L`` leaf
     - -7.4

In flat timing the partitions' registers sit within 5 ps of the top's own at both corners
(``make clock-spread`` on the runs of record S9):

.. list-table:: Partition mean less the top's own mean in flat timing (ps)
   :header-rows: 1

   * - Corner
     - ``u_hub``
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
   * - SS
     - -2.95
     - -2.26
     - +0.34
     - +0.37
     - -3.67
   * - FF
     - +1.81
     - -0.30
     - -1.17
     - -4.50
     - -4.91

The chains are part of the top's netlist and layout. The partitions' ``ring_clk`` pins hang on
leaf buffers of the top's ``ring_clk`` tree, without chains.

Register ring
-------------

The block is one segment of the chip's register ring, with six nodes in a row (top 0, hub 1,
slices 2 to 5), and answers only to those node numbers. Each node delays a word by one ring
cycle, so the block adds six ring cycles to the ring's length. A master must treat a word that
returns unchanged as refused and retry it, which is the normal case for a configuration write
sent within about 40 ns of the previous one to the same node.

Time of day
-----------

The chip's time-of-day master loads the block's counter with ``tod_load``, which takes
``tod_sec``, ``tod_ns`` and ``tod_incr`` in the same cycle. The increment is loaded only together
with the time, so a change of rate is also a load. A reset of ``clk`` clears the counter and its
increment, and the master must load again after every core reset.

A load drains the block. Every ``pN_desc_ready`` stays low until each copy in flight has been
numbered and has left with its header, which takes longer while the pipes hold back headers (the
specification, section Time-of-day drain). The master therefore loads at start-up, after a core
reset, after a step of the reference and when the rate must change, and at no other time.

Power
-----

The top's M9 straps are fed under bumps of 16 um on a 50 um grid for each rail, the ground's
shifted by half a pitch in x. Under each bump the rail's M9 strap takes feed points every 4 um.
These points stand for the chip's connections, and the drop figures below hold only for them.

.. list-table:: Feed points of the top (the top's sign-off configuration)
   :header-rows: 1

   * - Rail
     - Bump centres, x (um)
     - Bump rows, y (um)
     - M9 strap under each bump, x (um)
     - Points
   * - ``VDD``
     - 25, 75 ... 375 (8)
     - 25, 75, 125, 175
     - 23.046 + 50k, k = 0 to 7
     - 128, four a bump, 2 and 6 um either side of the row
   * - ``VSS``
     - 0, 50 ... 400 (9)
     - 25, 75, 125, 175
     - 4.296 + 50k, k = 0 to 8
     - 144, placed as for ``VDD``

The static IR-drop limit of 3% of the supply per rail is shared as 2% for the top's own grid and
1% for each partition's, because the drops of the levels add along a path from a bump to a
partition's cell. Each SRAM macro is taken at 1.5 mW. The limit covers the block from its feed
points down, and the chip's own drop to those points comes on top of it.

.. list-table:: Static drop at TT, % of the supply
   :header-rows: 1

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
     - Run
   * - ``mts_top``
     - 2%
     - 0.99
     - 0.84
     - record S9
   * - ``mts_hub``
     - 1%
     - 0.74
     - 0.78
     - record S9
   * - ``mts_slice``
     - 1%
     - 0.43
     - 0.43
     - record S9
   * - largest sum along a path (top and hub)
     - 3%
     - 1.73
     - 1.62
     - ``make ir-sum`` on the runs of record S9

The power at the sustained workload, at TT with extracted parasitics, is 214.9 mW for the whole
block, 98.5 mW for the hub and 27.1 mW for each slice (record S9). The macros' clock power in these
figures is counted from their typical model, so they are estimates.

The data sheet quotes idle power. Idle standard-cell power, with the clocks running and no
copies, is 16.3% of the standard-cell power at the sustained workload, against a limit of 15%,
which it misses (``make idle-power`` on the layouts of record S9). Each slice's FIFO body entries
have clock gates on the free clock, whose clock pins and feeding tree toggle in idle. The
figure leaves out the SRAM macros and, at the top, the partitions.

.. list-table:: Idle and workload standard-cell power at TT (record S9)
   :header-rows: 1

   * - Level
     - Idle (mW)
     - Workload (mW)
     - Ratio
   * - ``mts_slice``, each
     - 0.899
     - 6.71 to 6.77
     - 13.3 to 13.4%
   * - ``mts_hub``
     - 4.919
     - 30.760
     - 16.0%
   * - ``mts_top``, own cells
     - 2.272
     - 8.343
     - 27.2%
   * - block
     - 10.787
     - 66.096
     - 16.3%

Scan
----

The block has 74 scan chains, ``scan_in[73:0]`` on the west edge and ``scan_out[73:0]`` on the
east edge, each within one clock domain and at most 950 flops long. Chains 39, 46, 53, 60, 67
and 73 are on ``ring_clk``, all others on ``clk``. ``scan_en`` and ``test_mode`` are high in the
``shift`` mode. ``test_mode`` holds every synchronized reset inactive. The chains invert, because
the scan flops have only an inverted output.

.. list-table:: Chains at the top's ports
   :header-rows: 1

   * - Ports
     - Level
     - Chains of the level
     - Clock
     - Flops
   * - 0 to 38
     - ``mts_hub``
     - 0 to 38
     - ``clk``
     - 916, 917 on chains 4, 8, 12, 17, 21, 25, 30, 34 and 38
   * - 39
     - ``mts_hub``
     - 39
     - ``ring_clk``
     - 446
   * - 40 + 7s to 45 + 7s
     - slice s
     - 0 to 5
     - ``clk``
     - 861 on chain 0, 862 on chains 1 to 5
   * - 46 + 7s
     - slice s
     - 6
     - ``ring_clk``
     - 126
   * - 68 to 72
     - ``mts_top``
     - 0 to 4
     - ``clk``
     - 700, 701 on port 72
   * - 73
     - ``mts_top``
     - 5
     - ``ring_clk``
     - 82

The chains in the table are those stitched in the final layouts of commit e587235 (the slice's of
commit ebf047d). The longest chain has 917 flops, and every one of the 74 chains shifts in
simulation (``make chain-lengths`` and ``make scan-shift`` on those layouts, record S9).

Timing results
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
     - Run
   * - Setup slack at SS, ``func``
     - slice +24.1 ps, hub +29.5 ps, top +21.6 ps
     - slice +15.1 ps, top +21.6 ps
     - record S9, sign-off of each configuration with ``--release``
   * - Hold slack at FF, ``func``
     - slice +11.6 ps, hub +5.1 ps, top +5.1 ps
     - slice +11.6 ps, top +5.1 ps
     - as above
   * - Flat timing, ``func``
     - setup at SS +21.1 ps and hold at FF +5.1 ps
     - setup at SS +15.1 ps, hold at FF +5.1 ps
     - ``make flat-timing`` on the runs of record S9
   * - Assign loop in one cycle, setup slack at SS
     - +33.7 ps
     - +33.7 ps
     - ``make loop-slack`` on the slice's run of record S9

The assign loop is closed in one cycle without an exception, and its figure is the slack of the
loop's worst path in the slice's sign-off timing.

The pipe inputs pass the top unregistered, so their paths into the hub are timed whole only in
flat timing, which reads the levels' parasitics stitched across the partitions' pins
(runs/L4-08-flat-parasitics.rst).

Sign-off status
---------------

Every configuration gives SIGNOFF PASS in the sign-off command's whole run with the release bars
(record S9, release 1.0.3), on the layouts of commit e587235, the slice's of commit ebf047d and
the hub's of commit e789124. Of the project's own checks, every one passes on the same runs, the
clock spread among them, but the idle power, which is 16.3% of the workload's against 15% and is
listed in ``signoff/pending``, so the design is not signed off against that check. The hand-off
manifest names the run of every file.

ECO revision
------------

The ECO revision adds drop numbering, with which a drop marker also takes a sequence number (the
interface page, section Drop numbering). It is enabled by bit 0 of each slice's ``CTRL``
(``DROP_NUMBERING``), which resets to 0. With the bit clear the ECO revision numbers exactly as
the base, and its RTL matches the base RTL's lockstep references cycle for cycle over every bench
run (README, section Functional ECO).

Only the slice changes. Floorplan, macros, partition pins, the hub, the top and all clock trees
are frozen, so the block's outline, pins, LEF abstract, top netlist and delay chains are those of
the base. The hub is identical in both revisions, and its base sign-off stands for both. The ECO
slice keeps the cell name ``mts_slice`` and its pins, and its Liberty views differ slightly from
the base's. Its latency behind the clock pin is within 0.1 ps of the base's at every corner, so the
top's delay chains stay as they are.

.. list-table:: What differs for integration
   :header-rows: 1

   * - Item
     - Base
     - ECO
     - Run
   * - ``CTRL[0]`` of slices 0 to 3 (nodes 2 to 5)
     - reads and writes as a plain bit, no effect
     - ``DROP_NUMBERING``
     - interface page
   * - Flops on slice chain 1 (top ports 41, 48, 55, 62)
     - 862
     - 863, with the new flop ``u_control.drop_numbering``
     - ECO-6, on the base of commit ebf047d
   * - Slice cells added, removed, moved, resized
     -
     - 118, 13, 0, 0
     - ECO-6
   * - Slice setup at SS, hold at FF
     - +24.1 ps, +11.6 ps
     - +15.1 ps, +11.6 ps
     - record S9
   * - Assign loop setup slack at SS
     - +33.7 ps
     - +33.7 ps
     - record S9
   * - Idle standard-cell power
     - 16.3%
     - 16.3% with the new bit clear, 16.3% with it set
     - ``make eco-own-checks``, record S9

The ECO revision needs the lower bound on ``ring_clk`` for a reason of its own: the slice's
``init_done`` does not wait for its own configuration reload, and the reload must reach the core
before the first group is numbered (the specification, section Drop numbering). Test patterns of the slice differ between the revisions
because of the new flop on chain 1.
