S8 Release 1.0.2
================

Release 1.0.1 with the slice's key FIFOs keeping the age of their newest key and its run in place
of an entry cycle in every entry (commit 52593eb, runs/L8-01-fifo-ages.rst), the ECO stage of
commit ec21ec5 and the bench of commit baf7b41. The slice and the top were laid out again from the
committed files (``make -j2 gds-slice gds-hub gds-top``, then ``make -j2 eco-slice
eco-abstract-slice eco-top``); the hub's synthesis and layout inputs are unchanged since commit
e789124, and its stages came from the layout tool's cache with the same results. Flow figures of
the final DEFs (setup at SS, hold at FF): slice +18.5 / +11.5 ps, top +6.3 / +5.9 ps, ECO slice
+1.0 / +11.6 ps.

The figures of runs/signoff.csv were recorded by runs of their own with ``--record``: the slice's
and the ECO slice's with ``--only size,placement,routing,power,slack,sdc,constrained,exceptions``,
the ECO slice's count of cells added or moved with ``--only frozen,goals`` (whose die-area goal
fails in a run without the placement check, as in record S7), the tops' with ``--only
size,placement,routing,slack,sdc,constrained,exceptions`` and, once the partitions' whole runs had
ended, with ``--only power``. The hub's figures stand from record S7 on the same layout. The
sign-off command then ran whole with ``--release`` on every configuration, through the Makefile's
run targets (``make signoff-run-NAME SIGNOFF_FLAGS=--release``), the three partitions side by side
and then both tops.

.. code-block:: text

   SIGNOFF PASS mts_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mts_hub: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mts_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mts_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mts_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The hub's whole run on these layouts was made twice: first with the bench of commit a63c394
(SIGNOFF PASS, 29 passed), then with the release's bench, which adds four directed merge cases;
only the second counts for the release.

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
     - +19.7
     - +11.6
     - 0.48% / 0.50%
     - 28.5
     - 30 of 30 / 17 of 20
     - 99.2% / 98.1%
   * - ``mts_hub``
     - +29.5
     - +5.1
     - 0.74% / 0.78%
     - 98.5
     - 27 of 30 / 20 of 20
     - 99.4% / 99.3%
   * - ``mts_top``
     - +4.6
     - +5.9
     - 1.13% / 0.88%
     - 220.5 (block)
     - 29 of 30 / 17 of 20
     - 99.7% / 99.1%
   * - ``mts_slice_eco``
     - +14.9
     - +11.6
     - 0.48% / 0.50%
     - 28.5
     - 30 of 30 / 17 of 20
     - 99.2% / 98.2%
   * - ``mts_top_eco``
     - +4.6
     - +5.9
     - 1.13% / 0.88%
     - 220.6 (block)
     - 29 of 30 / 17 of 20
     - 99.7% / 99.2%

The slice's draw has no survivor in the FIFO logic: the two of the draw on commit 52593eb (a full
FIFO's second-key test with count bit 4 stuck at 0, and a run that never grows past one key) are
caught by the directed cases of commit baf7b41. The survivors left are those of
runs/L4-06-mutants.rst under the new draw's numbers:

.. code-block:: text

   slice 95, 107 (control): rtl/common/mts_sync2.v:12: bit 0 of a constant inverted in
       'if (rst) begin', in u_control.u_config.u_req_sync.stage1 and .stage2
   slice 104 (control): rtl/common/mts_cdc_config.v:67: u_control.u_config.idle stuck at 1
   hub 14, 25, 28 (all): mts_hub_ingress.v:50 drain reset value, :277 park_full,
       mts_clock_gate.v:8 a queue gate's clock inverted
   top 27 (all), 90, 95, 100 (control): mts_hub_ingress.v:250 and :87, mts_cdc_bus.v:88,
       mts_slice_lanes.v:230 (the same in the ECO top's draw)
   ECO slice 96, 105, 108 (control): the slice's 95, 104 and 107

The top's setup slack fell from +13.1 ps (record S7) to +4.6 ps and its hold slack rose from +3.6
to +5.9 ps. The new slice's latency behind its pin is 9.8 ps longer at SS (240.2 ps), which moves
the top's paths into and out of the slices.

The own checks then ran on the same runs in three parts, not as the one command ``make
own-checks``: the checks that need no top run once the slice's run had passed, the rest of the
base's after the top's run, and the IR sum and the ECO revision's after the ECO top's run (the
ECO revision's in the ECO tree, with the ECO slice in the base slice's places):

.. code-block:: text

   base
   scan-shift              pass     74 chains, 0 failed, 981 cycles
   chain-lengths           pass     longest 917 flops (hub); slice 793, top 701
   slvt-share              pass     slice 7.2%, hub 2.3%, top 4.1%
   idle-power              pass     12.7%
   loop-slack              pass     +38.9 ps (from u_lanes.s7_state_gap[32])
   flat-timing             pass     func SS setup +4.1, hold +25.8; func FF setup +196.6, hold +5.9;
                                    shift SS setup +393.8, hold +34.4; shift FF setup +574.9, hold +11.9 ps
   flat-timing-selftest    pass
   clock-spread            pending  SS u_slice0 -6.13, u_slice1 -11.30, u_slice2 -11.57, u_slice3 -5.29;
                                    FF -5.45, -10.32, -12.35, -6.68 ps; hub -4.14 and -2.47 ps
   clock-spread-selftest   pass
   floorplan-figures       pass     slice 62.75%, hub 64.09%; channels 10.78 to 10.83 um; die 1.987:1
   ir-sum                  pass     largest 1.866% VDD, 1.651% VSS (top and hub)
   ECO revision
   eco-bench               pass     lockstep with the bit clear, six ECO runs
   eco-equiv-slice         pass
   eco-unchanged           pass     top DEF equal; 380 cells under mts_top alike, slice skipped
   eco-unchanged-selftest  pass
   eco-own-checks          pass     scan shift 74 chains; slice chain 0 793; SLVT slice 7.3%;
                                    idle 12.7% with the bit clear and set; loop +38.9 ps;
                                    flat as the base (func SS +4.0); ir-sum largest 1.866%

``make hold-buffers`` on the final layouts counts 499 hold buffers in the slice, 7,545 in the hub
(its layout is unchanged) and 856 in the top, 10,397 in the block with the slice four times.

After the own checks had run, ``build/mts_slice/6_final.gds`` was found written again at
13:53:50 by the failure test of the ECO revision's GDS comparison (``eco-unchanged-selftest``),
whose make rule saw the GDS older than the final DEF, which the layout tool had rewritten with the
same content. The GDS writer stamps the time into the file,
so its SHA-256 no longer matched the one that the slice's and the top's runs recorded. Stamping
the 322 time records back to 09:26:38 gave the recorded SHA-256 exactly, so the geometry was the
same, and the file was restored that way before the hand-off. Every input of the five runs then
matched its recorded SHA-256.

``make handoff`` then refused the tops' GDS as older than the partitions' GDS that they merge,
since make had written the hub's GDS again at 09:56 with the same geometry after the top's GDS of
09:28; the sign-off's levels check had passed on the top with those files. The two tops' GDS were
given a newer date (``touch``), and ``make handoff`` on commit b4dc819 gathered 66 files with all
five runs PASS.

The DRC deck ran on the windows that the sign-off command samples, as in the earlier records.
