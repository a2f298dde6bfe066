L5-01 Equivalence of the ECO slice
==================================

The ECO slice's final netlist against the patched RTL ended undecided three times, after 690 s,
680 s and 1,367 s, the last with the base's and the ECO synthesis's stages both given as hints.
The tool found no relation between the registers and no trace in which the designs part. The
proof was then split as the hub's is: the patched RTL against the ECO synthesis (the ECO tree's
own proof), and the ECO synthesis against the final netlist with the registers paired by name,
which the ECO keeps. The paired step gave an answer within a minute. It matched every register
but four, and named the data inputs of ``u_lanes.s4_seq_term[1]``, ``[2]``, ``[4]`` and ``[5]`` as
different.

The cause was in the ECO stage's cone script. It found the changed registers, and the base nets
that a copied cone may reuse, by comparing random-word signatures of the two synthesized
netlists. ``s4_seq_term[2]`` and ``[5]`` differ from the base only in states that the words did
not reach (drop markers counted with the new bit set), so they were left with their base logic,
and some of the copied gates were joined to base nets that matched the ECO synthesis's only on
the words. Now a register whose inputs depend on a new register counts as changed whatever its
words, and a net that depends on a new register is never matched to a base net. The stage's
output is judged by the paired proof, which the signatures no longer have to be right for.

.. list-table:: ECO on the base of 5e6d866
   :header-rows: 1

   * - Figure
     - Before (ECO-1)
     - After (ECO-2, commit 5c66232)
   * - Registers changed, new
     - 10, 1
     - 12, 1
   * - Cells added, removed, moved, resized
     - 106, 15, 4, 18
     - 114, 24, 4, 17
   * - Added or moved (limit 250)
     - 110
     - 118
   * - Loop slack at SS, flow's extraction
     - +33.7 ps
     - +35.1 ps
   * - Final netlist against the ECO synthesis, paired
     - differs at 4 registers
     - proved (6 s)
   * - ECO synthesis against the patched RTL
     - proved
     - proved

``make eco-equiv-slice`` runs both steps. The paired step lets both netlists start from any pair
of states that agree register by register, so it says nothing about the reset; the first step
covers the reset of the ECO synthesis. Whether the old layout's fault could be reached by a bench
run with the bit set was not run, and the six ECO bench runs were run on the RTL only, not on the
ECO layout's netlist.
