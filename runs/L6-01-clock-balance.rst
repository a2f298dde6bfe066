L6-01 Clock balance across the levels
=====================================

``make clock-spread`` times the flat design at SS and FF (func mode, the sign-off runs' netlists
and their stitched parasitics, the top's constraints and derates, propagated clocks) and prints
the late rise arrival of the clock at every register clock pin by level and by the top's named
groups, and the offset between each group that launches across a level boundary and the
registers that capture it, found by fanout or fanin through the data pins. It passes when every
partition's mean lies within 5 ps of the top's own mean at both corners, or of an intended offset
given to a group. Its failure test makes ``u_slice2`` 20 ps late by a late derate on the cells at
its clock pin and passes only if the check then fails on that slice alone.

Release 1.0
-----------

On the runs of record S6 (release 1.0) the check fails at both corners:

.. code-block:: text

   FAIL clock spread func SS: outside 5.0 ps of the top's own mean: u_hub -12.15 ps, u_slice0 -20.19 ps, u_slice1 +23.15 ps, u_slice2 +20.50 ps, u_slice3 -19.12 ps
   FAIL clock spread func FF: outside 5.0 ps of the top's own mean: u_hub -7.99 ps, u_slice0 -7.32 ps, u_slice1 +6.05 ps, u_slice3 -6.98 ps

.. list-table:: Mean clock arrival less the top's own mean (ps), release 1.0
   :header-rows: 1

   * - Level
     - SS
     - FF
     - Spread at SS
   * - top (3,501 flops, mean 510.6 ps at SS)
     - 0
     - 0
     - 41.4
   * - ``u_hub``
     - -12.2
     - -8.0
     - 31.4
   * - ``u_slice0``
     - -20.2
     - -7.3
     - 24.2
   * - ``u_slice1``
     - +23.2
     - +6.1
     - 24.2
   * - ``u_slice2``
     - +20.5
     - +2.8
     - 24.2
   * - ``u_slice3``
     - -19.1
     - -7.0
     - 24.2

The crossings that the partitions' spine budgets depend on, as capture less launch at SS: the
result registers ``g_res`` into the hub -6.1 ps, the hub into ``g_key`` +8.7 ps, the K2 key
registers into the slices from -17.4 to +20.7 ps, the slices into their result registers from
-24.5 to +16.6 ps. The offsets follow the partitions' own: ``u_slice1`` and ``u_slice2`` hang
behind one whole buffer of the top's delay chain and sit about 20 ps late, the others behind
none and sit about 20 ps early. The top's own spread at SS, 41.4 ps, is mostly its K registers of
slice 3.

Trials in the layout flow
-------------------------

The top's delay chains were made finer in a scratch build. Each partition's chain is built from
one to four buffers of any size from BUFx2 to BUFx24, taken from the tree's net at the pin or one
buffer further up. Its first stage stands on the way from the net's driver to the pin, at the
start or part of the way along it, and the rest at the pin. Single stages are timed first, longer
chains are foretold from them, and the nearest few are built and timed. On the routed top each
stage only changes its size, so that the extracted wires still hold. With the hub's and the
slices' layouts of trial 3 of runs/L4-07-hold-buffers.rst, the top's final stage put every
partition within 1.2 ps of the top's mean at SS by its own timing after the final extraction,
where whole buffers had left them 25 ps apart.

Flat timing of that trial (the flow's own extraction in place of the sign-off's, one file for both
corners) put the slices 3.1 to 6.6 ps late at SS and the hub +0.4 ps: a slice's registers sit a
few ps later in the flat design than its timing view's mean latency says. Balanced so, the top
pads its pipe inputs into the hub (965 hold buffers, against none at release 1.0), because the
hub no longer sits 12 ps early to absorb the derate of the two long clock paths, and one of those
buffers lies on ``p2_hdr_ready`` into the hub's egress, which then missed setup at SS by 21.1 ps
flat. The top's hold buffers rose from 817 to 1,554.

A second trial clocked the 16 gates of ``g_res`` 40 ps after the top's mean by the same chains,
with the partitions following the mean of all the top's registers, which the port budgets count
from. Fifteen gates came within 3 ps of their aim and one 11 ps short. The top's flow met setup by
10.0 ps and hold by 3.8 ps, but it took 2,811 hold buffers: 847 on paths into the K registers
beside the hub, ``g_res`` among them, and about 1,000 on paths into the slices and their K
registers, whose launch or capture moved against the partitions. Flat setup at SS missed by 21.1 ps again, now on
``scan_in[64]`` into slice 3's chain, in the func mode: the top's scan wiring takes 400 ps across
the die and the slice pads its scan input by 80 ps more against a minimum input delay of 0, which
the scan ports' budgets must take from the top's wiring. Two of the hub's pipe inputs missed by
5.9 and 2.8 ps.

The hub of trial 3 with its ``res_data`` budget raised from -20 ps to 0 took 6,431 hold buffers
in place of 8,489 (``res_data`` 4,851 to 2,786); its SRAM class rose from 15 to 219, which was not
analysed.

None of these layouts was signed off, and none has landed. The flow's changes are kept outside
the project. What they show for the next round: the hub's ``res_data`` buffers fall by about 100
for each ps of budget, the top pays for a ``g_res`` offset on the paths that ``g_res`` captures,
the balance to the mean moves the pipe-input padding from the hub's side to the top's, and the
scan ports' budgets must be derived before flat setup can pass with a balanced top.

Not run on the trials: the sign-off, scan shift, equivalence, idle power, the static drop, and
flat timing in the shift mode.
