Floorplan
=========

The stamper is laid out as a rectangle of 494.64 um by 247.32 um, wide east to west. The hub
runs the full width along the south edge, the spine strip of top-level cells lies above it, the
four slices stand in a row above the spine, and a strip of top-level cells runs along the north
edge. The partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only the power
grid.

.. list-table:: Outlines
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Macros
     - Starting utilization
   * - ``mts_slice``
     - 61.182 x 145.80
     - 59.022 x 143.64
     - 8 ``fakeregfile_128x64``
     - 61.9% (target 62%)
   * - ``mts_hub``
     - 492.48 x 60.21
     - 490.32 x 58.05
     - 8 ``fakeregfile_64x64``
     - 64.0% (target 64%)
   * - ``mts_top``
     - 494.64 x 247.32
     - 492.48 x 245.16
     - the hub and four copies of the slice
     - 55.6%

Utilization is the area of the cells, taps and macros over the core, counted after every flop
has become a scan flop (``SDFHx1`` is 0.3645 um2 against 0.2916 um2 for ``DFFHQNx1``). Cores
are 1.08 um inside the die on every side, which is four rows and twenty sites. Widths are whole
sites (0.054 um) and heights whole rows (0.27 um).

Deriving the outlines
---------------------

The slice height is set by its bank columns. Four banks of 33.6 um make 134.4 um, and a strip
of 9.24 um of full-width rows below them takes the ring and scan pins on the west and east
edges, so the core is 143.64 um tall. The width then follows from the first synthesis: 5,256 um2
of cells, taps and banks at 62% need 8,477 um2, which is 59.02 um at that height.

The hub width equals the top's core width, and its height follows from its area: 18,200 um2 of
cells, taps and macros after the scan swap at 64% need 28,440 um2, which is 58.05 um over
490.32 um.

The top height is the sum of the strips, and its width is twice that:

.. list-table::
   :header-rows: 1

   * - Strip
     - Height (um)
   * - core margins
     - 2.16
   * - hub
     - 60.21
   * - spine
     - 31.05
   * - slices
     - 145.80
   * - north strip
     - 8.10
   * - die
     - 247.32

The spine height covers about 800 east-west signals on M2, M4 and M6 at 36 tracks per um on M4
and M6 and 70% use. The slices are narrower than the plan assumed (the first synthesis gave
about 20,000 cells a slice against 62,000), so at 62% their row is 277.1 um wide with channels
of 10.8 um, and it is centred over the hub. The top-level areas of 107.7 um at either end of the
row are left to the top's own cells. The outline therefore keeps the 2:1 ratio and both starting
utilizations at the cost of those two areas. A narrower die would need a taller hub and lose the
ratio.

Macro placement
---------------

Macros are found by master name, never by instance name.

In a slice the eight banks stand in two columns of four, abutted north to south from the north
edge of the core, the west column mirrored (``MY``) and the east column unturned (``R0``), so
that every bank's pins face the lanes between the columns. Rows keep 1 um from the columns. A
fakeregfile brings its supplies up on horizontal M4 rails, so a bank is never turned by 90
degrees.

In the hub each pipe's two parking macros stand back to back at the north edge of its section,
the low half unturned with its pins to the west and the high half mirrored with its pins to the
east. Sections 0 to 3 are quarters of the core from west to east.

At the top the hub stands at the south-west corner of the core, and the slices stand in ring
order (node 2 to node 5) from the west, all unturned. Mirroring a slice would put its ring input
on the east edge, away from the slice before it in the ring, and no spine pin gains from it
because every slice sees every key.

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
     - one group a pipe in pipe order from the west: ``key_valid[p]``, ``key_data`` bits of pipe
       p, ``credit[p]``, ``res_valid[p]``, ``res_data`` bits of pipe p; ``init_done`` last
   * - slice
     - north
     - clocks, resets, ``scan_en``, ``test_mode``, ``slice_id``, between the bank columns
   * - slice
     - west, east
     - ``ring_in`` and ``scan_in`` west, ``ring_out`` and ``scan_out`` east, below the columns
   * - hub
     - south
     - each pipe's descriptor and header ports under its section, in pipe order
   * - hub
     - north
     - each pipe's key, results from the four slices and credits over its section, on both sides
       of its macros; time of day, ``slice_ready``, clocks and resets in a 20 um stretch in the
       middle
   * - hub
     - west, east
     - ``ring_in`` and ``scan_in`` west, ``ring_out`` and ``scan_out`` east
   * - top
     - south
     - every pipe port straight under the hub pin of the same name
   * - top
     - north
     - clocks, resets and modes over the middle channel, ``tod_load`` and ``tod_incr`` west of
       them, ``tod_sec`` and ``tod_ns`` east of them
   * - top
     - west, east
     - ``ring_in`` and ``scan_in`` west, ``ring_out`` and ``scan_out`` east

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
     - 0.12 um straps, 5.4 um pitch
     - the same, outside the partitions
   * - M6
     - 0.288 um straps, 5.4 um pitch, the partition's supply pins
     - the same, outside the partitions
   * - M7
     - none
     - 0.544 um straps, 10.8 um pitch, joined to the partitions' M6 pins
   * - M8
     - none
     - 1.6 um straps, 25 um pitch
   * - M9
     - none
     - 1.6 um straps, 25 um pitch, fed at points of a 50 um grid

The M5 pitch puts at least one strap of each net over every macro, whose M4 rails it joins. The
M6 to M7 connections use a cut pitch of 0.078 um and the M8 to M9 connections 0.114 um, because
the default via arrays break the kit's cut spacing there. The static drop limit of 3% per rail is
shared as 2% for the top and 1% for each partition, with 1.5 mW for each SRAM macro. No drop has
been computed yet.

Taps stand every 25 um in every row (the kit's limit is 30 um), and the rows beside macros and
partitions end 1 um and 1.08 um from them. The channels between slices are 10.8 um wide, so their
rows are under the 14 um that the tap placer needs, and whether cells there are within reach of a
tap is not yet checked.

Scan chains
-----------

After the floorplan every flop is replaced by the ``SDFH`` scan flop of the same drive in LVT,
with its enable on ``scan_en``. After the first global placement each clock's flops are cut into
bands of equal count from the south, one chain a band, and each band is walked in an odd number
of lanes about 6 um high, so that a chain starts near the west edge and ends near the east edge.
A chain that would end on a synchronizer's first stage ends one flop earlier. ``scan_en`` gets its
buffer tree from design repair. The chains are written to ``scan_chains.txt`` in each level's
build folder, in shift order. Every ``SDFH`` flop has only a ``QN`` output, so each stage
inverts.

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
described, no cell within the halo of a macro, banks of a column at most 1 um apart, every pin
on its edge and on M4 or M5, no signal routing range above M6 in a partition or M7 at the top,
supply pins on M6 in a partition, and chain counts, lengths of at most 950, one clock for every
flop of a chain, no chain ending on a synchronizer's first stage, and every scan flop on exactly
one chain.
