S5 Release 1.0
==============

Every level of both revisions was built again from the committed files into an empty build
folder, on commit c3befcb: synthesis, the layouts of the slice, the hub and the top, the ECO stage
on the slice, the ECO slice's views and the ECO top's GDS (``make -j2 gds-slice gds-hub gds-top
eco-slice eco-abstract-slice eco-top``, about ten minutes). The commits that follow, up to the
release, change the Makefile's sign-off targets, the ECO top's frozen start and the ECO bench, and
no input of a layout. The sign-off command then ran whole with ``--release`` on every
configuration, through the Makefile's run targets (``make signoff-run-NAME
SIGNOFF_FLAGS=--release``), two or three side by side:

.. code-block:: text

   SIGNOFF PASS mts_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mts_hub: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mts_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mts_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mts_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

A release run compares its main figures with runs/signoff.csv and refuses ``--record``. The
slice's and the hub's layouts came out with the setup, hold, power and drop of records S4 and S3
to the last digit printed, so their records stand. The tops' records were renewed first, by runs
of their own with ``--only bench,size,placement,routing,slack,constrained,exceptions --record``
(the top's cell area moved from 2,142.6 to 2,122.9 um2 and its setup slack from +5.8 to +4.6 ps
against record S3), and the top's power after its release run by ``--only power --record``
(220.25 mW against 221.23). The ECO slice's first release run failed ``record`` alone (29 passed),
because the drop-numbering scenarios that the ECO bench now runs print two figures that the
record did not hold (``bench_eco_one_session_conflict_cycles`` 88 and
``bench_eco_switch_copies_in_flight`` 283). ``--only bench --record`` wrote them for both ECO
configurations, and both ran again. The ECO top's power was renewed after its release run
(220.35 mW).

Two faults of the new run targets were found on the way and fixed before the runs that count.
Asking for the top's run alone made the slice's and the hub's runs again, because they were phony
targets, and emptied the slice's run folder, so the slice ran a second time. Each verdict is now a
file. The verdicts' list had also taken the name of the variable by which the own checks find the
runs, which failed ``loop-slack`` and ``floorplan-figures`` until it was renamed.

.. list-table:: Sign-off figures (``--release``)
   :header-rows: 1

   * - Configuration
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Drop, VDD / VSS
     - Power (mW)
     - Mutants, all / control
     - Lines / branches
   * - ``mts_slice``
     - +23.3
     - +11.4
     - 0.54% / 0.48%
     - 28.4
     - 30 of 30 / 17 of 20
     - 99.1% / 97.8%
   * - ``mts_hub``
     - +20.0
     - +10.6
     - 0.76% / 0.81%
     - 99.0
     - 26 of 30 / 20 of 20
     - 99.4% / 99.3%
   * - ``mts_top``
     - +4.6
     - +1.9
     - 1.00% / 0.92%
     - 220.2 (block)
     - 29 of 30 / 17 of 20
     - 99.7% / 99.1%
   * - ``mts_slice_eco``
     - +12.1
     - +11.4
     - 0.54% / 0.48%
     - 28.4
     - 30 of 30 / 17 of 20
     - 99.2% / 97.9%
   * - ``mts_top_eco``
     - +4.6
     - +1.9
     - 1.00% / 0.92%
     - 220.4 (block)
     - 29 of 30 / 17 of 20
     - 99.7% / 99.1%

The ECO slice's control mutant 93 (the capture of the new bit) is now caught by ``test=sessions
+eco=groups``, and the ECO top's mutant 29 (in the new sequence term) by the same run. Both
scenarios run after a base run's own checks, so the twelve base runs stay in the ECO
configurations' bench. The top's draw has one new control survivor, 110: ``capture`` stuck at 1
in ``rst || capture`` in the logic of ``u_slice0.u_control.events_enable``, so that the event
selection's enable follows ``CTRL`` from the ring write on, not from the core's capture. No base
run checks when an event selection takes effect within the transfer, and no run was written for it
in this round. The other survivors are those of runs/L4-06-mutants.rst.

The own checks ran on the same layouts, the ECO revision's in the ECO tree with the ECO slice in
the base slice's places.

.. code-block:: text

   base
   scan-shift              pass  74 chains, 0 failed, 981 cycles
   chain-lengths           pass  longest 917 flops (hub); slice 785, top 701
   slvt-share              pass  slice 3.2%, hub 2.5%, top 3.6%
   idle-power              pass  12.8%
   flat-timing             pass  func SS setup +4.5, hold +23.1; func FF setup +184.4, hold +1.2;
                                 shift SS setup +420.9, hold +29.6; shift FF setup +591.0, hold +8.9 ps
   flat-timing-selftest    pass
   loop-slack              pass  +34.4 ps (u_lanes.s7_seq[69] to u_lanes.s7_seq[127])
   ir-sum                  pass  largest sum 1.76% (VDD, top and hub); 1.73% (VSS)
   floorplan-figures       pass  slice 61.91%, hub 64.17%; channels 10.78 to 10.83 um; die 1.987 to 1
   ECO revision
   eco-bench               pass  lockstep of the twelve base runs, six ECO runs
   eco-equiv-slice         pass  patched RTL to ECO synthesis, then to the final netlist
   eco-unchanged           pass  top DEF equal; 384 cells under mts_top alike (failure test passes)
   scan-shift              pass  74 chains, 0 failed; chains 40, 47, 54 and 61 shift 786 flops
   chain-lengths           pass  slice chain 0 at 786
   slvt-share              pass  slice 3.8%
   idle-power              pass  12.8% with the bit clear, 12.8% with it set
   loop-slack              pass  +32.7 ps
   flat-timing             pass  as the base's four sessions
   ir-sum                  pass  largest sum 1.76% (VDD), 1.73% (VSS)

The clean-checkout CI run of commit b45b642 passed 41 steps and failed none. It laid out every
level and the ECO slice again, and its final DEFs of the slice, the hub and the top have the md5
of the layouts signed off here. Its ``equiv-final-slice``, ``equiv-final-hub`` and
``equiv-final-top`` prove each final netlist equal to its RTL, and ``equiv-final-broken`` sees the
proof fail on a broken netlist.

``make handoff`` gathered 66 files of both revisions into build/handoff, with every one of the
five runs saying PASS.

Not run: ``make signoff`` as one command (its run targets and own checks were run one by one on
the same build), and any run with another seed. The DRC deck runs on windows that the sign-off command
draws: 36 of the slice's 100, 68 of the hub's 336 and 177 of the top's 882. The other windows were
not checked in this round.
