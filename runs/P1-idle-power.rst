P1 Idle power
=============

The idle-power figure is the standard-cell power (all cells but the SRAM macros and, at the top,
the partitions) of the bench's ``test=idle`` run over that of its ``test=workload`` run, both on
the routed netlists of all levels at TT with extracted parasitics (``make idle-power``). The
limit is 15%.

The first measurement, on the layouts of run L2-06, gave 18.9%. The hub's idle power was 7.30 mW
against 33.93 mW at work, and 4.73 mW of it was clock: the free-running tree fed the 544 row clock
gates of the result queues and slot rows in every idle cycle.

.. code-block:: text

   mts_hub    mts_tb/dut/u_hub            7.300     33.925     21.5
   block, standard cells                 14.305     75.492     18.9

Each result queue and each pipe's slot rows now sit behind one root gate enabled by their
write, so in idle the tree stops above the row gates. On the layouts of run L3-01 the figure is
16.9%:

.. code-block:: text

   mts_slice  mts_tb/dut/u_slice0         1.252      8.320     15.0
   mts_hub    mts_tb/dut/u_hub            5.316     31.885     16.7
   mts_top    mts_tb/dut                  2.065      7.979     25.9
   block, standard cells                 12.389     73.213     16.9

.. list-table:: Idle over workload standard-cell power
   :header-rows: 1

   * - Layouts
     - Slice, each
     - Hub
     - Top
     - Block
   * - L2-06, row gates on the free tree
     - 15.2%
     - 21.5%
     - 23.1%
     - 18.9%
   * - L3-01, root gates above the row gates
     - 15.0%
     - 16.7%
     - 25.9%
     - 16.9%

The figure still misses the limit by 1.9 points, about 1.4 mW of idle power. What remains is the
clock of every SRAM macro (each of the 40 gets its own buffer at the leaves, toggling in every
idle cycle), the slices' free-running flops, the time-of-day counter and its stages, and at the
top the delay chains at the partitions' clock pins. Gating each bank's and each parking macro's
clock with its read and write enables is the next change.
