Floorplan
=========

The stamper is laid out as a rectangle of 416.232 um by 209.52 um, wide east to west. A strip of
top-level rows along the south edge holds the buffers of the pipe ports, the hub runs the full
width above it, the spine strip of top-level cells lies above the hub, the four slices stand in a
row above the spine, and a strip of top-level cells runs along the north edge. The partitions
route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only the power grid.

.. list-table:: Outlines
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Macros
     - Starting utilization
   * - ``mts_slice``
     - 94.77 x 94.77
     - 92.61 x 92.61
     - 8 ``fakeregfile_128x64``
     - 61.91% at RTL freeze, 62.79% now (target 62%)
   * - ``mts_hub``
     - 413.64 x 71.28
     - 411.48 x 69.12
     - 8 ``fakeregfile_64x64``
     - 64.0% at RTL freeze, 64.09% now (target 64%)
   * - ``mts_top``
     - 416.232 x 209.52
     - 413.64 x 207.36
     - the hub and four copies of the slice
     - 78.2% (partitions counted as macros)

The outlines were fixed at RTL freeze. The slice is mapped at high effort, the best of four
draws, because at the default effort it starts at 63.06% once the clock gates for the idle power
are in, outside the 1 point that the floorplan figures allow (runs/L4-09-slice-start.rst). The
merge order needs each FIFO entry's entry cycle, 461 flops in all (runs/L7-01-merge-status-repair.rst).
Each body entry of the key FIFOs is written on a clock gate of its own, so its 49 flops need no
enable mux, and the slice starts at 62.79% and ends at 67.9% after routing
(runs/L9-01-fifo-entry-gates.rst).

Utilization is the area of the cells, taps and macros over the core, counted after every flop
has become a scan flop (``SDFHx1`` is 0.3645 um2 against 0.2916 um2 for ``DFFHQNx1``). The
partition cores are 1.08 um inside the die on every side, which is four rows and twenty sites.
The top's core starts 1.296 um in from the west and east edges, a whole number of both sites
(0.054 um) and M5 tracks (0.048 um), so that the partitions stand on the top's M5 tracks.

Deriving the outlines
---------------------

The first synthesis gave about 20,000 cells a slice against the plan's 62,000, so a slice with
its banks four high (134.4 um) would be far taller than wide, and a row of four of them would
leave over 100 um at each end of a 2:1 die. The banks therefore stand two high (67.2 um), and
the slice is sized from its area:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Slice
     - Hub
   * - cells, taps and macros after the scan swap (um2)
     - 5,325 (of which banks 2,247)
     - 18,212
   * - starting utilization
     - 62%
     - 64%
   * - core area needed (um2)
     - 8,589
     - 28,456

The top is a stack of strips, and its width is set by the slice row:

.. list-table::
   :header-rows: 1

   * - Strip
     - Height (um)
     - Reason
   * - core margins
     - 2.16
     - 1.08 um at the south and north edges
   * - south strip
     - 5.40
     - the pipe ports' buffers, one pair of M5 and M6 straps
   * - hub
     - 71.28
     - 28,456 um2 over a core of 411.48 um, rounded up to whole rows
   * - spine
     - 31.05
     - about 800 east-west signals on M2, M4 and M6 at 36 tracks per um on M4 and M6 and 70% use
   * - slices
     - 94.77
     - below
   * - north strip
     - 4.86
     - time-of-day counter, clock and reset entry, ring node 0
   * - die
     - 209.52
     -

The die width is 4 slice widths, 3 channels of 10.8 um, 1.08 um at each end of the row and the
two core margins of 1.296 um. With the strips fixed, a 2:1 die leaves the slice's aspect as the
only free choice. Writing the slice die as ``w`` by ``h`` (each 2.16 um more than its core), the
conditions are ``4w + 36.72 = 2 (114.75 + h)`` and ``(w - 2.16)(h - 2.16) = 8,589``, which give
``w = 94.8`` and ``h = 94.9``. A square core of 92.61 um (343 rows, 1,715 sites) holds the
slice's 5,325 um2 of that time at 62.1%, and the die comes out at 416.232 by 209.52 um, 1.99 to 1. The hub's width is the
top's core width, and its height follows from its area as in the table.

In the routed top about 870 signal wires cross the middle of the spine (332 on M2, 312 on M4 and
227 on M6), a little over half of the roughly 1,640 tracks there. The first global route finds
its busiest gcells not in the middle but where the spine meets the slice pins, at 96% of what
the detailed route can fill. With the spine cut to 27.81 um, 79 gcell edges there went over
their capacity, so the spine keeps its 31.05 um.

Slice
-----

Keys enter and results leave on the south edge, facing the spine, so the key FIFOs, the merge
and the count terms fill the full-width strip of 25.4 um under the bank columns. Every lane reads
and writes every bank, so the eight banks stand in four columns of two, abutted from the north
edge down, and face two lane channels of 29.5 um:

.. list-table::
   :header-rows: 1

   * - Column (west to east)
     - Banks
     - Orientation
     - Pins face
   * - at the west edge
     - 0, 1
     - ``MY``
     - east, the west lane channel
   * - middle pair, west half
     - 2, 3
     - ``R0``
     - west, the west lane channel
   * - middle pair, east half
     - 4, 5
     - ``MY``
     - east, the east lane channel
   * - at the east edge
     - 6, 7
     - ``R0``
     - west, the east lane channel

Each bank is one channel from the lane logic that reads it. The wires between the two channels
cross the middle pair on M6, which is where the global route is busiest.

A fakeregfile brings its supplies up on horizontal M4 rails, so a bank is never turned by 90
degrees. Its M4 pins lie on the M4 tracks only when its origin is on the 0.048 um pitch, so the
columns start just below the north edge of the core. Across the pins, the router reached them
cleanly only with the origin 0.034 um past a multiple of the 0.048 um M5 pitch for an unturned
bank and 0.024 um past it for a mirrored one; other offsets left shorts to the bank's own M4 rails. The middle pair
therefore stands 0.078 um apart. The scripts find the banks by master name and compute these
places.

Hub
---

Each pipe's two parking macros stand back to back at the north edge of its section, the low
half unturned with its pins to the west and the high half mirrored with its pins to the east,
0.05 to 0.1 um apart by the same rule. Sections 0 to 3 are quarters of the core from west to east.

Top
---

The hub stands on the south strip, and the slices stand in ring order (node 2 to node 5) from
the west, all unturned, with channels of 10.78 to 10.83 um. Mirroring a slice would put its ring
and scan inputs at the east end of its south edge, away from the slice before it in the ring,
and no spine pin gains from it because every slice sees every key. Every partition origin is a
multiple of the M5 pitch.

Pin placement
-------------

Pins are spread evenly in the order given, on M5 on the north and south edges and on M4 on the
west and east edges.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
   * - slice
     - south
     - ``ring_in`` and ``scan_in`` in the west 7 um, then one group a pipe in pipe order:
       ``key_valid[p]``, the ``key_data`` bits of pipe p, ``credit[p]``, ``res_valid[p]``, the
       ``res_data`` bits of pipe p, with ``init_done`` last; ``ring_out`` and ``scan_out`` in the
       east 7 um
   * - slice
     - north
     - clocks, resets, ``scan_en``, ``test_mode``, ``slice_id``, over the west lane channel
   * - hub
     - south
     - each pipe's descriptor and header ports under its section, in pipe order
   * - hub
     - north
     - ``ring_in`` and ``scan_in`` in the west 9 um, ``ring_out`` and ``scan_out`` in the east
       9 um; each pipe's key, results from the four slices and credits over its section on both
       sides of its macros; time of day, ``slice_ready``, clocks and resets in a 20 um stretch
       in the middle
   * - top
     - south
     - every pipe port straight under the hub pin of the same name
   * - top
     - north
     - clocks, resets and modes over the middle channel, ``tod_load`` and ``tod_incr`` west of
       them, ``tod_sec`` and ``tod_ns`` east of them
   * - top
     - west, east
     - ``ring_in`` and ``scan_in`` west, ``ring_out`` and ``scan_out`` east, level with the
       spine

Beside the hub and the slices only a strip of about 1 um reaches the side edges of the die, so
the partitions keep their ring and scan pins on the edges that face the spine, and the top's own
side pins are level with the spine.

Every port of every level gets a buffer of its own after the chains are stitched, which keeps
inner loads off the port nets that a partition's timing views describe. The top's pipe port
buffers stand in the south strip, beside the ports and the hub pins.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Partitions
     - Top
   * - M1, M2
     - rails on every row
     - rails on every row
   * - M5
     - 0.12 um straps, 5.4 um pitch, and 1.08 um over each macro
     - the same, outside the partitions
   * - M6
     - 0.288 um straps, 5.4 um pitch, published as supply pins in pieces of 5.4 um
     - the same, outside the partitions
   * - M7
     - none
     - 0.544 um straps, 10.8 um pitch, joined to the partitions' M6 pins
   * - M8
     - none
     - 1.6 um straps, 10.8 um pitch
   * - M9
     - none
     - 2 um straps, 12.5 um pitch, fed by 16 um bumps on a 50 um grid

Each macro has a grid of its own, which ends at its edge, with M5 straps at 1.08 um that join its
M4 rails and the partition's M6 straps. At the core's pitch of 5.4 um one or two straps fed each
macro's 1.5 mW, and the sign-off read a drop of 2.07% at the hub's parking macros. M7 can be no
wider than 0.544 um, so the M8 straps cross it every 10.8 um. The M6 to M7 connections use a cut
pitch of 0.078 um and the M8 to M9 connections 0.114 um, because the default via arrays break the
kit's cut spacing there. The south strip is 5.4 um tall so that one pair of M6 straps runs along
it.

The static drop limit of 3% per rail is shared as 2% for the top and 1% for each partition, with
1.5 mW for each SRAM macro. The drop solver takes a partition's current at the middle of each of
its supply pin shapes, so each M6 strap is published in pieces of one M5 pitch, and the
partition's current enters the top's grid over its whole area. The top is fed by bumps of 16 um
on a 50 um grid for each rail, the ground's shifted by half a pitch in x, with rows at y = 25, 75,
125 and 175 um, two of them over the hub. Each bump feeds the rail's M9 straps under it at points
every 4 um; ``flow/stages/ir.tcl`` writes the points, and signoff/mts_top.toml takes them. That
script estimates the drop of a final layout at TT with an activity of 0.2 on every input, in the
solver that the sign-off uses. On the layouts of commit 6b19f75 the sign-off read 1.24% and 0.88%
at the top, 0.76% and 0.81% in the hub and 0.47% and 0.48% in a slice (``VDD`` and ``VSS``), so
every level is within its share (runs/L4-02-static-drop.rst, runs/S2-signoff.rst).

Taps stand every 25 um in every row (the kit's limit is 30 um), and the rows beside macros and
partitions end 1 um and 1.08 um from them. Every row ends in a tap cell, so the rows of the
channels between the slices, 8.6 um long, have a tap within reach at both ends.

Clock trees
-----------

Each level builds one tree for ``clk`` and one for ``ring_clk`` from the clock port, with LVT
buffers only (``BUFx4``, ``BUFx8`` and ``BUFx12``, ``BUFx12`` at the root), no inverters, and clock
wires priced as M5. The root clock gates stay where the RTL puts them, one copy each. Skew is
bounded at 25 ps in a partition and 30 ps at the top.

Two gates take their enable from a port: the skid gates of each pipe's ingress in the hub
(``u_ingress.u_gate_skid0`` and ``u_gate_skid1``, enabled by ``pN_desc_valid``) and the gate of the
time-of-day load registers at the top (``u_tod.u_load_gate``, enabled by ``tod_load``). A single
gate drives about 130 registers through a subtree of its own, so the tree builder clocks it a
subtree ahead of its registers, some 165 ps in the hub, and that time is lost on the port's
path to the enable. Before the tree is built each of these gates is therefore copied, one
``ICGx4`` for every 12 registers, and each copy is placed among its registers. The tree then
hangs every copy at the depth of the leaf buffers, and the copy drives its registers directly.

The tree builder would put the SRAMs on a tree of their own, clocked far earlier than the
registers beside them. Their ``rclk`` and ``wclk`` pins are therefore taken off the clock net
before the tree is built. Afterwards each macro gets a ``BUFx12`` beside its pins, driven from
the net that feeds the nearest register leaf at the depth that most leaves have, so the macro is
clocked with the registers around it. Its two clock pins (25 fF each) load a leaf buffer too
heavily to share one: the first trial hung them on leaves directly and left hold misses of
100 ps at the banks. Each macro's clocks are gated behind its wrapper, so the gates' clock pins
are taken off instead, the gates (``ICGx3``) stand beside the macro's clock pins, and the
``BUFx12`` that drives them is fed from three levels above the leaf. Fed at the leaf's level the
gated banks were clocked 45 ps after their registers at FF; three levels up saved most of the
hold buffers that the macros' 50 ps hold time asks for (runs/L4-07-hold-buffers.rst).

At the top the partitions are sinks whose own tree delay comes from their timing views. The
tree builder balances a partition by the earliest sink of its view, while the port budgets of
both levels count from the mean arrival at the registers. After the tree is built, each
partition's clock pin therefore gets a chain of ``BUFx4`` delay buffers ahead of the tree's leaf
buffer that drives the pin alone, so that the pin keeps a strong driver and the slew that the
partition's view assumes. The chain is sized so that the partition's mean late register latency
behind its pin, written with its timing views (hub 322.1 ps, slice 235.2 ps at SS), added to the
late arrival at the pin gives the mean late arrival at the top's own registers, moved by the
partition's aim. A chain stage is 33 to 36 ps on the routed tree, so the final stage sizes the
chains again on the routed tree, then sizes each leaf from ``BUFx8`` to ``BUFx16f``, and after
its extraction gives the leaf and the chain's buffers the threshold voltage (L, R or SL, one
footprint) that brings the registers nearest the aim. The aims carry what flat timing reads
beyond the views: the slices' registers sit 6.3 ps later flat than the flow's timing says and the
hub's 3.0 ps, and against the top the slices land up to 3.9 ps earlier at FF than at SS and the
hub 7.0 ps later. The slices are therefore aimed 1 ps late and the hub 3.5 ps early in flat
timing at SS (runs/L9-02-partition-clock-trim.rst). A partition that the tree clocks late cannot
be mended by a chain and is reported by the flow.

After the tree the constraints are read again with the tree built, so that the port budgets count
from the mean clock arrival, and setup and hold are repaired at SS and FF together. The partitions
repair with 5 ps of setup margin and 6 ps of hold margin for the flat timing, which reads a few
ps worse. The top repairs with 20 ps of setup margin, because the pipe inputs read up to 18 ps
worse flat than through the hub's view, and with a hold margin just under 0, which keeps the
repair from padding ends that meet hold narrowly.

Routing
-------

The global route holds back a quarter of each layer's tracks for the detailed route, except M6
in the slice and the hub, where 10% is held back. There M6 is the only layer that crosses the
middle bank pair and the parking macros, and the detailed route closed clean with the smaller
reserve. The detailed route is followed by a repair on exact extraction, routed again in each
round.

The routed layout is then extracted by the open extractor that the sign-off uses, with the same
cut resistances, and repaired once more on those parasitics before the fill cells go in. The
router's own extraction read about a third of their capacitance, and a slice that it judged at
+10 ps came out at -28 ps at the sign-off. Fill uses the plain filler cells of each threshold
voltage, without decaps, whose M1 can break spacing to wires placed before them.

The GDS is merged by KLayout from the final DEF and the cells' layouts. The fakeregfiles have no
layout and stay empty. A partition's LEF view (every used layer blocked over the die) and its
Liberty views, one session for each of SS, FF and TT, are written from the final layout with the
open extractor's parasitics and the constraints without the input driving cells. Views written from a
placement without a clock tree carried a second clock-to-output arc at the slew of the unbuffered
clock net (3 ns at the flops), by which a hub output missed its budget at the top by 168 ps.

Scan chains
-----------

After the floorplan every flop is replaced by the ``SDFH`` scan flop of the same drive in LVT,
with its enable on ``scan_en``. After the first global placement each clock's flops are cut into
bands of equal count from the south, one chain a band, and each band is walked in an odd number
of lanes about 6 um high, so that a chain starts near the west edge and ends near the east edge.
``scan_en`` gets its buffer tree from design repair.

Once the clock tree is built the chains are stitched again by clock leaf, before hold is
repaired. A hop between flops on different leaves sees the skew between the leaves and the
derates of their unshared clock paths, and in the hub nearly every hop of the placement's chains
needed hold buffers (23,872 of 31,606). Each clock's flops are grouped by the net at their clock
pin, the leaves are taken from the south by their middles, and each chain takes an even share of
them as a band. Within its band a chain walks the leaves from west to east and the flops of each
leaf in turn to the nearest one, so a hop crosses leaves only between two leaves and at the
band's edges. Each chain keeps its clock, its count, its ports and their buffers. A chain that
would end on a synchronizer's first stage ends one flop earlier. The chains are written to
``scan_chains.txt`` in each level's build folder, in shift order. Every ``SDFH`` flop has only a
``QN`` output, so each stage inverts.

.. list-table::
   :header-rows: 1

   * - Level
     - ``clk`` chains
     - ``ring_clk`` chains
     - Scan ports
   * - hub
     - 39
     - 1
     - 0 to 39
   * - slice
     - 6
     - 1
     - 0 to 6
   * - top
     - 5
     - 1
     - 68 to 73

Checks
------

``scripts/check_floorplan.tcl`` holds a placed DEF and the level's settings to this page: the
starting utilization within one point below and eight points above the target (repair and
clock buffers add area after the start), macros fixed, unturned or mirrored and facing as
described, no cell within the halo of a macro, banks of a column at most 1 um apart, the die
between 1.9 and 2.1 times as wide as tall and no channel between slices over 12 um at the top,
every pin on its edge and on M4 or M5, no signal routing range above M6 in a partition or M7 at
the top and no signal wire above it in a routed DEF, supply pins on M6 in a partition, and chain
counts, lengths of at most 950, one clock for every flop of a chain, no chain ending on a
synchronizer's first stage, and every scan flop on exactly one chain.
