L4-04 Idle power
================

Run P1 left the idle standard-cell power at 16.9% of the workload's against the specification's
15%, and named its causes: the clocks of the 40 SRAM macros, which toggled in every idle cycle
through a buffer at each macro, the slices' free-running pipeline registers, the time-of-day
counter and the top's delay chains at the partitions' clock pins.

Two RTL changes followed (commit 38ade78), each passing ``make lockstep``. Every bank and parking
wrapper gates its macro's read clock with the read enable and its write clock with the write
enable; the macro keeps its read word while its read enable is low, so no output changes. In the
slice the key FIFOs' occupancy registers join their root gate, and the stage valids, the event
counter and the bank initialization counter get gates of their own; no enable enters the assign
loop. The flow hangs each macro's gates beside its clock pins, fed by a buffer three levels
above the register leaves (runs/L4-07-hold-buffers.rst).

``make idle-power`` on the final layouts of commit 5e6d866 (TT, extracted parasitics):

.. code-block:: text

   level      instance                  idle_mw    work_mw ratio_pct
   mts_slice  mts_tb/dut/u_slice0         0.533      7.930      6.7
   mts_hub    mts_tb/dut/u_hub            4.962     31.290     15.9
   mts_top    mts_tb/dut                  2.262      8.345     27.1
   block, standard cells                  9.357     71.430     13.1

.. list-table:: Idle over workload standard-cell power
   :header-rows: 1

   * - Layouts
     - Slice, each (mW)
     - Hub (mW)
     - Top (mW)
     - Block
   * - L3-01 (run P1)
     - 1.252 / 8.320
     - 5.316 / 31.885
     - 2.065 / 7.979
     - 16.9%
   * - 5e6d866, macros and slice registers gated
     - 0.533 / 7.930
     - 4.962 / 31.290
     - 2.262 / 8.345
     - 13.1%

The slices' idle power fell by 57%, the hub's by 7%. The top's rose by 0.2 mW; its layout was
rebuilt on new partition views and its delay chains were not compared. The time-of-day counter
and the hub's free-running status and pointer registers (about 1,000 flops) are not gated. The
ECO revision's figure has not been measured.
