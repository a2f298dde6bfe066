S1 Whole sign-off of every level
================================

The sign-off command ran whole on each level's final layout of run L3-01 (the partitions) and
L3-03 (the top), one run a level, the partitions first and with ``--record``. The slice took 29
minutes, the hub 62 minutes (23 GB at its peak, most of it in the timing audit of 150,000
endpoints) and the top 48 minutes, most of it in its DRC deck. An earlier top run was stopped by the kernel for lack of
memory while the hub's and slice's runs and the idle-power run went on beside it, and is not
counted.

.. code-block:: text

   SIGNOFF PASS mts_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mts_hub: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   FAIL  ir           0 of 2 items passed, 1120 s
           fail drop/VDD: 13.808 % (at most 3), 96.7 mV at u_hub (208.116, 40.857)
           fail drop/VSS: 12.547 % (at most 3), 87.8 mV at u_hub (208.116, 40.473)
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL mts_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Main figures
   :header-rows: 1

   * - Level
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Static drop, VDD
     - Power (mW)
     - Utilization
   * - slice
     - +27.6
     - +11.7
     - 1.10%
     - 79.8
     - 68.4%
   * - hub
     - +46.6
     - +10.8
     - 1.02%
     - 103.4
     - 71.0%
   * - top
     - +9.8
     - +5.4
     - 13.8%
     - 430.3 (all levels)
     - 78.9%

Both partitions pass every check. Their drops are each within the sign-off's 3% but over the 1%
share of a partition, by 0.10 and 0.02 points, which ``make ir-sum`` reports.

The top fails the drop check. It is fed at 36 points a rail on its M9 straps, and its worst point
is inside the hub, whose 103 mW reach it only through the top's M8 and M9 and the hub's M6 pins.
The flow's own estimate of the top (run L3-03) read 3.9% because it took the hub's power at its
estimate and spread it evenly; the sign-off puts the hub's power where its cells draw it. The
next run joins the top's M7 and M8 straps to the hub's M6 over its whole area, at the pitch of
the hub's own M6, and puts more feed points over the hub.

The loop's worst setup slack at SS on the slice's final layout is +31.3 ps, from
``u_lanes.s7_state_gap[47]`` to ``u_lanes.s7_gap[63]`` (``make loop-slack``).

Flat timing across the hierarchy (``make flat-timing``, on these runs' netlists and parasitics)
passes setup at SS by 4.2 ps and the shift mode, and misses hold at FF:

.. code-block:: text

   PASS flat timing func SS: setup 0.0042 ns, hold 0.0174 ns
   FAIL flat timing func FF: setup 0.1881 ns, hold -0.0147 ns
   PASS flat timing shift SS: setup 0.3869 ns, hold 0.0335 ns
   PASS flat timing shift FF: setup 0.5651 ns, hold 0.0053 ns
   u_hub/g_pipe[0].g_slice[2].u_queue.g_row[16].row[23]$_DFF_P_/D  311.6099  296.9362  -14.6736 (VIOLATED)
   u_node0.u_node.ring_out[38]$_DFF_P_/D                            246.9176  245.4011   -1.5165 (VIOLATED)

The misses are on the result data from the top's K1 registers into the hub's queue rows, where
the hub's view, timed alone, gives the inputs a 20 ps minimum delay that the flat design does not
have at FF, and on the ring word into the top's own node. The flow's own flat estimate of run
L3-03 read +5.4 ps here; the difference is the sign-off's parasitics of the top. The next run
gives the hub's spine inputs a minimum delay that the top's K1 registers meet at FF, with the
hold margin that flat timing needs.
