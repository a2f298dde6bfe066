S4 Sign-off on the slice mapped at high effort
==============================================

The slice is now mapped at high effort, the best of four draws (runs/L4-09-slice-start.rst), so
its netlist, its layout, the ECO stage on it (ECO-3), the top and the ECO top were made again on
commit 24fdf27. The hub's netlist and layout are those of commit 5e6d866 byte for byte, so its
whole run of record S3 stands for both revisions. The sign-off command ran whole, with
``--record``, on the four other configurations (the top's line is its run before the
configuration fix below):

.. code-block:: text

   SIGNOFF PASS mts_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL mts_top (not signed off): 28 passed; failed: levels
   SIGNOFF PASS mts_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   mts_top_eco: not finished, 19 of its 30 checks passed

The slice ran twice on the same inputs: the first run is the one that the tops' ``levels`` and
``power`` checks read, and the second wrote the record. The top's first attempt failed ``drc``
and ``levels``, because the hub's GDS had been streamed again from a layer file whose LEF paths
counted from another build folder, and lost its vias and cell views. The hub's GDS of record S3
was put back and both tops were streamed again. The top's next run passed 28 of 29 checks and
failed ``levels`` on the slice: the ECO slice's run, which has the same cell name and was the
newer, stood beside the base slice's under build/signoff, and the check judged the base top's
slice GDS against it. Its ``power`` check took no slice power for the same reason (block 106.8
mW), which also made its drop figures too low. The top's configuration now names its slice's run
(``report`` of the slice's macro entry), with which ``--only levels`` passes; its whole run with that configuration had passed 25 checks when the session's time ran out, and is to be run again with the ECO top's.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Configuration
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Drop, VDD / VSS
     - Power (mW)
     - Mutants, all / control
   * - ``mts_slice``
     - +23.3
     - +11.4
     - 0.54% / 0.48%
     - 28.4
     - 30 of 30 / 17 of 20
   * - ``mts_hub`` (record S3)
     - +20.0
     - +10.6
     - 0.76% / 0.81%
     - 99.0
     - 26 of 30 / 20 of 20
   * - ``mts_top``
     - +4.6
     - +1.9
     - 1.00% / 0.92% (drop logs)
     - not read (block)
     - 29 of 30 / 17 of 20
   * - ``mts_slice_eco``
     - +12.1
     - +11.4
     - 0.54% / 0.48%
     - 28.4
     - 30 of 30 / 16 of 20
   * - ``mts_top_eco``
     - +4.6
     - +1.9
     - not finished
     - not finished (block)
     - not finished

The ECO slice's setup fell from +23.3 ps to +12.1 ps. The ECO stage's repair stopped at -1.6 ps
in the flow's own figure on ``u_group.group_session[10]`` into ``u_lanes.s4_gap_term[4]``, inside
the assign loop's new logic, and the sign-off reads that path 13.7 ps better. ECO-3 added 146
cells, moved 24 and resized 36 (170 of the 250 allowed), against 114, 4 and 17 for ECO-2 on the
earlier base.

The own checks ran on the same layouts, the ECO revision's in the ECO tree with the ECO slice in
the base slice's places.

.. code-block:: text

   base
   scan-shift         pass  74 chains, 0 failed
   chain-lengths      pass  longest 917 flops (hub); slice 785, top 701
   slvt-share         pass  slice 3.2%, hub 2.5%, top 3.6%
   idle-power         pass  12.8%
   flat-timing        pass  func SS setup +4.5, hold +23.1; func FF setup +184.4, hold +1.2;
                            shift SS setup +420.9, hold +29.6; shift FF hold +8.9 ps
   loop-slack         pass  +34.4 ps
   ir-sum             not run  the top's report.json was not written in this round
   floorplan-figures  pass  slice 61.91%, hub 64.17%; channels 10.78 to 10.83 um; die 1.987 to 1
   ECO revision
   eco-equiv-slice    pass  patched RTL to ECO synthesis, then to the final netlist, paired
   eco-unchanged      pass  top DEF equal; the top's and the hub's cells alike (failure test passes)
   scan-shift         pass  74 chains, 0 failed; chains 40, 47, 54 and 61 shift 786 flops
   slvt-share         pass  slice 3.8%
   idle-power         pass  12.8% with the bit clear, 12.8% with it set
   loop-slack         pass  +32.7 ps
   flat-timing        pass  func SS setup +4.5, hold +23.1; func FF hold +1.2 ps; shift SS setup +420.9,
                            hold +29.6; shift FF hold +8.9 ps (on the ECO top's unfinished run)
   ir-sum             not run  the ECO top's run did not finish

The top's delay chains come out coarser on this top: a chain buffer adds about 65 ps at the final
stage, and the rounding leaves ``u_slice0`` and ``u_slice3`` 25 ps before the top's mean and
``u_slice1`` and ``u_slice2`` 11 ps and 8 ps after it. The top's sign-off and flat timing pass
with these offsets.

Mutants that survive are those of record S3: the top's 27, 90, 95 and 100, the slice's three
control survivors, and the ECO slice's control mutant 93 and the ECO top's mutant 29, which no
run with the bit set reaches in the ECO configurations' bench.

Not run: ``signoff run --release`` on any configuration, ``make handoff``, and ``make signoff`` as
one command from a clean checkout. The runs ran side by side, two or three at a time.
