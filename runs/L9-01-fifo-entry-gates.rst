L9-01 FIFO entry cycles on a clock gate for each body entry
============================================================

Release 1.0.2 (commit 2b1a79b) gave a FIFO's head only a lower bound of its age, the newest key's
age plus the keys behind it, and a second key outside its FIFO's run the limit of 33. Where pipes
send with gaps, a second key then held back heads that had entered before it. The block bench's
new phase of ``test=peak`` shows it: each pipe sends a session of slice 0 on a bank of its own,
pipe 0 stamped 100 ns early, pipe 2 sends three copies on pipe 0's bank in consecutive cycles,
and then pipes 1 to 3 each leave out three cycles in twenty (3.55 copies a cycle).

Cause
-----

After a pipe pauses, its head's counted age drops by the length of the pause, and pipe 0's second
key, older by key and three keys deep after the conflicts, counts as no younger than that head
although it entered after it. The group ends at the held head, so the heads behind it in the
order wait as well, the FIFOs of pipes 1 to 3 deepen, their result queues fill and desc_ready
falls. The bench on the slice RTL of commit 2b1a79b, seed 1:

.. code-block:: text

   pipe 1: 3400 offers, 3201 copies, longest 26 cycles to the header, 64 later than 24, desc_ready low in 443 cycles
   pipe 2: 3400 offers, 3159 copies, longest 25 cycles to the header, 52 later than 24, desc_ready low in 445 cycles
   pipe 3: 3400 offers, 3148 copies, longest 25 cycles to the header, 236 later than 24, desc_ready low in 459 cycles
   pauses after conflicts: 3.3770 copies per cycle, longest 26 cycles to the header

Fix
---

Commit ebf047d gives each FIFO entry its six-bit entry cycle and expiry flag again, and the merge
compares entry cycles as release 1.0.1 (commit 7cf8207) did, so a second key holds back exactly
the heads that entered no earlier than it, and an expired one every head. The numbering order is
that of commit 4ceb32d in every case, and ``make lockstep`` compares the six changed runs with
that commit again.

The entry cycles had taken the slice to 65.58% at the start of placement. Each body entry's key
and entry cycle are now written on a clock gate of its own, opened by a push while the write
pointer stands at that entry, in place of an enable mux on each of its 49 flops. A push that goes
to the head or the second key finds the body empty, so the entry that it also writes is free.

.. list-table:: Slice synthesis, high effort, best of four draws, and the floorplan's start
   :header-rows: 1

   * - RTL
     - Cells
     - Flops
     - Clock gates
     - Cell area (um2)
     - Start of placement
   * - commit 7cf8207 (release 1.0.1)
     - 21,686
     - 5,297
     - 30
     - 5,146.4
     - 65.58%
   * - commit 52593eb (release 1.0.2)
     - 20,397
     - 4,883
     - 30
     - 4,933.8
     - 62.75%
   * - commit ebf047d
     - 18,857
     - 5,297
     - 86
     - 4,907.3
     - 62.79%

The slice's layout of commit ebf047d ends at 67.91% with +23.0 ps of setup and +11.6 ps of hold in
the flow's figures.

Verification
------------

- Block bench (``make bench-sim``, seed 1): all twelve runs pass. The new phase gives 3.55 copies
  a cycle, 21 cycles at most and no refused offer, here and on the slice RTL of commit 7cf8207,
  and fails on that of commit 2b1a79b as above. ``peak`` runs 11,818 cycles (7,391 before).
  The one-conflict phase still gives 4.0 copies a cycle and 18 cycles.
- ``sessions``: the four cases of later second keys behind idle cycles expect the head numbered
  ahead of the later second key. They pass here and on commit 7cf8207 and fail on commit 2b1a79b
  in the 32 turns of the two cases with idle cycles.
- Slice unit bench: the reference model compares entry cycles again. It passes with ``LANES`` at
  2, 3 and 4 here and on commit 7cf8207, and fails on commit 2b1a79b (31,325, 23,228 and 16,908
  errors).
- ``make lockstep`` passes, the six changed runs against commit 4ceb32d.
- ``make model`` passes, with the merge part back in entry order and its variants failing as
  they must.

A probe outside the bench, not committed, ran the same phase with pipes 1 to 3 offering at random
in 95%, 90% and 60% of cycles in place of the fixed pauses. Headers came within 21 cycles at every
rate, but at 95% pipes 2 and 3 saw desc_ready low in 42 and 114 of the 4,000 cycles, and at 90% in
24 and 61, because pipe 3's result queue in slice 0 (``QUEUE_MAX`` of 15 in the hub's ingress)
fills while every copy of pipes 1 to 3 waits three cycles behind pipe 0's backlog. At 100% and at
60% no offer was refused. The RTL of commit 2b1a79b refused more at 90% and headers came up to
27 cycles late. This is not repaired, and the bench does not run it.

Drop-numbering ECO
------------------

On this base the ECO stage's cones tapped a base net 400 ps into a near-critical path of the S4
sequence terms and added 275 ps after it. Its repair may size only the new cells and their
drivers, and ended at -8.9 ps in the flow's figure. Commit 95125f0 lets the cones reuse only base
nets with at least 280 ps of setup slack at SS, so that the logic after them is copied from the
patched netlist, which synthesis timed from its registers.

.. list-table:: ECO stage on the slice of commit ebf047d, flow's figures
   :header-rows: 1

   * - Stage script
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells added, removed, moved, resized
   * - as at commit ec21ec5
     - -8.9
     - +11.7
     - 82, 13, 7, 14
   * - commit 95125f0
     - +2.4
     - +11.7
     - 117, 13, 0, 0

The stage gives the same DEF at four and eight threads.
