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
