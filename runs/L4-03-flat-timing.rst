L4-03 Flat timing across the hierarchy
======================================

``make flat-timing`` links the three levels' final netlists with the sign-off's parasitics and
times the whole block. On the runs of runs/S1-signoff.rst it missed hold at FF by 14.7 ps, from
the top's K1 registers into the hub's result-queue rows, and by 1.5 ps into the top's ring node:

.. code-block:: text

   u_hub/g_pipe[0].g_slice[2].u_queue.g_row[16].row[23]$_DFF_P_/D  311.6099  296.9362  -14.6736 (VIOLATED)
   u_node0.u_node.ring_out[38]$_DFF_P_/D                            246.9176  245.4011   -1.5165 (VIOLATED)

The hub's own run timed its result inputs against a minimum input delay of 20 ps, counted from the
hub's mean clock arrival. In the flat design the K1 register of the worst path is clocked at
244.8 ps with the early derate, its data reach the hub's pin at 284.9 ps, and the hub's registers
see the clock 80.8 ps plus their mean latency of 214.9 ps after the edge, so the data arrive
before the hub's mean, not 20 ps after it; the queue rows behind two gates and the late derate on
the top's share of the capture clock add the rest. For every spine input of the hub and the
slices, the least difference between its flat hold slack and the partition's own was measured
(runs of ad2f0db, FF): -37.3 ps on the hub's ``res_data``, -4.2 ps on the slices' ``key_*``, and
+1.7 ps or more on the rest. The budgets now take that difference less 5 ps: -20 ps on the hub's
``res_data``, 10 ps on the slices' keys, 20 ps elsewhere, and the partitions pad their inputs
themselves (the derivation is in the constraints page). The top's ring inputs and, after the
next run showed them, its time-of-day inputs, are padded by the flow against -5 ps and -15 ps,
because the flat design counts their budgets from the mean of every register.

.. list-table:: Flat timing, worst slack (ps)
   :header-rows: 1

   * - Layouts
     - func SS setup
     - func SS hold
     - func FF setup
     - func FF hold
     - shift SS setup
     - shift FF hold
   * - ad2f0db
     - +4.2
     - +17.4
     - +188.1
     - -14.7
     - +386.9
     - +5.3
   * - 5e6d866, new budgets
     - +13.6
     - +8.8
     - +191.9
     - -11.0 (``tod_ns`` into ``u_tod.load_ns``)
     - +383.0
     - +8.9
   * - 6b19f75, time-of-day inputs padded
     - +10.8
     - +15.5
     - +179.0
     - 0.0 (+0.047 into ``u_spine_hub.g_key[3]``)
     - +377.6
     - +11.4

The partitions' runs are the whole sign-off runs of their final layouts (identical in all three
rows after ad2f0db); the top's is a parasitics-only sign-off run of its final layout. Flat hold at
FF now passes with nothing to spare, on a path from the hub's key outputs into the top's K
registers, which the margin of the top's flow (-0.01 ps) leaves. The cost is in the hub's hold
buffers on its result inputs (runs/L4-07-hold-buffers.rst).

The setup figures above count the top's port budgets from a register that the constraints' helper
chose over every register of the flat design, 22.9 ps before the top's mean arrival at SS. With
the register that the top's own sign-off run takes, which the flat check now reads, the pipe
inputs into the hub miss setup at SS by 12.2 ps (runs/S3-signoff.rst).
