L4-02 Static drop at the top
============================

The sign-off's drop check on the top (runs/S1-signoff.rst) read 13.8% on ``VDD`` and 12.5% on
``VSS`` against 3%, worst at the hub's supply pins in the middle of its area, where the flow's
own estimate had read 3.9%. The sign-off's drop solver takes a hardened partition's current at
the middle of each of the partition's supply pin shapes. The hub's abstract published each of its
13 M6 straps a rail as one shape across the whole partition, so its 103 mW entered the top's grid
on one line at x = 208.1 um. The top's M7 straps crossed that line at 10.8 um pitch, and the
current then climbed to one M9 strap and its feed point. The current file of that run shows 32 mA
on one M9 strap beside the hub's middle and the worst point at ``u_hub`` (208.116, 40.473).

.. code-block:: text

   fail drop/VSS: 12.547 % (at most 3), 87.8 mV at u_hub (208.116, 40.473)

Three changes followed, each at its cause:

1. Each partition publishes its M6 straps as pins in pieces of one M5 pitch (5.4 um), 988 shapes
   a rail in the hub and 289 to 306 in a slice, so that its current enters the top's grid over
   its whole area, at every crossing of the top's M7. The top's M7 and M8 already met the hub's
   M6 at each crossing (494 V6 arrays a rail over the hub, counted on the layout).
2. The top's M9 was 1.6 um every 25 um a rail, with the same sheet resistance as M7. It is now
   2 um every 12.5 um a rail.
3. The feed points stand for the chip's bumps: 16 um pads on a 50 um grid a rail, the ground's
   shifted by half a pitch, with points every 4 um on the M9 straps under each pad (128 points on
   ``VDD`` and 144 on ``VSS``, rows over the hub at y = 25 and 75 um). The flow's estimate writes
   them and signoff/mts_top.toml takes them.

The flow's estimate (``flow/stages/ir.tcl``) gave each partition its power in the layout tool's
own solver, which took it at fewer points than the sign-off's solver: it read the hub's supply
pins at 11.7 mV where the sign-off read 4.4 mV on the same layout, and the top at 3.39% where the
sign-off read 1.95%. The estimate now runs in the open solver that the sign-off uses, on the
final DEF, and reads the top within 0.7 points of the sign-off, with its own activity of 0.2 on
the inputs (334 mW for the whole block against the workload's 431 mW), so that a grid change can
be judged without a whole sign-off run.

.. list-table:: Worst static drop of the top, % of 0.7 V
   :header-rows: 1

   * - Layout and grid
     - Run
     - ``VDD``
     - ``VSS``
   * - ad2f0db: straps whole, M9 1.6 um / 25 um, 36 points a rail
     - sign-off, runs/S1-signoff.rst
     - 13.8
     - 12.5
   * - 5e6d866: pins in pieces, M9 2 um / 12.5 um, bumps
     - flow's estimate, layout tool's solver
     - 3.39
     - 2.83
   * - 5e6d866
     - flow's estimate, the sign-off's solver
     - 2.64
     - 1.99
   * - 5e6d866
     - sign-off's ``ir`` check, partition powers of runs/S1-signoff.rst
     - 1.95
     - 1.76

The sign-off's worst ``VDD`` point is now ``clkbuf_leaf_33_clk`` (211.5, 202.2 um) in the north
strip over the time-of-day counter, and its worst ``VSS`` point ``u_slice0``. The partitions' own
drops at sign-off, fed over their pin shapes, fell with the pieces too: slice 0.47% and 0.48%,
hub 0.76% and 0.81% (whole sign-off runs of commit 5e6d866). The sum along a path from the top's
bumps to a partition's cell is within 3% on both rails, and each level is within its share.
The sign-off check above ran with the partitions' power of the earlier runs (slice 79.8 mW,
hub 103.4 mW); the whole run of the top on the new partitions' runs has not been made.
