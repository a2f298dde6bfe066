L8-01 Slice FIFOs keep ages of the newest key and its run
=========================================================

The merge repair of commit 4ceb32d took the slice from 61.91% to 65.58% of its core at the
start of placement, against a target of 62% with one point either side, in the outline fixed at
RTL freeze. Commit 52593eb keeps the repaired merge order where it matters for throughput and
gives back most of the area.

Cause
-----

Each of the 64 FIFO entries kept a six-bit entry cycle and an expiry flag, each with an expiry
compare against a slice-wide entry clock, and the body's read mux carried the seven bits. That is
461 flops and about 150 um2 of logic.

.. list-table:: Slice synthesis, high effort, best of four draws
   :header-rows: 1

   * - RTL
     - Cells
     - Flops
     - Cell area (um2)
     - Start of placement
   * - release 1.0 (commit 8c8e028)
     - 19,658
     - 4,836
     - 4,865.0
     - 61.91%
   * - commit 7cf8207 (entry cycle in every entry)
     - 21,686
     - 5,297
     - 5,146.4
     - 65.58%
   * - commit 52593eb (ages of the newest key and its run)
     - 20,397
     - 4,883
     - 4,933.8
     - 62.75%

Fix
---

Each FIFO keeps the age of its newest key, saturating at 33, and how many of its newest keys
entered in consecutive cycles, up to 15: ten flops a FIFO. A key with m later keys in its FIFO is
at least the newest key's age plus m old, and exactly that old within the run. The head takes
that lower bound, and the second key takes it within the run and 33 outside it, which counts as
no later than every head. A second key holds a head back when its age is no smaller than the
head's, so every head that it entered no later than is still held back, and a key outside its
run can only hold back more. Where each pipe sends in every cycle, as in the case of the repair,
every key is in its run and the order equals that of commit 4ceb32d.

A first version that kept the lower and upper bound of the head's and the second key's ages in
registers (116 flops) synthesized to 4,971.8 um2, which estimated 63.26% at the start, so the
bounds of the head and the second key are now taken from the newest key's age and the FIFO count
instead.

Verification
------------

- Block bench, all twelve runs pass: peak 4.0 copies per cycle and 17 cycles, after one bank
  conflict 4.0 and 18 cycles worst, workload 4.0.
- ``make lockstep``: against commit 4ceb32d only ``sessions`` differs, in its random phases; the
  other five changed runs are equal, and the other six equal the first RTL release.
- The slice unit bench's reference model counts ages as the interface page does, with directed
  cases of a second key outside its run, a head outside its run and every key in its run. The
  bench passes on commit 52593eb and fails on the RTL of commit 7cf8207 with 18,325 errors, the
  two outside-the-run cases among them.
- Protocol model: a key may leave its run whenever a later key is in its FIFO, a second key
  outside its run holds back as an expired one, and a head outside its run may be held back by a
  later second key. ``make model`` passes, and the new variant in which a head outside its run
  counts as expired gives the ordering counterexample. With FIFOs two deep the model never has a
  second key outside its run.

Drop-numbering ECO
------------------

On the new base the ECO stage missed setup by 66.2 ps in the flow's figure after its three repair
rounds. The new cones tap base nets with far loads: a base AOI221xp5 that fed one repeater gained
two new loads, repair sized it up, and its driver, an OAI221xp5 with no larger size, rose to
174 ps of slew. New loads of a base net now take the output of the buffer after it where the net
feeds only a buffer, and otherwise a new buffer among them, and each repair round runs
repair_design first (commit ec21ec5).

.. list-table:: ECO stage on the slice of commit 52593eb, flow's figures
   :header-rows: 1

   * - Stage script
     - Setup at SS (ps)
     - Cells added, removed, moved, resized
   * - as at commit e789124
     - -66.2
     - 54, 14, 2, 6
   * - commit ec21ec5
     - +1.0
     - 77, 14, 0, 11

Sign-off
--------

Every level of both revisions was laid out again on this RTL and signed off with the release bars
(record S8, runs/S8-release.rst): slice +19.7 ps setup and +11.6 ps hold, 28.5 mW, mutants 30 of
30 and 17 of 20; ECO slice +14.9 ps and +11.6 ps; top +4.6 ps and +5.9 ps. ``make
floorplan-figures`` passes with the slice at 62.75% at the start and 67.78% at the end. The clock
spread got worse at the slices (up to 11.6 ps at SS, 12.4 ps at FF, against 5 ps), since the new
slice's latency behind its pin is 9.8 ps longer at SS and the top puts no delay buffer at its
pins; it stays listed in ``signoff/pending``.
