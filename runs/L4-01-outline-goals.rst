L4-01 Outlines as goals
=======================

The specification's limits now hold the outline of each level, fixed at RTL freeze, as a goal on
``die_area_um2``, and two new limits files for the ECO revision, equal to the base's. They were
copied into ``signoff/`` unchanged. The sign-off's lock, placement and goal checks were run on the
final layouts that a clean build of commit 628dd75 gave (the top with its bench, whose figures its
goals also read):

.. code-block:: text

   mts_slice  PASS lock 2 of 2, PASS placement 4 of 4, PASS goals 2 of 2   die_area_um2=8981.4
   mts_hub    PASS lock 2 of 2, PASS placement 4 of 4, PASS goals 2 of 2   die_area_um2=29484
   mts_top    PASS lock 2 of 2, PASS bench 16 of 16, PASS placement 4 of 4, PASS goals 5 of 5
              die_area_um2=87209 bench_peak_copies_per_cycle=4 bench_peak_latency_cycles=17

With ``--only lock,goals`` alone the goal on ``die_area_um2`` fails with "this run measured no
figure", because the placement check gives the areas; the runs above add it.
