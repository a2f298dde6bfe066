L4-09 Starting utilization of the slice
=======================================

The floorplan figures failed on the slice, which started at 63.06% of its core against the 62% of
the requirements, with one point allowed. The core is fixed at 92.61 um square by the outline of
the RTL freeze, so only the cells could change. The floorplan of commit 6f39cd9 holds 5,408.1 um2:

.. list-table:: Slice area at the floorplan, commit 6f39cd9
   :header-rows: 1

   * - Part
     - Cells
     - Area (um2)
     - Points of the core
   * - SRAM macros
     - 8
     - 2,247.2
     - 26.20
   * - scan flops
     - 4,836
     - 1,764.0
     - 20.57
   * - tap cells (25 um apart)
     - 1,584
     - 46.2
     - 0.54
   * - clock gates, all of the smallest size
     - 30
     - 7.9
     - 0.09
   * - other logic
     - about 17,800
     - 1,342.4
     - 15.65

The clock gates that the idle power needed (commit 38ade78) added 7.3 um2 and moved the start
from 62.97% to 63.06%. The RTL before them, synthesized with the current script, starts at
62.97%. The floorplan page sized the core from 5,325 um2 (62.1%), a figure that no build of
this round reproduced.

Each direction was judged first at the floorplan and, where it reached the target, through
placement to the final layout with the flow's own timing (the unchanged slice reads +26.6 ps
setup and +11.5 ps hold there, against +27.7 ps and +11.7 ps at sign-off). Smaller drive
strengths in synthesis started at 63.12%, because synthesis answered with 359 more inverters.
Letting synthesis merge the kept registers found only six equal bits and started at 63.34%. Clock
gates inferred by synthesis started at 63.74%. The goal area and the other mapping options left
63.06%. Only the mapping effort helped:

.. list-table:: Slice mapping effort, flow's own figures
   :header-rows: 1

   * - Mapping
     - Start
     - Final utilization
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - default (6f39cd9)
     - 63.06%
     - 68.42%
     - +26.6
     - +11.5
   * - high effort
     - 62.70%
     - 67.59%
     - +18.8
     - +11.9
   * - maximum effort
     - 62.19%
     - 67.56%
     - +3.3
     - +11.1
   * - high effort, best of four draws
     - 61.91%
     - 66.65%
     - +22.6
     - +11.3

High effort alone left only 0.3 points, and maximum effort gave up most of the setup margin. The
slice is now mapped at high effort, the best of four draws, which starts it at 61.91% and keeps
the most setup. The hub's netlist is the same byte for byte, and the equivalence of the slice's
netlist to its RTL is proved. Every later stage of the slice, the ECO on it, the top and every
sign-off run were made again on the new netlist (runs/S4-signoff.rst).
