S3 Sign-off of both revisions
=============================

The sign-off command ran whole, with ``--record``, on every configuration that ``make signoff``
lists: the slice and the hub on their final layouts of commit 5e6d866, the top on its final
layout of commit 6b19f75, the ECO slice on the ECO stage of commit 5c66232 (ECO-2), and the ECO
top on the base top's layout with the ECO slice's views and GDS. Each partition's run said PASS
before its top's ``levels`` check read it. The clean-checkout CI run of commit 9612fdf rebuilt
the final DEF of every level, the ECO slice's too, with the same md5 as the layouts signed off
here, so the runs stand for a clean build of those commits. The runs were not one ``make
signoff``: they ran side by side, two or three at a time, to save time.

.. code-block:: text

   SIGNOFF PASS mts_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mts_hub: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mts_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mts_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mts_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable in a run that writes the record. The hub's timing audit at SS, which
had not finished within 60 minutes in runs/S2-signoff.rst, took about 90 minutes of its
two-hour run and finished under patience 6. The ECO top's frozen check (passed alone with ``--only frozen``) takes the base top's
final netlist as its start, because the sign-off refuses a start that equals the final layout,
and the ECO top's DEF is a copy of the base top's.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Configuration
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Drop, VDD / VSS
     - Power (mW)
     - Mutants, all / control
   * - ``mts_slice``
     - +27.7
     - +11.7
     - 0.47% / 0.48%
     - 28.5
     - 30 of 30 / 17 of 20
   * - ``mts_hub``
     - +20.0
     - +10.6
     - 0.76% / 0.81%
     - 99.0
     - 26 of 30 / 20 of 20
   * - ``mts_top``
     - +5.8
     - +2.9
     - 1.24% / 0.88%
     - 221.2 (block)
     - 29 of 30 / 17 of 20
   * - ``mts_slice_eco``
     - +27.3
     - +11.7
     - 0.47% / 0.48%
     - 28.5
     - 30 of 30 and 16 of 20
   * - ``mts_top_eco``
     - +5.8
     - +2.9
     - 1.24% / 0.88%
     - 221.3 (block)
     - 28 of 30 / 17 of 20

The own checks ran on the same layouts, the ECO revision's in the ECO tree (``make
eco-own-checks``) with the ECO slice in the base slice's places.

.. code-block:: text

   base, layouts of 5e6d866 and 6b19f75
   scan-shift         pass  74 chains, 0 failed (clean-checkout CI run of 9612fdf, same layouts)
   chain-lengths      pass  longest 917 flops
   slvt-share         pass  slice 5.7%, hub 2.5%, top 4.7% (CI run of 9612fdf)
   idle-power         pass  13.1% (runs/L4-04-idle-power.rst on the same layouts; not run again)
   flat-timing        FAIL  func SS setup -12.2 hold +18.8 ps (pipe inputs into the hub; below);
                            func FF hold 0.0 (+0.047 worst end), shift SS setup +377.6, shift FF
                            hold +11.4 ps pass
   loop-slack         pass  +49.5 ps
   ir-sum             pass  largest 1.992% VDD (top and hub), 1.694% VSS
   floorplan-figures  FAIL  slice starts at 63.06% against 62% +- 1 (signoff/pending); hub 64.17%,
                            channels 10.78 to 10.83 um and the die ratio 1.987 pass
   ECO revision, ECO-2 in the ECO tree
   eco-bench          pass  lockstep over the 12 base runs with the bit clear; six ECO runs
   eco-equiv-slice    pass  patched RTL to ECO synthesis, then to the final netlist, paired
   eco-unchanged      pass  top DEF equal; 384 cells of the top and hub alike (failure test passes)
   scan-shift         pass  74 chains, 0 failed; chains 41, 48, 55 and 62 shift 786 flops
   chain-lengths      pass  longest 917 flops
   slvt-share         pass  slice 6.0%
   idle-power         pass  13.1% with the bit clear, 13.0% with it set; both runs pass on the
                            final netlists
   loop-slack         pass  +45.8 ps
   flat-timing        FAIL  func SS setup -12.2 hold +18.8 ps, the base's path; func FF hold 0.0,
                            shift SS setup +377.6, shift FF hold +11.4 ps pass
   ir-sum             pass  largest 1.992% VDD, 1.694% VSS

Flat timing fails in the func mode at SS, by 12.2 ps of setup in both revisions:

.. code-block:: text

   FAIL flat timing func SS: setup -0.0122 ns, hold 0.0188 ns
   reference for clk: u_spine_slice0.g_pipe[0].result[58]$_DFF_P_/CLK, as in
     build/signoff/mts_top/timing/func/SS/effective.sdc
   Startpoint: p0_hdr_ready (input port clocked by clk)
   Endpoint: u_hub/g_pipe[0].u_egress.out_header[58]$_DFFE_PP_

The path runs from the top's port through two buffers of the top and the hub's logic. The hub is
clocked about 9 ps before the top's mean arrival (496.8 ps at SS), and its own pipe-input budget
(320 ps) does not count that, so the hub's and the top's own runs pass while the flat path does
not. The flat check first read the top's constraints on the whole flat design, whose helper took
the budget reference over every register, the partitions' too. On the same hub and top netlists
and parasitics (the top's SPEF of the two runs differs only in its date line) that choice moved:

.. code-block:: text

   base run  reference u_hub/g_pipe[0].u_egress.skid_header[13]        473.9 ps   slack +10.8 ps
   ECO run   reference u_slice0/g_fifo[3].u_fifo.g_body[4].entry[25]   494.6 ps   slack  -9.9 ps

The check now takes the reference that the top's own sign-off run wrote into its effective SDC
for the mode and corner, as the constraints page states the budget. Neither the hub's budget nor
the layout was changed in this round.

The floorplan figures fail on the slice's starting utilization, 63.06% against 62% with 1 point
allowed; the row stands in signoff/pending with its cause.

Mutants that survive: the top's 27, 90, 95 and 100 and the hub's 10, 14, 25 and 28, as in
runs/L4-06-mutants.rst (the top's mutant 5, which a bench change of that record kills, is now
caught); the slice's 95, 103 and 105 and the ECO slice's 96, 104 and 106, the same three sites.
The ECO slice's control mutant 93 also survives: ``u_control.u_config.capture`` inverted as the
condition of ``drop_numbering <= ctrl[0]``, so the new bit follows ``CTRL`` in every cycle but
the capture. The sign-off's bench for the ECO configurations runs the twelve base runs, in which
the bit stays clear, and on the sign-off's mutant build ``test=eco_toggle`` and
``test=eco_one_session`` pass with the mutant too, because the bench accepts either value of the
bit for keys taken between the ring write and the core's capture. A run that pins the switch to
the capture is still needed, and the six ECO runs are not yet in the ECO configurations' bench.
The ECO top's draw has one more survivor than the base top's, mutant 29
(``u_slice3.u_group.g_terms[0].keys[0]`` inverted in ``keys + 3'd1``, in the logic of the new
sequence term), which only a run with the bit set can reach; it was not tried on the ECO runs.

Not run: ``signoff run --release`` on any configuration, and ``make signoff`` as one command from
a clean checkout.
