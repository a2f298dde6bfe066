L2-01 Floorplan rework
======================

The first round placed a slice of 61.2 by 145.8 um, its eight banks in two columns of four. The
slice came out at about 20,000 cells against the plan's 62,000, so four such slices and three
channels spanned 277 um of a 494.6 um die, and the top's own cells had 107.7 um at each end of
the row to themselves. The banks now stand two high in four columns, each facing one of two lane
channels, and the slice is a square of 94.77 um. The hub follows at 413.64 by 71.28 um and the
top at 416.232 by 209.52 um. The floorplan page gives the derivation.

Both starting utilizations hold (slice 62.09%, hub 64.03%). The top was judged in the functional mode, with ``scan_en`` and ``test_mode`` at 0:

.. code-block:: text

   u_slice0/scan_out[5] (mts_top)       scan_out[45] (output)                -357.66
   u_hub/p3_hdr_desc[100] (mts_top)     p3_hdr_desc[100] (output)            -162.20
   u_tod.count_sec[0]$_DFFE_PP_/QN      u_tod.count_sec[21]$_DFFE_PP_/D        16.21

.. list-table::
   :header-rows: 1

   * - Level
     - Outline before (um)
     - Setup WNS before (ps)
     - Outline after (um)
     - Setup WNS after (ps)
   * - slice
     - 61.18 x 145.80
     - -34.6
     - 94.77 x 94.77
     - +20.6
   * - hub
     - 492.48 x 60.21
     - -37.6
     - 413.64 x 71.28
     - -14.9
   * - top
     - 494.64 x 247.32
     - -187.5
     - 415.80 x 207.36
     - -357.7

The top's worst paths at that point were the scan outputs of slice 0, which cross the die to the
east edge in a mode where they carry no data, and the hub's header outputs. The hub's view had a
second clock-to-output arc for every output, 270 to 350 ps at the smallest load against 120 to
130 ps for the first. It was the flop's clock-to-output at the slew of the hub's clock net
without a tree (2,262 fF on ``clk``, 3 ns at the flops); no path of the hub takes that long. Views
written from the layout with its tree carry two arcs within 20 ps of each other, and from then on
views are written from the final layout only. The scan outputs closed once the ports got buffers
and the partitions' scan pins moved to the edges that face the spine (L2-04).

Not checked at this point: global routing, and the top's timing with its tree.
