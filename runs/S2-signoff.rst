S2 Sign-off of the closure round
================================

The sign-off command ran whole on the slice's and the hub's final layouts of commit 5e6d866, one
after the other as ``make signoff-levels`` would, and on the top's final layout of commit 6b19f75
with its lock, power, drop, slack, clock, electrical and corner checks only, with each partition
at the power of its whole run. The top's whole run was not made in this round.

.. code-block:: text

   mts_slice  PASS lock placement grid design size structure lvs macros equiv crossings
              parasitics electrical slack corners rtl routing power coverage ir bench gatesim
              drc mutants goals (28 passed)
              FAIL record: power_mw 28.52, recorded as 79.768; synth_cells 20709, recorded as
              20288; wire_length_um 2.1659e+05, recorded as 2.2433e+05; excepted_endpoints 11928,
              recorded as 11926
   mts_top    PASS lock electrical slack corners power clocks ir (7 passed, the rest not run)
              setup_slack_ns 0.005806  hold_slack_ns 0.002855  ir_drop_pct 1.2333

The top's drop and power in the table come from its power and drop checks run again with the
hub at 99.0 mW and each slice at 28.5 mW, their whole runs' figures, given as the macros' power;
the first run of the top's checks had taken the hub at 87.0 mW and read 1.23% and 0.87%.
``make ir-sum`` on these runs passes: the largest sum along a path is 2.00% on ``VDD``, top and
hub.

The slice's figures moved with the round's changes: the gated SRAM clocks took its power from
79.8 mW to 28.5 mW (the macros' clock power is counted from their Liberty), and the RTL change
added 421 cells. They are to be recorded with ``--record`` after one clean ``make signoff`` that
passes at every level, so ``record`` stays in signoff/pending until then. The hub's whole run passed 24 checks and failed five: ``record`` (power 99.0 mW against
103.4 mW, setup slack +20.0 ps against +46.6 ps) and the four checks of its timing audit at SS
in the func mode, which had not finished after 60 minutes while three other runs shared the
machine:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 7751 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   SIGNOFF FAIL mts_hub (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions, record

.. list-table:: Sign-off figures, this round against runs/S1-signoff.rst
   :header-rows: 1

   * - Level
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Static drop, VDD / VSS
     - Power (mW)
   * - slice, S1
     - +27.6
     - +11.7
     - 1.10% / -
     - 79.8
   * - slice, S2
     - +27.7
     - +11.7
     - 0.47% / 0.48%
     - 28.5
   * - hub, S1
     - +46.6
     - +10.8
     - 1.02% / -
     - 103.4
   * - hub, S2
     - +20.0
     - +10.6
     - 0.76% / 0.81%
     - 99.0
   * - top, S1
     - +9.8
     - +5.4
     - 13.8% / 12.5%
     - 430.3 (all levels)
   * - top, S2
     - +5.8
     - +2.9
     - 1.24% / 0.88%
     - 221.2 (all levels)

The layout pictures in runs/ are the flow's final-stage pictures of these layouts, reduced to
1,000 pixels.
