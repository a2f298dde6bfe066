L3-03 Static drop
=================

The specification shares the 3% static drop per rail as 2% for the top and 1% for each
partition, with 1.5 mW for each SRAM macro. The sign-off's drop check on the previous round's hub
(workload power 103 mW) read 2.07% on ``VDD``, worst at the parking macros:

.. code-block:: text

   g_pipe\[0\].u_park.u_ram_high.u_ram,VDD,M1,56.7640,56.1120,0.685499
   Worstcase IR drop: 1.45e-02 V
   Percentage drop  : 2.07 %

At the partitions' M5 pitch of 5.4 um only one or two ``VDD`` straps crossed each 8.36 um macro
and fed its 1.5 mW through its M4 rails. The macros now have a grid of their own with M5 straps
at 1.08 um, joined to their M4 rails and to the partition's M6 straps. The first try gave that
grid the macros' 1 um halo, which took the M2 to M5 vias off the rails of the rows beside the
macros (PDN-0195), and ``VSS`` in the slice got worse; the macro grid now ends at the macro's
edge.

The flow's estimate (``flow/stages/ir.tcl``) solves each rail at TT on the final layout, with
the kit's sheet and cut resistances, an activity of 0.2 on every input, 1.5 mW for each macro,
and each partition at the top at its own estimated power. A partition is fed at its M6 pins, the
top at points of a 50 um grid on its M9 straps. These are estimates: the activity is not the
workload's, and the estimate read the old hub at 1.3% where the sign-off read 2.07%.

.. list-table:: Estimated worst drop, % of 0.7 V
   :header-rows: 1

   * - Level and grid
     - Power (mW)
     - ``VDD``
     - ``VSS``
   * - slice, macros at the core's M5 pitch
     - 62.2
     - 1.67
     - 1.51
   * - slice, M5 at 1.08 um over the macros
     - 63.1
     - 1.42
     - 1.50
   * - hub, macros at the core's M5 pitch
     - 94.9
     - 1.29
     - 1.40
   * - hub, M5 at 1.08 um over the macros
     - 94.6
     - 1.22
     - 1.21
   * - top, M8 straps at 25 um
     - 332.8
     - 4.69
     - 4.24
   * - top, M8 straps at 10.8 um
     - 333.0
     - 3.86
     - 4.09

After the change the partitions' worst points lie in the rows beside the macros, at the
``clkbuf_macro`` buffers (slice at x = 57.3 um, y = 58.6 um, hub at x = 62.5 um, y = 67.8 um).
M7 at the top can be no wider than 0.544 um, so the M8 straps now cross it every 10.8 um in place
of 25 um. The top's worst point is in the 4.86 um north strip over the time-of-day counter
(x = 211 um, y = 200 um); half of the top's cells see less than 1.5%. No level meets its share
in this estimate, and the sum per rail is over 3%. The sign-off's drop check has not been run on
these layouts. The top's feed points are not yet in its sign-off configuration, which without
them feeds the grid over all its top straps.
