L3-02 Clocking the partitions with the top
==========================================

The top's worst paths were the pipe inputs into the hub. Every port budget counts from the mean
clock arrival at the level's own registers, but the top's tree builder balances a partition by
the earliest sink of its timing view, and the ingress skid gates in the hub, whose enables come
from ``pN_desc_valid``, were clocked a whole subtree ahead of their registers. Flat timing (the
three levels' netlists and parasitics linked in the layout tool, on the flow's final layouts and
the sign-off's extractor) showed where the registers of each level were clocked:

.. list-table:: Mean late clock arrival at the registers of ``clk``, flat, SS (ps)
   :header-rows: 1

   * - Layouts
     - Top
     - Hub
     - Slices
   * - before this round
     - 506.0
     - 474.8
     - 457.6 to 464.2
   * - chains sized on estimated wires at the tree stage
     - 459.8
     - 495.5
     - 493.1 to 505.6
   * - chains sized again on the routed tree, final
     - 482.8
     - 490.5
     - 482.4 to 488.9

The flow now does three things. In the hub each skid gate is copied, one ``ICGx4`` for every 12
registers, beside them, so that the tree hangs each copy at the depth of the leaf buffers and the
copy drives its registers directly; the time-of-day load gate at the top, enabled by
``tod_load``, is treated the same way. Each partition's views are written with the mean late
clock latency of its registers behind its clock pin (hub 349.6 ps, slice 244.4 ps at SS). After
the top's tree is built, each partition's clock pin gets a chain of ``BUFx4`` delay buffers beside
it, sized so that this latency added to the arrival at the pin gives the mean at the top's own
registers.

Sized on estimated wires alone, the chains clocked the hub 36 ps late: the extracted top tree
came out 30 ps quicker than its estimate, and the first latencies written with the views were
nominal, not late. The final stage now sizes the chains again on the routed tree and the
extractor's parasitics, before its repair and detailed route, and the chains are rounded towards
the shorter one. A hub clocked 20 ps late in one run made the top pad the hold of ``p2_hdr_ready``
with 38 ps at the port, and flat setup missed by 9 ps there. At FF the final layouts clock the
hub 8.9 ps after the top's registers, and the slices between 3.1 ps before and 4.2 ps after
them.

The top's hold margin is now just under 0 (-0.01 ps). At 0 the repair padded 804 ends that met
hold narrowly, 1,867 buffers on the routed top, and the setup slack of ``p0_desc_valid`` fell from
+22.8 to 0.0 ps. The top's setup margin is 20 ps, because the pipe inputs read up to 18 ps worse
flat than through the hub's view.

.. list-table:: Top, final layout, functional mode, the sign-off's extractor
   :header-rows: 1

   * - Layouts
     - Setup SS (ps)
     - Hold FF (ps)
     - Hold buffers
     - Cells
   * - before this round (rebuilt at the start of it)
     - -8.0
     - +6.3
     - 5,413
     - 23,244
   * - final
     - +17.6
     - +5.3
     - 667
     - 18,569

The final top also has the denser M8 straps of L3-03.

.. list-table:: Flat timing, slack (ps)
   :header-rows: 1

   * - Layouts
     - func SS setup
     - func FF hold
     - shift SS setup
     - shift FF hold
   * - before this round
     - +2.6
     - -7.0
     - +369.5
     - -7.0
   * - chains on estimates
     - -10.6
     - +5.3
     - +393.0
     - +5.3
   * - chains again on the routed tree, final
     - +1.6
     - +5.4
     - +387.6
     - +5.4

Before this round flat FF hold missed at the top's time-of-day load registers (``tod_ns``, minimum
input delay 0), which were clocked 50 ps after the hub's registers. The flat figures of the
previous round's report (func SS -15.3 ps into the skid gate) were taken on older layouts and
sta; these were taken with the layout tool on the layouts named in the table. The sign-off's ``clocks``
check and its ``slack`` check on these layouts were not run.
