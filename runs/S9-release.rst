S9 Release 1.0.3
================

Release 1.0.2 with the slice's key FIFOs keeping each entry's entry cycle again on a clock gate
for each body entry (commit ebf047d, runs/L9-01-fifo-entry-gates.rst), the bench of commit
a4be08c, the ECO stage of commit a5757f5 and the top's clock trim at the partitions' pins of
commit e587235 (runs/L9-02-partition-clock-trim.rst). The slice, the top and the ECO revision were
laid out again from the committed files (``make abstract-slice gds-slice``, ``make gds-top``,
``make eco-slice eco-abstract-slice eco-top``); the hub's synthesis and layout inputs are
unchanged since commit e789124, and its layout was not made again. Flow figures of the final DEFs
(setup at SS, hold at FF): slice +23.0 / +11.6 ps, top +8.8 / +3.4 ps, ECO slice +2.5 / +11.7 ps.

The layout scripts of commit e587235 change files that every level's stage keys read (the common
clock procedures and the final stage), although the slice's and the hub's stages do not use what
changed. The slice and the hub were therefore not laid out again after that commit: the top and
the ECO revision were made with make's ``-o`` on the partitions' stage keys, and so were the own
checks. ``make ci`` in a clean clone of commit abb7ff1 passed all 42 steps in 46 min and laid every level
out with the committed scripts: the final DEFs of the slice, the hub, the top and the ECO slice
equal those signed off here.

The figures of runs/signoff.csv were recorded by runs of their own with ``--record``: the slice's
and the ECO slice's with ``--only size,placement,routing,power,slack,sdc,constrained,exceptions``,
the ECO slice's count of cells added or moved with ``--only frozen,goals`` (whose die-area goal
fails in a run without the placement check, as in records S7 and S8), the tops' with ``--only
size,placement,routing,slack,sdc,constrained,exceptions`` and with ``--only power``, the ECO top's
once the ECO slice's whole run had ended. The ECO slice's records were first made on the ECO layout of
commit 95125f0, whose final netlist then failed its equivalence with the ECO synthesis. On the ECO
layout of commit a5757f5, one cell more, the ECO slice's whole run failed its record check alone
(``excepted_endpoints: 2996, recorded as 2994``, 29 of 30 passed), so that figure was recorded
again with ``--only sdc,constrained,exceptions``, and so were the ECO top's figures, before the
whole runs that count. The hub's figures stand from record S7 on the same layout. The sign-off command
then ran whole with ``--release`` on every configuration, through the Makefile's run targets
(``make signoff-run-NAME SIGNOFF_FLAGS=--release``). A first whole run of the ECO slice on the
layout of commit 95125f0 was stopped, and an ECO top's power record failed for want of it; only
the runs below count.

.. code-block:: text

   SIGNOFF PASS mts_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mts_hub: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mts_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mts_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mts_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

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
     - +24.1
     - +11.6
     - 0.43% / 0.43%
     - 27.1
     - 30 of 30 / 17 of 20
     - 99.2% / 98.0%
   * - ``mts_hub``
     - +29.5
     - +5.1
     - 0.74% / 0.78%
     - 98.5
     - 27 of 30 / 20 of 20
     - 99.4% / 99.3%
   * - ``mts_top``
     - +21.6
     - +5.1
     - 0.99% / 0.84%
     - 214.9 (block)
     - 29 of 30 / 17 of 20
     - 99.7% / 99.1%
   * - ``mts_slice_eco``
     - +15.1
     - +11.6
     - 0.43% / 0.43%
     - 27.1
     - 30 of 30 / 17 of 20
     - 99.2% / 98.1%
   * - ``mts_top_eco``
     - +21.6
     - +5.1
     - 0.99% / 0.84%
     - 215.0 (block)
     - 29 of 30 / 18 of 20
     - 99.7% / 99.1%

The bench's phase of pauses after three bank conflicts, in every configuration's bench run
(``bench/run.test=peak.log``):

.. code-block:: text

   bank conflicts on pipe 2 in cycles 2941 to 2943, window of cycles 3043 to 7042
   pauses after conflicts: 3.5500 copies per cycle, longest 21 cycles to the header

Survivors of the mutant draws, besides those of runs/L4-06-mutants.rst under the new draws'
numbers (slice 95, 102 and 105; hub 14, 25 and 28; top 27, 91 and 96):

.. code-block:: text

   top 90 (control): rtl/slice/mts_slice_fifo.v:142: u_slice0.g_fifo[3].u_fifo.push stuck at 1
       in 'push && body_write[n]', in the logic of u_slice0.g_fifo[3].u_fifo.g_body[9].write

The entry that this mutant writes without a push is free unless the FIFO holds all 16 keys, so it
changes what is numbered only when that FIFO is full, its write pointer stands at entry 9 and
its pipe does not push in that cycle. No bench case makes that state in that FIFO. The draw of
the slice set aside mutant 6 (an entry gate's ``scan_en`` stuck at 0).

The own checks ran on the same runs in parts, not as the one command ``make own-checks``: the ECO
bench, loop slack, scan shift, chains and SLVT share once the slice's run had passed, flat timing,
the clock spread, the floorplan figures and the idle power after the top's run, the IR sum then,
and the ECO revision's checks in the ECO tree, with the ECO slice in the base slice's places, by
the steps of ``make eco-own-checks`` run by hand: all but the IR sum while the ECO top's run was
still going (they read its parasitics and timing, already written), the IR sum after it. The ECO
equivalence, ``eco-unchanged`` and its failure test ran after the ECO slice's run. ``make equiv-slice equiv-top equiv-final-slice equiv-final-top`` proved
every netlist of the changed levels.

.. code-block:: text

   base
   scan-shift              pass     74 chains, 0 failed, 981 cycles
   chain-lengths           pass     longest 917 flops (hub); slice 862, top 701
   slvt-share              pass     slice 3.3%, hub 2.3%, top 6.4%
   idle-power              pending  16.3% of the workload (slice 13.3%, hub 16.0%, top's own 27.2%), limit 15%
   loop-slack              pass     +33.7 ps (from u_lanes.s7_state_gap[10])
   flat-timing             pass     func SS setup +21.1, hold +23.2; func FF setup +192.6, hold +5.1;
                                    shift SS setup +359.6, hold +29.6; shift FF setup +562.6, hold +8.5 ps
   flat-timing-selftest    pass
   clock-spread            pass     SS hub -2.95, slices -2.26, +0.34, +0.37, -3.67;
                                    FF hub +1.81, slices -0.30, -1.17, -4.50, -4.91 ps
   clock-spread-selftest   pass
   floorplan-figures       pass     slice 62.79%, hub 64.09%; channels 10.78 to 10.83 um; die 1.987:1
   ir-sum                  pass     largest 1.732% VDD, 1.620% VSS (top and hub)
   ECO revision
   eco-bench               pass     lockstep with the bit clear, six ECO runs
   eco-equiv-slice         pass
   eco-unchanged           pass     top DEF equal; 391 cells under mts_top alike, slice skipped
   eco-unchanged-selftest  pass
   eco own checks          pass but idle-power (pending, 16.3% with the bit clear and set): scan shift 74 chains;
                                    slice chain 1 863; SLVT slice 3.4%; loop +33.7 ps; flat func SS +15.1,
                                    FF hold +5.1, shift SS +359.6, shift FF hold +8.5 ps; ir-sum largest 1.732%

The idle power misses its 15%: each slice's idle standard-cell power rose from 0.515 mW (record
S8) to 0.899 mW, 0.738 mW of it in the clock network, because the 56 clock gates of the FIFO body
entries hang on the free clock. It is listed in ``signoff/pending``.

Hold buffers (``make hold-buffers`` on the final layouts): slice 819 (465 on ``key_data``, 217 scan
hops, 110 into the lanes, 27 into the FIFOs), hub 7,545, top 621; 11,442 in the block with the
slice counted four times (record S8: 10,397).

``make handoff`` on the working tree of commit a5757f5 (documents changed) gathered 66 files,
with 0 of the 5 sign-off runs not PASS.
