# Doonside-MTS mirror sequence and timestamp stamper

`mts_top` takes mirror-copy descriptors from the four packet pipes of a monitoring switch, numbers
each copy within its session (4,096 sessions) and returns it with a 32-byte stamp header that
carries a PTP timestamp, the sequence number and the count of drop markers since the previous
copy. It is implemented in ASAP7 at 1.35 GHz as three levels: the hub (`mts_hub`, one
partition along the south edge), the slice (`mts_slice`, one abstract placed four times) and the
top, with 40 SRAM macros. It comes in two revisions: the base, and the ECO revision, in which a
bit of each slice's `CTRL` register makes drop markers take sequence numbers.

![mts_top after routing](runs/mts_top_final.png)

**Status: SIGNOFF PASS at every level of both revisions; two own checks miss; release 1.0 not
yet made.** The sign-off command gives SIGNOFF PASS in its whole run at `mts_slice`, `mts_hub`
and `mts_top` (base) and at `mts_slice_eco` and `mts_top_eco` (ECO revision), each run with
`--record` (runs/S3-signoff.rst). The layouts are the final layouts of commit 5e6d866
(partitions), 6b19f75 (top) and the ECO stage of commit 5c66232. The clean-checkout CI run of
commit 9612fdf rebuilt every one of them with the same DEF checksum and passed all 41 steps; the
CI run of commit 4889962 passed all 41 too. Two own checks miss, both in `signoff/pending`. Flat
timing: the pipe inputs' paths from the top's ports into the hub miss
setup at SS by 12.2 ps in both revisions, once the top's budgets count from the register that the
top's own sign-off takes for its mean clock arrival (earlier flat runs passed with a reference
22.9 ps earlier). Floorplan figures: the slice starts at 63.06% utilization against 62% with 1
point allowed, after the clock gates that the idle-power target needed. Release 1.0 (`signoff run
--release` on each configuration after one clean-checkout `make signoff`) was not run in this
round. What is still open is listed at the end.

## Targets and results

"Whole sign-off" is the sign-off command's whole run (record S3): base partitions on commit
5e6d866, base top on 6b19f75 with those partitions, ECO slice on the ECO stage of commit 5c66232,
ECO top on the base top's layout with the ECO slice and the base hub. Own checks ran on the same
layouts (`make signoff`'s list, in the ECO tree for the ECO revision).

| Target | Limit | Base | ECO revision | Run |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 22 ps | setup slack >= 0 | slice +27.7, hub +20.0, top +5.8 ps | slice +27.3, top +5.8 ps | whole sign-off `slack` |
| Hold at FF, 8 ps | hold slack >= 0 | slice +11.7, hub +10.6, top +2.9 ps | slice +11.7, top +2.9 ps | whole sign-off `slack` |
| Flat timing across the hierarchy | >= 0 in both modes at SS and FF | func SS setup -12.2 ps, FAIL (in `signoff/pending`), hold +18.8; func FF hold 0.0 (+0.047 ps at the worst end); shift SS setup +377.6, FF hold +11.4 ps | func SS setup -12.2 ps, FAIL, the same path; func FF hold 0.0; shift passes | `make flat-timing` on the whole runs |
| Assign loop in one cycle, no exception | setup slack >= 0 | +49.5 ps | +45.8 ps | `make loop-slack` on the slice's whole run |
| Throughput, random sessions | >= 3.9 copies per cycle | 4.0 | 4.0 | whole sign-off `bench`, `test=workload` |
| Throughput, no bank conflict | >= 3.99 copies per cycle | 4.0 | 4.0 | whole sign-off `bench`, `test=peak` |
| Latency, descriptor to header | <= 24 cycles | 17 | 17 | whole sign-off `bench`, `test=peak` |
| SLVT share per level | <= 32% | slice 5.7%, hub 2.5%, top 4.7% | slice 6.0%, hub and top as the base | `make slvt-share` |
| Idle standard-cell power, TT | <= 15% of workload | 13.1% | 13.1% with the new bit clear, 13.0% with it set | `make idle-power` on the final netlists |
| Scan chains | <= 1,000 flops (950 planned), one domain each | longest 917; all 74 chains shift | slice chain 1 has 786; all 74 chains shift | `make chain-lengths`, `make scan-shift` |
| Starting utilization | slice 62%, hub 64% | slice 63.06% (62.1% at RTL freeze; in `signoff/pending`), hub 64.17% | the base's placement | `make floorplan-figures` |
| Plain channels between slices | <= 12 um | 10.78 to 10.83 um | the base's | `make floorplan-figures` |
| Die | about 2:1 | 416.232 x 209.52 um (1.99:1) | the base's | sign-off `goals` |
| Static IR drop per rail | <= 3% summed over the levels (2% top, 1% a partition) | top 1.24% / 0.88%, hub 0.76% / 0.81%, slice 0.47% / 0.48% (VDD / VSS); largest sum 1.99% VDD (top and hub), 1.69% VSS | top 1.24% / 0.88%, slice 0.47% / 0.48%; largest sum 1.99% VDD, 1.69% VSS | whole sign-off `ir`; `make ir-sum` |
| Power at the workload, TT | estimate | block 221.2 mW, hub 99.0 mW, slice 28.5 mW | block 221.3 mW, slice 28.5 mW | whole sign-off `power` |
| Mutants caught | 85% of all, 70% of control | slice 30 of 30 and 17 of 20, hub 26 of 30 and 20 of 20, top 29 of 30 and 17 of 20 | slice 30 of 30 and 16 of 20, top 28 of 30 and 17 of 20 | whole sign-off `mutants` |
| Coverage | 90% of lines and branches | slice 99.1% and 97.8%, hub 99.4% and 99.3%, top 99.6% and 99.1% | slice 99.2% and 97.9%, top 99.7% and 99.1% | whole sign-off `coverage` |
| Equivalence, final netlist to RTL | proved | every level, the hub's in two steps | ECO slice in two steps (runs/L5-01-eco-equivalence.rst) | `make equiv-final-LEVEL`, `make eco-equiv-slice` |
| DRC, LVS | no class of error beyond a stock block's | clean at every level | clean on both | whole sign-off `drc`, `lvs` |

## Sizes

| Level | Planned cells | Synthesized cells | Flops | Corrected plan |
|---|---|---|---|---|
| `mts_hub` | 55,000 | 73,584 | 36,172 | 73,000 |
| `mts_slice`, `LANES` = 4 | 62,000 | 20,717 | 4,836 | 21,000 |
| `mts_slice`, `LANES` = 2 | | 16,227 | 3,952 | |
| `mts_top`, own cells | 25,000 | 8,137 | 3,583 | 8,000 |

The synthesized counts are those of the build of commit 5e6d866, after the clock gates of this
round (the `LANES` = 2 row is from the first RTL freeze and was not run again).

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

`make eco-slice` runs the ECO on the slice's routed base of commit 5e6d866
(`flow/stages/eco.tcl`, with `scripts/eco_cones.py`). It synthesizes the patched slice, copies the
fan-in cones of the changed registers into the database, places only new and resized cells and
routes incrementally. Floorplan, macros, pins, the hub, the top and every clock tree are frozen.

| Figure | Result | Run |
|---|---|---|
| Registers changed, new | 12 (bits of `u_lanes.s4_seq_term`), 1 | ECO-2, commit 5c66232 |
| Cells added, removed, moved, resized | 114, 24, 4, 17 (118 added or moved, limit 250) | ECO-2 |
| New flop | `u_control.drop_numbering`, a scan flop on the clock leaf of `u_control.event_select[0]`, chain 1 from 785 to 786 flops | ECO-2 |
| Loop slack at SS | +49.5 ps before, +45.8 ps after | `make loop-slack` on the whole runs |
| Setup / hold of the slice | SS +27.7 / FF +11.7 ps before, +27.3 / +11.7 ps after | whole sign-off |
| Equivalence with the patched RTL | proved in two steps | `make eco-equiv-slice`, runs/L5-01-eco-equivalence.rst |
| Hub and top unchanged | the top's DEF equals the base's; 384 cells of the top and the hub drawn alike in both GDS files | `make eco-unchanged` |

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
gathered 66 files, with every one of the five runs saying PASS.

## Open items

`signoff/pending` holds two rows, both the project's own checks.

Flat timing. The pipe inputs' paths from the top's ports through the hub to its egress registers
miss setup at SS by up to 12.2 ps in both revisions (`p0_hdr_ready` into
`u_hub/g_pipe[0].u_egress.out_header[58]`); the func mode at FF and the shift mode pass. The hub
is clocked about 9 ps before the top's mean clock arrival (the top hangs it on no delay chain), and
its pipe-input budget of 320 ps does not count that offset, so the hub's and the top's own runs
pass while the flat path does not. The flat check used to read the top's constraints on the whole
flat design, whose helper took the budget reference over every register: the base's run passed
with +10.8 ps from a register 22.9 ps before the top's mean, and the ECO run failed with -9.9 ps
from one 2.2 ps before it, on the same hub and top. The check now takes the register of the top's
own sign-off run (record S3). The fix, the offset in the hub's pipe-input budget or a later hub
clock pin, needs new layouts of the hub or the top and every whole run again; it has had no
attempt yet.

Floorplan figures. The slice starts at 63.06% utilization against 62% with 1 point allowed. It
started at 62.1% at RTL freeze, the outline is fixed by the freeze and the lock's die goal, and
the clock gates that the idle-power target needed added 421 cells. It has had no attempt of its own yet: a fix must take about 0.1 points of cell
area out of the slice inside its fixed outline (area recovery in synthesis, say), which means a
new slice layout and every sign-off run again.

- Release 1.0 was not made. It needs one clean-checkout `make signoff` of both revisions and
  `signoff run --release` on each configuration; the whole runs of this round took one to four
  hours each with two or three side by side (the hub's timing audit alone 90 minutes).
- Flat hold at FF passes with little to spare (+0.047 ps, into the top's K registers from the
  hub's key outputs).
- The ECO slice's control mutant 93 survives: the capture of the new bit inverted, so that the
  bit follows `CTRL` before the core's capture. Neither the base runs, which the ECO
  configurations' bench runs, nor the ECO runs tried on it kill it (runs/S3-signoff.rst); a run
  that pins the switch to the capture is still to be written, and the six ECO runs are not yet in
  the ECO configurations' bench. The ECO top's mutant 29, in the new sequence term, survives for
  the same reason (28 of 30 against the base top's 29 of 30).
- Hold buffers: the hub carries 10,695. Its pipe inputs' padding looks oversized in the
  sign-off's own timing (runs/L4-07-hold-buffers.rst), and its scan hops (about 2,000) were not
  analysed. Neither was changed, since a hub change needs the hub's and both tops' whole runs
  again.
- Four mutants of the top's draw survive (one of 30, three of 20) and four of the hub's, each
  with the reason in runs/L4-06-mutants.rst.
- The plan's cell estimates are off, as the sizes above state.
