S7 Release 1.0.1
================

Release 1.0 with the merge and status repair of commit 4ceb32d (runs/L7-01-merge-status-repair.rst).
Every level of both revisions was built again from the committed files of commit e789124 into an
empty build folder: synthesis, the layouts of the slice, the hub and the top, the ECO stage on the
slice, the ECO slice's views and the ECO top's GDS (``make -j3 gds-slice gds-hub gds-top
eco-slice eco-abstract-slice eco-top``). The final DEFs came out with the flow figures of the
layouts of record L7-01: slice +26.2 / +11.2 ps, hub +24.3 / +10.7 ps, top +4.7 / +3.5 ps (flow's
extraction, setup at SS and hold at FF).

The figures of runs/signoff.csv were recorded by runs of their own with ``--record``: the
slice's with ``--only size,placement,routing,power,slack,sdc,constrained,exceptions``, the hub's
with ``--only size,placement,routing,power,slack``, the top's with ``--only
size,placement,routing,slack``, the ECO top's with ``bench`` added, and the ECO slice's count of
cells added or moved with ``--only frozen,goals`` (whose die-area goal fails in a run without the
placement check). The tops' power was recorded with ``--only power`` once the partitions' whole
runs had ended. The ECO slice's other figures stand from an earlier record run of ECO-4, and its release run
found them within 2%. The
sign-off command then ran whole with ``--release`` on every configuration, through the Makefile's
run targets (``make signoff-run-NAME SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6``), two or three side by side.
A release run compares its figures with the record in its last check, so some record runs ended
while the release run of the same configuration was still going.

.. code-block:: text

   SIGNOFF PASS mts_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mts_hub: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mts_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mts_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mts_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The hub's first release run was killed by the kernel for lack of memory while the hub's record
run and the slice's release run shared the machine (the sign-off process itself held 17 GB). It
ran again with one other run beside it and passed. The slice's record runs gave the figures
recorded before to the last digit printed, and the hub's too but for its cell area (18,180.1 to
18,180.3 um2, the two port buffers of commit e789124). The top's
record moved against release 1.0: cell area 2,122.9 to 2,194.7 um2, setup slack +4.6 to
+13.1 ps, hold slack +1.9 to +3.6 ps, and power 220.2 to 223.7 mW.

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
     - +26.5
     - +11.3
     - 0.48% / 0.48%
     - 29.3
     - 27 of 30 / 17 of 20
     - 99.2% / 98.0%
   * - ``mts_hub``
     - +29.5
     - +5.1
     - 0.74% / 0.78%
     - 98.5
     - 27 of 30 / 20 of 20
     - 99.4% / 99.3%
   * - ``mts_top``
     - +13.1
     - +3.6
     - 1.01% / 0.89%
     - 223.7 (block)
     - 28 of 30 / 17 of 20
     - 99.7% / 99.1%
   * - ``mts_slice_eco``
     - +17.5
     - +11.3
     - 0.48% / 0.52%
     - 29.3
     - 28 of 30 / 17 of 20
     - 99.2% / 98.1%
   * - ``mts_top_eco``
     - +13.1
     - +3.6
     - 1.01% / 0.89%
     - 223.7 (block)
     - 28 of 30 / 17 of 20
     - 99.7% / 99.1%

The RTL change gives new mutant draws. Four survivors lie in the new FIFO logic of the merge
repair, and the bench of this release shows none of them:

.. code-block:: text

   survivor 1 (all): rtl/slice/mts_slice_fifo.v:137: g_fifo[1].u_fifo.g_body[1].expired inverted
   survivor 15 (all): rtl/slice/mts_slice_fifo.v:52: '~head_time[5]' inverted, in the logic of
       g_fifo[3].u_fifo.head_expiring
   survivor 17 (all): rtl/slice/mts_slice_fifo.v:101: bit 3 of the value after 'end else if
       (head_from_push) begin' stuck at 0 [...] in the logic of g_fifo[1].u_fifo.head_time
   survivor 5 (all, top): rtl/slice/mts_slice_fifo.v:138: the value after 'expired <= 1'b1;'
       stuck at 1 in 'if (body_push && body_write[n]) begin', in the logic of
       u_slice1.g_fifo[0].u_fifo.g_body[4].expired

The ECO slice's draw has 1 and 15 of these, and the ECO top's has 5. The other survivors are
those of runs/L4-06-mutants.rst under the new draw's numbers (slice 95, 102, 106, hub 14, 25, 28,
top 27, 90, 95, 100).

The own checks of ``make signoff`` (``make own-checks``) then ran on the same runs, the ECO
revision's in the ECO tree with the ECO slice in the base slice's places:

.. code-block:: text

   base
   scan-shift              pass     74 chains, 0 failed, 981 cycles
   chain-lengths           pass     longest 917 flops (hub); slice 862, top 701
   slvt-share              pass     slice 3.3%, hub 2.3%, top 3.7%
   idle-power              pass     12.9%
   flat-timing             pass     func SS setup +13.4, hold +27.5; func FF setup +193.8, hold +3.6;
                                    shift SS setup +456.9, hold +27.8; shift FF setup +601.5, hold +6.9 ps
   flat-timing-selftest    pass
   clock-spread            pending  SS within 4.8 ps; FF u_hub +7.90, u_slice0 -6.03, u_slice1 -7.13 ps
   clock-spread-selftest   FAIL     u_slice2 moved by 20 ps stayed within the test's 30 ps
   loop-slack              pass     +38.0 ps (from u_lanes.s7_state_gap[9])
   ir-sum                  pass     largest sum 1.75% (VDD, top and hub); 1.67% (VSS)
   floorplan-figures       pending  slice 65.58% against 62%; hub 64.09%; channels 10.78 to 10.83 um
   ECO revision
   eco-bench               pass     lockstep of the twelve base runs, six ECO runs
   eco-equiv-slice         pass     patched RTL to ECO synthesis, then to the final netlist
   eco-unchanged           pass     top DEF equal; 381 cells under mts_top alike
   eco-unchanged-selftest  pass
   eco-own-checks          pass     scan shift 74 chains; slice chain 0 at 862; SLVT slice 3.4%;
                                    idle 12.9% with the bit clear and set; loop +38.0 ps;
                                    flat timing and ir-sum as the base's

The clock spread's failure test moved ``u_slice2`` by 20 ps against a tolerance widened to 30 ps,
which was enough while the partitions sat up to 23 ps off at SS. On these layouts they sit within
5 ps, so the moved slice stayed inside. Commit 7ae5ba1 moves it by 60 ps, and ``make
clock-spread-selftest`` then passed on the same runs:

.. code-block:: text

   clock-spread-selftest: the check failed on u_slice2 alone, clocked 60 ps late, as it must

``make equiv-final-slice equiv-final-hub equiv-final-top`` proved each final netlist equal to its
RTL (the hub in two steps). ``make handoff`` gathered 66 files of both revisions, with every one
of the five runs saying PASS. ``make hold-buffers`` counted 402 hold buffers in the slice, 7,545
in the hub and 1,392 in the top.

Not run: ``make signoff`` as one command (its run targets and own checks were run one by one on
the same build), any run with another seed, and the clean-checkout CI of the release commit before
it landed. The DRC deck runs on windows that the sign-off command draws: 36 of the slice's 100,
68 of the hub's 336 and 177 of the top's 882. The other windows were not checked.
