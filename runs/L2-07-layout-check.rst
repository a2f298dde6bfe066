L2-07 The layout check on the new floorplan
===========================================

``scripts/check_floorplan.tcl`` now knows the slice's four bank columns (each bank's pins face
the lane channel beside it), the top's die shape (1.9 to 2.1 times as wide as tall) and the
channels between slices (12 um at most), and reads the signal wires of a routed DEF from its
``NETS`` section. Its earlier wire check called a database method that the layout shell does not
have, and would have stopped on the first routed net; it had only ever read placed DEFs.

On the placed DEFs of this round every level passes (slice 65.43%, hub 66.71%, top 78.61%). Each
new rule was then shown to fail on a copy of a good DEF with one fault put in by hand:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - slice, bank 2 mirrored (``N`` to ``FN``)
     - ``FAIL u_banks.g_bank\[2\].u_ram.u_ram has its pins facing east, not west``, exit 1
   * - top, ``u_slice1`` moved 1.488 um east
     - ``FAIL the channel east of u_slice0 is 12.27 um wide, over 12.0``, exit 1, with 500 more
       failures for the cells that the moved slice now covers
   * - slice, routed, one signal segment moved from M5 to M7
     - ``FAIL 1 signal wires are routed on M7``, exit 1

The routed hub fails the utilization rule (78.04% against a start of 64%), as it should: the rule
holds the starting utilization, and the check is meant for the placed DEF.
