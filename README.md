# Doonside-MTS mirror sequence and timestamp stamper

`mts_top` takes mirror-copy descriptors from the four packet pipes of a monitoring switch, numbers
each copy within its session (4,096 sessions) and returns it with a 32-byte stamp header that
carries a PTP timestamp, the sequence number and the count of drop markers since the previous
copy. It is implemented in ASAP7 at 1.35 GHz as three levels: the hub (`mts_hub`, one
partition along the south edge), the slice (`mts_slice`, one abstract placed four times) and the
top, with 40 SRAM macros. It comes in two revisions: the base, and the ECO revision, in which a
bit of each slice's `CTRL` register makes drop markers take sequence numbers.

![mts_top after routing](runs/mts_top_final.png)

**Status: the slice and the ECO slice are signed off on new layouts and the hub on its record S3 run, while the top's and the ECO top's whole runs on the new layouts did not finish in this session; release 1.0 not yet made.** The slice is now mapped at high effort, which
starts it at 61.91% in its fixed outline (runs/L4-09-slice-start.rst), so the slice, the ECO stage
on it (ECO-3), the top and the ECO top were laid out again on commit 24fdf27. The hub's layout is
that of commit 5e6d866 byte for byte, and its whole run of record S3 stands. The sign-off command
gives SIGNOFF PASS in its whole run, with `--record`, at `mts_slice` and `mts_slice_eco` on these
layouts (runs/S4-signoff.rst). The top's whole run passed 28 of its 29 checks and failed `levels` on a fault of its configuration, since fixed (runs/S4-signoff.rst); its next whole run had passed 25 checks, timing among them, when the session's time ran out. The ECO top's whole run had passed 19 of its 30 checks (timing, frozen, LVS and routing among them) when the
session's time ran out, and is to be run again. Flat timing reads the partitions' nets stitched
into the top's and passes (runs/L4-08-flat-parasitics.rst). `signoff/pending` is empty. Release
1.0 (`signoff run --release` on each configuration after one clean-checkout `make signoff`) was
not run in this round. What is still open is listed at the end.

## Targets and results

"Whole sign-off" is the sign-off command's whole run (record S4): slice, top, ECO slice and ECO
top on the layouts of commit 24fdf27, hub on its layout of commit 5e6d866 with its run of record
S3. The top's figures are those of its run that failed only `levels`, and the ECO top's those of
the checks that its unfinished run had passed. Own checks ran on the same layouts (`make
signoff`'s list, in the ECO tree for the ECO revision).

| Target | Limit | Base | ECO revision | Run |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 22 ps | setup slack >= 0 | slice +23.3, hub +20.0, top +4.6 ps | slice +12.1, top +4.6 ps | whole sign-off `slack` |
| Hold at FF, 8 ps | hold slack >= 0 | slice +11.4, hub +10.6, top +1.9 ps | slice +11.4, top +1.9 ps | whole sign-off `slack` |
| Flat timing across the hierarchy | >= 0 in both modes at SS and FF | func SS setup +4.5, hold +23.1; func FF hold +1.2 ps (into the top's K registers); shift SS setup +420.9, shift FF hold +8.9 ps | func SS setup +4.5, hold +23.1 ps; shift SS setup +420.9, shift FF hold +8.9 ps; func FF +1.2 ps | `make flat-timing` on the whole runs |
| Assign loop in one cycle, no exception | setup slack >= 0 | +34.4 ps | +32.7 ps | `make loop-slack` on the slice's whole run |
| Throughput, random sessions | >= 3.9 copies per cycle | 4.0 | 4.0 | whole sign-off `bench`, `test=workload` |
| Throughput, no bank conflict | >= 3.99 copies per cycle | 4.0 | 4.0 | whole sign-off `bench`, `test=peak` |
| Latency, descriptor to header | <= 24 cycles | 17 | 17 | whole sign-off `bench`, `test=peak` |
| SLVT share per level | <= 32% | slice 3.2%, hub 2.5%, top 3.6% | slice 3.8%, hub and top as the base | `make slvt-share` |
| Idle standard-cell power, TT | <= 15% of workload | 12.8% | 12.8% with the new bit clear, 12.8% with it set | `make idle-power` on the final netlists |
| Scan chains | <= 1,000 flops (950 planned), one domain each | longest 917; all 74 chains shift | slice chain 0 has 786; all 74 chains shift | `make chain-lengths`, `make scan-shift` |
| Starting utilization | slice 62%, hub 64% | slice 61.91%, hub 64.17% | the base's placement | `make floorplan-figures` |
| Plain channels between slices | <= 12 um | 10.78 to 10.83 um | the base's | `make floorplan-figures` |
| Die | about 2:1 | 416.232 x 209.52 um (1.99:1) | the base's | sign-off `goals` |
| Static IR drop per rail | <= 3% summed over the levels (2% top, 1% a partition) | top 1.00% / 0.92% (from the run's drop logs), hub 0.76% / 0.81%, slice 0.54% / 0.48% (VDD / VSS); `make ir-sum` not run in this round | top not finished, slice 0.54% / 0.48% | whole sign-off `ir`; `make ir-sum` |
| Power at the workload, TT | estimate | block not read in this round (the top's run of record S4 had not written its report), hub 99.0 mW, slice 28.4 mW | block not read, slice 28.4 mW | whole sign-off `power` |
| Mutants caught | 85% of all, 70% of control | slice 30 of 30 and 17 of 20, hub 26 of 30 and 20 of 20, top 29 of 30 and 17 of 20 | slice 30 of 30 and 16 of 20, top not finished | whole sign-off `mutants` |
| Coverage | 90% of lines and branches | slice 99.1% and 97.8%, hub 99.4% and 99.3%, top 99.7% and 99.1% | slice 99.2% and 97.9%, top not finished | whole sign-off `coverage` |
| Equivalence, final netlist to RTL | proved | every level, the hub's in two steps | ECO slice in two steps (runs/L5-01-eco-equivalence.rst) | `make equiv-final-LEVEL`, `make eco-equiv-slice` |
| DRC, LVS | no class of error beyond a stock block's | clean at every level | clean on both | whole sign-off `drc`, `lvs` |

## Sizes

| Level | Planned cells | Synthesized cells | Flops | Corrected plan |
|---|---|---|---|---|
| `mts_hub` | 55,000 | 73,584 | 36,172 | 73,000 |
| `mts_slice`, `LANES` = 4 | 62,000 | 19,658 | 4,836 | 20,000 |
| `mts_slice`, `LANES` = 2 | | 16,227 | 3,952 | |
| `mts_top`, own cells | 25,000 | 8,118 | 3,583 | 8,000 |

The synthesized counts of the hub are those of commit 5e6d866, and those of the slice and the
top of commit 24fdf27, where the slice is mapped at high effort (the `LANES` = 2 row is from the
first RTL freeze at the default effort and was not run again).

`LANES` is 4, the highest value, which brings the slice nearest its planned size. The plan's cell
estimates do not hold for this design: the slice is about a third of its estimate, because its
state lives in the banks and its logic is four 16-entry FIFOs, a merge and four lanes, and the
hub is a third larger, because its result queues and slot rows hold 36,000 flops. Neither level
is padded or cut to meet the estimate. Two lanes save 19% of the slice's cells, not the third
that the plan expected. The floorplan is derived from these sizes (doc/floorplan.rst).

## RTL freeze

The RTL is frozen at the revision of this landing. Later RTL changes need a reason from a report,
a review or a failing test, written in the commit, and must pass `make lockstep`, which compares
every output with the first RTL release in every cycle of every bench run. The outlines fixed at
the freeze are:

| Level | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| `mts_slice` | 94.77 | 94.77 | 8,981 |
| `mts_hub` | 413.64 | 71.28 | 29,484 |
| `mts_top` | 416.232 | 209.52 | 87,209 |

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks; the unit benches,
the four-state check and the lockstep comparison; synthesis and equivalence of every level; the
layout of every level through routing and the final stage, with the layout check and the early
sign-off checks on the placed layouts and the sign-off's placement, macro, grid, routing and slack
checks on the final ones; equivalence of every final netlist with its RTL; and the scan shift,
chain and SLVT checks, each own check with its failure test; and the ECO bench, the ECO stage on the
slice, its equivalence with the patched RTL and the GDS comparison's failure test. It ends with a
count of passed and failed steps.

`make signoff` builds every level of both revisions to GDS, runs the whole sign-off of each of the
five configurations (`mts_slice`, `mts_hub`, `mts_top`, `mts_slice_eco`, `mts_top_eco`) and then
the project's own checks (scan shift, chains, SLVT share, idle power, flat timing, loop slack, IR
sum, floorplan figures, and on the ECO revision the ECO bench, equivalence, unchanged hub and top,
and the same own checks). `make handoff` gathers the hand-off views of both revisions
(doc/integration.rst). `make model` runs the protocol models (Debian's rumur). `make place-LEVEL`,
`route-LEVEL`, `final-LEVEL` and `gds-LEVEL` build a level's layout up to that stage, with LEVEL
one of `slice`, `hub` or `top`. Results go to `build/`.

The project needs the sign-off command `signoff`, which is the project's sign-off; only
SIGNOFF PASS is signed off. The tools for synthesis, layout, simulation and equivalence, their
versions and the steps they run are listed in [tools/README.rst](tools/README.rst). OpenROAD,
Yosys, Verilator and KLayout are used as installed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module a file: `common/` (wrappers), `hub/`, `slice/`, `top/`, `macros/` (SRAM models with the Liberty's pins) |
| `tb/` | block bench and reference model, unit benches, four-state check |
| `protocol/` | Murphi models of the spine messages and the assign pipeline |
| `constraints/` | SDC of each level, both modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and final-stage scripts of each level |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, constraints, floorplan, integration notes, design review |
| `runs/` | table of runs, records of the runs that decided something, layout pictures |
| `scripts/` | the project's own checks |
| `tools/` | make includes and scripts of the implementation tools |

## Functional ECO

With `CTRL` bit 0 (`DROP_NUMBERING`) set, a drop marker also takes a sequence number. The base
ships without it. Everything that changes the base is a patch in `eco/`, which `make eco-tree`
applies to a copy of the checkout in `build/eco/tree`: the rule in the specification and the
interface, the reference model, the design review of the change (seven findings, each with its
fix and the bench run that covers it), the RTL (one flop and the S3 sequence term) and six bench
runs. `make eco-bench` runs the whole bench of the patched tree in lockstep with the first RTL
release (the bit stays clear, and every output matches in every cycle) and the six ECO runs,
which pass on the patched RTL and fail on the base's.

`make eco-slice` runs the ECO on the slice's routed base (`flow/stages/eco.tcl`, with
`scripts/eco_cones.py`). It synthesizes the patched slice, copies the fan-in cones of the changed
registers into the database, places only new and resized cells and routes incrementally.
Floorplan, macros, pins, the hub, the top and every clock tree are frozen. The figures below are
those of the ECO on the base of commit 24fdf27 (ECO-3); ECO-2 on the earlier base of commit
5e6d866 had 114 cells added, 4 moved and 17 resized.

| Figure | Result | Run |
|---|---|---|
| Registers changed, new | 12 (bits of `u_lanes.s4_seq_term`), 1 | ECO-3 |
| Cells added, removed, moved, resized | 146, 24, 24, 36 (170 added or moved, limit 250) | ECO-3 |
| New flop | `u_control.drop_numbering`, a scan flop on the clock leaf of `u_control.event_select[0]`, slice chain 0 from 785 to 786 flops | ECO-3 |
| Loop slack at SS | +34.4 ps before, +32.7 ps after | `make loop-slack` on the whole runs |
| Setup / hold of the slice | SS +23.3 / FF +11.4 ps before, +12.1 / +11.4 ps after | whole sign-off |
| Equivalence with the patched RTL | proved in two steps | `make eco-equiv-slice`, runs/L5-01-eco-equivalence.rst |
| Hub and top unchanged | the top's DEF equals the base's; the top's and the hub's cells drawn alike in both GDS files | `make eco-unchanged` |

The first ECO layout (ECO-1, 106 cells added) kept the base logic of two changed register bits and
joined the cones of two more to base nets that matched only on random signatures, by which its
cone script judged change. The register-by-register proof found all four, and the script now
counts every register that depends on the new flop as changed and reuses no net that depends on
it (runs/L5-01-eco-equivalence.rst).

`signoff/mts_slice_eco.toml` and `signoff/mts_top_eco.toml` sign off the ECO revision, each with
a `[frozen]` table against the base (the slice against its final DEF, the top against its final
netlist, since the ECO top's DEF is the base top's). The ECO top uses the ECO slice's views and
GDS and the base hub's; the hub's base sign-off stands for both revisions. `make handoff`
gathers GDS, LEF, Liberty at SS, TT and FF, final netlist, SPEF at each corner and the SDC of each
mode for every level of both revisions into `build/handoff`, with a manifest that names the
commit and the sign-off run of each file (doc/integration.rst). On the runs of record S3 it
gathered 66 files, with every one of the five runs saying PASS; it was not run on the runs of
record S4.

## Open items

`signoff/pending` is empty.

- The top's and the ECO top's whole runs on the layouts of commit 24fdf27 did not finish in this
  session, so neither top is signed off on these layouts. The top's figures in the tables above
  come from its run that failed only `levels` (runs/S4-signoff.rst), the ECO top's from the
  checks that its run had finished (19 of 30, timing, frozen, LVS and routing among them). `make
  ir-sum` and `make handoff` wait for them. They are the first runs to make in the next session.
- Release 1.0 was not made. It needs one clean-checkout `make signoff` of both revisions and
  `signoff run --release` on each configuration; the whole runs take one to two hours each, two
  or three side by side.
- The ECO slice's control mutant 93 survives: the capture of the new bit inverted, so that the
  bit follows `CTRL` before the core's capture. The ECO configurations' bench runs the twelve base
  runs, in which the bit stays clear, and the ECO runs tried on it by hand accept either value of
  the bit between the ring write and the core's capture (runs/S3-signoff.rst). A run that pins
  the switch to the capture is still to be written, and the six ECO runs are not yet in the ECO
  configurations' bench. The ECO top's mutant 29, in the new sequence term, survives for the same
  reason.
- The top's clock balance is coarser on the new slice: the delay chains are whole buffers of
  about 65 ps at the final stage, so the slices' registers sit between 25 ps before and 11 ps
  after the top's mean (runs/S4-signoff.rst). Timing passes with it, flat too.
- Hold buffers: the hub carries 10,695. Its pipe inputs' padding looks oversized in the
  sign-off's own timing (runs/L4-07-hold-buffers.rst), and its scan hops (about 2,000) were not
  analysed. Neither was changed, since a hub change needs the hub's and both tops' whole runs
  again.
- Four mutants of the top's draw survive (one of 30, three of 20) and four of the hub's, each
  with the reason in runs/L4-06-mutants.rst.
- The plan's cell estimates are off, as the sizes above state.
