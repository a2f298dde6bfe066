L4-07 Hold buffers by class
===========================

``make hold-buffers`` follows each hold buffer of a final layout to the cell or port that
launches its path and to the pins where it ends, through the repair's buffers and up to six
levels of logic, and counts the buffers by class. On the final layouts of commit ad2f0db the hub
carried 8,243, the slice 1,523 and the top 667.

The largest class with a cause in the clock tree was the SRAM inputs. The fakeregfiles ask 50 ps
of hold at every pin, and each macro was clocked by its own buffer hung beside a register leaf,
so at the leaves' time. Once the macros' clocks were gated (runs/L4-04-idle-power.rst) the gate
added its delay, and with the gate at the leaf's level the slice's banks were clocked 45 ps after
the lanes' registers at FF and the slice took 3,540 hold buffers. Each macro's buffer is now fed
from three levels above the nearest register leaf, with the macro's two gates beside its clock
pins. The slice took 1,482 with the buffer one level up, 833 with it three levels up (setup
+31.9 ps), and the hub's SRAM class fell from 2,566 to 33.

The hub's result-data inputs rose from 1,132 to 5,352. Their minimum input delay is now -20 ps
in place of 20 ps (runs/L4-03-flat-timing.rst), which the flat design needs, and the hub pads
each of its 1,024 result bits by about four buffers more. The pipe inputs rose from 1,538 to
2,137; the cause was not analysed. The scan hops (about 2,000 in the hub) stay. The chains are
already stitched again by clock leaf after the tree (run L3-01), so most hops lie inside one
leaf; why those hops still need padding at FF in the shift mode was not analysed in this round.

.. list-table:: Hold buffers by class, final layouts
   :header-rows: 1

   * - Class
     - Slice, ad2f0db
     - Slice, now
     - Hub, ad2f0db
     - Hub, now
     - Top, ad2f0db
     - Top, now
   * - SRAM inputs
     - 1,210
     - 447
     - 2,566
     - 33
     - 0
     - 0
   * - scan hops
     - 104
     - 98
     - 1,981
     - 2,004
     - 67
     - 91
   * - pipe inputs
     - 0
     - 0
     - 1,538
     - 2,137
     - 67
     - 36
   * - spine and time-of-day inputs
     - 0
     - 109
     - 1,132
     - 5,352
     - 381
     - 251
   * - ring and scan inputs
     - 0
     - 0
     - 0
     - 0
     - 42
     - 64
   * - registers (functional paths)
     - 209
     - 345
     - 1,014
     - 1,169
     - 110
     - 48
   * - output ports
     - 0
     - 0
     - 12
     - 0
     - 0
     - 0
   * - total
     - 1,523
     - 999
     - 8,243
     - 10,695
     - 667
     - 490

"Now" is the final layouts of commit 5e6d866. A buffer whose path ends at pins of two classes is
counted once, under the SRAM inputs if any end is a macro pin. The slice and
the top lost 34% and 27% of their hold buffers and the hub gained 30%, all of it on the result
inputs that the flat hold budget asks for. The hold buffers' own share of the idle power was not
measured.

The hub's pipe-input class was looked at afterwards in the sign-off's own timing of the same
layout (final netlist and extracted parasitics of the hub's whole run, func mode, one corner a
session). Four sampled inputs with hold buffers or repair buffers on them show more hold slack
than the flow's margin of 6 ps asks for, at both corners:

.. code-block:: text

   input            buffers on the path      hold slack FF   hold slack SS
   p0_desc_data[5]  rebuffer7192             +26.9 ps        +50.5 ps
   p1_desc_valid    none                     +25.7 ps        +80.2 ps
   p2_hdr_ready     hold20809                +20.3 ps        +56.5 ps
   p3_desc_data[100] hold20151 to hold20153  +28.7 ps        +79.9 ps

The capturing registers sit behind copies of the ingress skid gate and are clocked up to 30 ps
after the register from whose arrival the inputs' budget of 0 counts, so some padding is needed.
On ``p3_desc_data[100]`` the three buffers add 45 ps at FF: without them the slack would be about
-16 ps, with them it is +28.7 ps, where the flow's margin asks for 6. The padding therefore seems
to have been sized against another view of the clock than the sign-off's, and the class is a
candidate for recovery. Which view the repair used was not found in this round, and no layout
was changed, because a hub change would need the hub's and the top's whole sign-off again. The
scan hops were not analysed further.

Causes of the scan-hop and pipe-input classes
---------------------------------------------

The hub of commit c205cdb (its final DEF equal to that of commit 5e6d866) was laid out again in a
scratch build and both classes were traced. The scratch build at the flow's thread count gave the
same final DEF, and ``scripts/hold_buffers.tcl`` the same 10,695 buffers.

Scan hops. Of the hub's 36,132 hops, the 34,068 inside one clock leaf carry no hold buffer. The
2,064 hops between leaves carry 1,871, on 1,723 of them. The launch and capture clocks of the
padded hops arrive at the same time on average (-0.1 ps), so the cause is not skew but the 5% OCV
derate on two long clock paths that part near the root. On ``g_slice[2].g_row[5].row[15]`` to
``g_slice[0].g_row[7].row[47]`` at FF the paths part at ``clkbuf_leaf_7_clk``. The launch clock
arrives early at 201.05 ps, the capture clock late at 235.10 ps, and the common path gives back
only 14.8 ps. The scan flop's 26.8 to 28.8 ps of clock-to-output covers a hop inside a leaf
against the 8 ps uncertainty, the SI hold time and the 6 ps margin, but not such a hop. The
restitch joins leaves in the order of their bands across the die, so neighbouring leaves in a
chain often sit on different branches of the tree.

Pipe inputs. The inputs' budgets count from the register nearest the mean clock arrival, which the
constraints pick when they are read. Every layout stage read them before it estimated or read the
wires, so each picked ``g_pipe[2].g_slice[0].u_queue.g_row[4].row[10]``, which is at the mean on a
tree without wires but 3.7 to 4.9 ps ahead of it with them. The sign-off reads its parasitics
first and picks another register, about 4 ps later. That explains a part of the excess. The
larger part was seen on the clock-tree stage, where 2,039 of the 2,137 buffers go in. Removing
them and repairing hold at FF alone inserted 1,734 buffers, after which SS held with at least
33.4 ps to spare. With SS and FF loaded together, the same repair inserted 2,609. For 379 of the
484 inputs the SS shortfall is larger than the FF one, and the FF delay of their padding comes out
at about the SS shortfall plus 11.7 ps. This suggests that the repair covers the SS shortfall with
buffers timed at FF, which was inferred from the figures and not seen in the repair itself.

Trials
------

Each trial rebuilt the hub from its floorplan in the scratch build. Figures are the flow's own
(final stage) and the classes those of ``scripts/hold_buffers.tcl``.

.. list-table:: Hub hold buffers in the trials
   :header-rows: 1

   * - Figure
     - Hub now
     - 1: chains by tree order
     - 2: budgets on wires
     - 1 and 2
   * - scan hops
     - 2,004
     - 359
     - 2,036
     - 376
   * - pipe inputs
     - 2,137
     - 2,210
     - 1,868
     - 1,893
   * - spine and time-of-day inputs
     - 5,352
     - 5,330
     - 4,828
     - 4,925
   * - registers (functional paths)
     - 1,169
     - 1,276
     - 1,244
     - 1,280
   * - total
     - 10,695
     - 9,195
     - 9,996
     - 8,489
   * - setup SS / FF (ps)
     - +25.6 / +182.0
     - +23.5 / +157.8
     - +21.1 / +187.7
     - +21.9 / +155.1
   * - hold SS / FF (ps)
     - +23.0 / +10.6
     - +27.1 / +10.5
     - +21.7 / +9.2
     - +25.0 / +10.3
   * - utilization
     - 71.94%
     - 71.60%
     - 71.75%
     - 71.40%
   * - wire length (um)
     - 812,214
     - 841,730
     - 802,468
     - 843,224

Trial 1 restitches by the clock tree's order of leaves, west to east, cut into 156 runs, each
chain taking every 39th run so that it still runs from its input in the west to its output in the
east. Its longest chain has 918 flops. A variant with one run a chain left 302 hop buffers, but
its chains ended far from their ports and ``scan_out[5]`` kept only 1.4 ps of setup. Trial 2
estimates the wires at the clock-tree, global-route and route stages, and reads the SPEF at the
final stage, before the constraints are read. It also removed about 500 result-data buffers,
whose budgets count from the same register. Neither trial changes the top's budgets. In both,
the functional class rose by 75 to 111 buffers, which was not analysed. Repairing hold one
corner at a time, the fix that the second cause points to, was not tried.

Neither trial has landed. Both change the hub's netlist, so the hub and both tops would need
their whole sign-off again, and the -20 ps result budget would have to be checked by flat timing
again. Not run on the trials: the sign-off, the scan-shift simulation, equivalence, flat timing,
the static drop and idle power. The trials were timed only by the flow and by one-corner sessions
on the flow's own parasitics (trial 1, shift FF hold +13.9 ps, against +11.4 ps now; trial 2, FF
hold +9.8 ps on the pipe inputs and +15.1 ps on the result data, SS setup +21.8 ps). The slice
and the top share the restitch and the stage scripts, so both fixes would also move them, which
was not tried.

Release 1.0 baseline
--------------------

``make hold-buffers`` now takes a stage and a list of levels (``HOLD_STAGE``, default
``6_final``, and ``HOLD_LEVELS``, default all three) and fails on a database that is missing or
older than its stage's key. Its search for the registers behind a logic gate now remembers the
gates that it has seen, since on a trial top with buffered clock gates the unmemoized walk had not
ended after 35 minutes. The counts are unchanged by it.

On the final layouts of release 1.0 (commit e0fbce5, the release build of record S5) it counts
12,992 hold buffers in the block with the slice counted four times:

.. list-table:: Hold buffers by class, release 1.0
   :header-rows: 1

   * - Class
     - Slice
     - Hub
     - Top
   * - SRAM inputs
     - 7
     - 33
     - 0
   * - scan hops
     - 94
     - 2,004
     - 77
   * - pipe inputs (``pN_desc_*``, ``pN_hdr_ready``)
     - 0
     - 2,137
     - 0
   * - spine inputs (``res_data``, ``res_valid``, ``credit``, ``key_data``)
     - 89
     - 5,267
     - 0
   * - time-of-day, ring and scan inputs
     - 0
     - 85
     - 502
   * - registers (functional paths)
     - 180
     - 1,169
     - 234
   * - output ports
     - 0
     - 0
     - 4
   * - total
     - 370
     - 10,695
     - 817

The hub's spine class is its 5,264 ``res_data`` buffers and three on ``res_valid`` and ``credit``.
The top's functional class is mostly its K registers (``u_spine_hub`` 136, ``u_spine_slice3``
47) and the ring node and time-of-day counter.
