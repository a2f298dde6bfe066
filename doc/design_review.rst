Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan,
and a second time later, against the same material. Each row gives the failing case as found, its
severity, the change made and the test or run that covers it. Bench runs are named by their
plusargs. Status is that of the run named in the README's results table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A copy that waits in I1 or I2 for a credit reaches its FIFO late and is numbered after a
       younger copy of its session from another pipe.
     - serious
     - ``pN_desc_ready`` needs three credits and three free result entries for every slice and
       three free parking rows, so an accepted descriptor never waits.
     - bench ``test=order`` (every copy accepted outside a drain takes 17 cycles); protocol model
       of the spine messages
   * - O2
     - The merge saw only FIFO heads, so a younger head of one pipe overtook an older second
       key of another.
     - serious
     - S2 orders heads and second keys and takes the longest prefix of heads.
     - bench ``test=order`` and ``test=sessions`` (second keys); slice unit bench; protocol model
       of the assign pipeline
   * - O3
     - A rank over all earlier keys counted drop markers and gave copy-drop-copy the numbers
       101 and 103.
     - serious
     - Three count terms: earlier copies, drops since the last of them, whether one exists.
     - bench ``test=sessions`` (copy-drop-copy in one group)
   * - O4
     - A status read could not be answered within the node's ring cycle.
     - minor
     - Ring-domain copies of the status counters, refreshed continuously.
     - bench ``test=ring``
   * - L1
     - One reset port could not reset one domain alone.
     - serious
     - ``ring_rst_n`` added, each reset synchronized into its own domain only.
     - bench ``test=core_reset`` and ``test=ring_reset``
   * - L2
     - A toggle handshake made a false transfer at a one-sided reset.
     - serious
     - Four-phase request and acknowledge, captured on the rising request only, with the
       configuration held in the ring domain and reloaded after a core reset.
     - bench ``test=core_reset`` and ``test=ring_reset``
   * - L3
     - A descriptor waiting at I2 for a slot was numbered about 1,000 cycles late.
     - serious
     - The ready rule of O1.
     - bench ``test=backpressure``
   * - L4
     - E3 formed the timestamp from the time of day at retirement, so a load in flight moved
       stamps by seconds.
     - serious
     - Seconds extended at I2 and kept as ``S[5:0]``, E3 takes the upper bits within 62 s, and a
       load drains the hub (second review, case 2).
     - bench ``test=time``
   * - L5
     - Corrections of plus and minus 1.3 s made the modulo-4 s order cyclic and stalled three
       pipes.
     - serious
     - Arrivals more than 0.5 s from the time of day are replaced by it and flagged.
     - bench ``test=time``
   * - B1
     - The outline was too short for slices, hub strip and spine.
     - serious
     - Outline derived from the first synthesis at the starting utilizations.
     - floorplan runs in runs/
   * - B2
     - Four write ports on every result-table entry exceeded the hub's size.
     - serious
     - Results go to one queue for each pipe and slice, each written by one slice only.
     - hub synthesis (cell count in the README)
   * - B3
     - The slice row and bank columns had no margin.
     - minor
     - Wider die, abutted banks, a north strip for the time of day.
     - floorplan runs in runs/
   * - B4
     - The scan swap raised utilization by up to 8 points.
     - minor
     - Floorplans sized with the scan flops' area.
     - floorplan runs in runs/
   * - B5
     - The ingress root gates stayed open in idle.
     - minor
     - A leaf gate beside I1 enabled by the port's valid and the registered ready.
     - bench ``test=idle`` and the idle-power figure

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A pipe's keys can go backwards (an out-of-range arrival replaced by a later time of day,
       followed by a valid older arrival). With the second key older than its head, S2 either
       loses the head or blocks the slice forever.
     - serious
     - A second key counts as young as the younger of itself and its head, so a head always
       leaves first. The numbering guarantee is restated for pipes whose keys go backwards.
     - bench ``test=order``; slice unit bench; protocol model of the assign pipeline
   * - C2
     - A time-of-day load gave copies in flight a timestamp some seconds off, unflagged, and a
       step of 2 s made the key order cyclic.
     - serious
     - A load drains the hub: ready falls, I2 stops, E3 uses the seconds from before the load
       until every copy has left.
     - bench ``test=time``; protocol model of the spine
   * - C3
     - Sixteen slots for each slice held one pipe sending to one slice at 0.87 copies per cycle.
     - serious
     - Parking rows in acceptance order, independent of the slice, and an 18-entry result queue
       for each pipe and slice.
     - bench ``test=single_slice`` (one pipe, one session)
   * - C4
     - An out-of-range copy was stamped with the nanoseconds that the time of day had replaced.
     - serious
     - The corrected or replaced nanoseconds are kept with the copy (30 flops for each parking
       row) and E3 uses them.
     - bench ``test=time``
   * - C5
     - With equal keys across pipes and two keys in each FIFO, ties by pipe number alone held a
       slice at 2.6 keys per cycle.
     - serious
     - A second key blocks another FIFO's head only when strictly older. On equal keys, heads go
       before second keys.
     - bench ``test=order`` (equal keys); slice unit bench
   * - C6
     - A second ring write during a transfer was answered but never reached the core.
     - serious
     - A write to a configuration register is refused while the node's transfer is open, so the
       last accepted write takes effect.
     - bench ``test=ring``

Faults found after release 1.0
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Pipe 0 stamps 100 ns older than pipes 1 to 3 and sends every cycle, and one bank conflict
       leaves its FIFO one key deeper. Its second key, accepted after the other heads, held them
       back in every cycle: 1.31 copies per cycle and up to 152 cycles to the header for as long
       as pipe 0 kept sending.
     - serious
     - Each FIFO entry keeps the cycle in which it entered, and a second key holds back only the
       heads that entered no earlier than it. An entry held 32 cycles counts as entered no later
       than every head.
     - bench ``test=peak`` (its last two phases: pipes 1 to 3 pausing after three conflicts, and
       one conflict with every pipe sending); slice unit bench (entry order, expiry, keys after
       idle cycles); protocol model of the assign pipeline
   * - M2
     - A reset of ``clk`` during a status transfer reloaded the shadow in every cycle while the
       ring side could still capture the request it had sampled, so a status read could return a
       mix of the old count and zero.
     - minor
     - The source holds the shadow and starts no transfer until 64 ``clk`` cycles after its
       reset, which covers the ring side's capture with ``ring_clk`` at 100 MHz or faster (the
       interface page's floor).
     - unit bench ``mts_cdc_unit`` (resets of ``clk`` at every phase of a transfer); source
       monitors in the hub and slice unit benches and the four-state run
