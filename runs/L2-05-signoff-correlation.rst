L2-05 Correlation with the sign-off
===================================

The routed slice, judged at +12.3 ps of setup slack at SS in the routing session, missed at the
sign-off's ``slack`` check:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 154 s
           fail setup/func/SS: -0.032767 ns (at least 0), u_lanes.s5_session[32]$_DFF_P_/QN to
           u_lanes.s6_word[194]$_DFF_P_/D; 2 of 10075 endpoints miss, by 0.03278 ns in all

Having the flow's timing, repairs and reports aim at the sign-off's table reading changed little
(-27.8 ps, 23 endpoints). The sign-off extracts the layout with the open extractor and the
platform's rules, and its path reports show about three times the wire capacitance that the
flow's own extraction gave on the same nets (8.0 fF against 1.2 fF on ``clk``, 13.3 fF against
4.5 fF on a register output). Read into the flow, the sign-off extractor's parasitics gave slacks
within 4 ps of the sign-off's.

A stage after routing now extracts the routed DEF with that extractor and the sign-off's cut
resistances, repairs setup and hold on those parasitics, routes the changes, fills and writes the
final layout.

.. list-table::
   :header-rows: 1

   * - Level
     - Flow's judgement (ps)
     - Sign-off setup (ps)
     - Sign-off hold (ps)
   * - slice, routing session only
     - +12.3
     - -32.8
     - +6.3
   * - slice, aiming at the sign-off's tables
     - +9.8
     - -27.8
     - +5.4
   * - slice, repaired on the sign-off extractor's parasitics
     - +30.9
     - +31.3
     - +10.3
   * - hub, the same
     - +26.4
     - +22.4
     - +6.1

Only the ``slack`` check of the sign-off was run (``--only slack``), on each level's final DEF. The
hold figures come from the same runs. Electrical limits, clock checks and the other groups were
not run.
