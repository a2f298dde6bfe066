L3-01 Hold padding in the hub
=============================

The hub of the previous round carried 31,606 hold buffers against 36,172 flops, and its
utilization rose from 64% at the start to 77.4% at the end. Each buffer was traced to the pins
that its chain of buffers finally reaches:

.. list-table:: Hub, final layout, hold buffers by where they lead
   :header-rows: 1

   * - From, to
     - Before
     - After
   * - flop, scan input of the next flop of a chain
     - 23,872
     - 1,883
   * - logic, flop data input
     - 3,290
     - 1,612
   * - input port, logic or flop
     - 1,770
     - 1,957
   * - flop, logic
     - 1,673
     - 2,285
   * - SRAM pins
     - 350
     - 238
   * - other
     - 651
     - 268
   * - total
     - 31,606
     - 8,243

Three quarters were on scan hops. The chains had been stitched by location after the first
global placement, so that nearly every hop joined two flops on different clock leaves. Such a hop
sees the skew between the leaves and 5% of the unshared part of both clock paths, about 25 ps
at FF against a clock-to-output of 26 ps, and needed padding to meet the 8 ps hold uncertainty
and the 6 ps margin. The tree stage now stitches the chains again by clock leaf, before hold is
repaired. The hub's 35,726 flops on ``clk`` now cross between leaves 2,037 times, against about
35,000 before. The chains keep their clocks, counts, ports and port buffers, and none ends on a
synchronizer's first stage. The scan shift simulation passed on the final netlists of the
slice (7 chains, 849 cycles) and the hub (40 chains, 981 cycles).

The input ports came second. The spine inputs come from registers of the top, so their minimum
input delay is now 20 ps, a little below the clock-to-output of the fastest launching flop at FF
(the constraints page gives the derivation). Buffers behind ``res_data`` fell from 1,281 to 497.
The pipe inputs keep the specification's 0 and their padding, 1,091 buffers behind
``pN_desc_data``.

The ingress skid gates, whose enables come from ``pN_desc_valid``, are now copied to the leaves
(L3-02), which moved 1,024 flops between leaves and changed the functional padding a little.

.. list-table:: Final layouts, functional mode, the sign-off's extractor
   :header-rows: 1

   * - Level
     - Hold buffers before
     - Hold buffers after
     - Cells before
     - Cells after
     - Utilization before (%)
     - Utilization after (%)
   * - slice
     - 2,604
     - 1,523
     - 28,224
     - 27,124
     - 69.36
     - 68.44
   * - hub
     - 31,606
     - 8,243
     - 119,316
     - 95,645
     - 77.39
     - 70.97

Cells are counted without fill. The hub's setup slack at SS went from +23.7 to +44.6 ps and its
hold slack at FF from +6.0 to +6.2 ps. The spine inputs' new minimum needs the first figure of
``input_ns`` for those ports in the hub's and the slice's sign-off configurations raised from 0
to 0.020, which has not been done; until then the sign-off's ``sdc`` check fails there. The
remaining padding was not traced further: about 3,900 buffers on functional paths between leaves
of different gates, and the pipe inputs. The partitions' final layouts in this record already
carry the denser macro grid of L3-03.
