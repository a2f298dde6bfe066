# Doonside-MTS mirror sequence and timestamp stamper

`mts_top` takes mirror-copy descriptors from the four packet pipes of a monitoring switch, numbers
each copy within its session (4,096 sessions) and returns it with a 32-byte stamp header that
carries a PTP timestamp, the sequence number and the count of drop markers since the previous
copy. It is implemented in ASAP7 at 1.35 GHz as three levels: the hub (`mts_hub`, one
partition along the south edge), the slice (`mts_slice`, one abstract placed four times) and the
top, with 40 SRAM macros.

![mts_top after routing](runs/mts_top_final.png)

**Status: not signed off.** Every level is synthesized, placed, routed and streamed to GDS at
full size. In this round (commits 6953b82 to 6b19f75) the top's static drop, the flat hold, the
idle power, the partitions' drop shares and the final netlists' equivalence were closed at their
causes. The whole sign-off ran on the slice and the hub. Every check of the slice passes but
`record`, whose figures (power, cells, wire length) moved with this round's changes and are to be
recorded after one clean `make signoff` that passes. The hub fails `record` in the same way, and
its timing audit (`clocks`, `sdc`, `constrained`, `exceptions`) did not finish within its time-out
while other runs shared the machine; its other 24 checks pass. The top's whole sign-off was not
run in this round; its timing, clock, electrical, power and drop checks pass on its final layout.
The RTL is frozen. The functional ECO has its rule, review, RTL, bench runs and layout stage.
The clean-checkout CI run of commit 09ae8fd passed all 37 steps. What is still open is listed at
the end and in `signoff/pending`.

## Targets and results

The last column names the run of each figure. "Whole sign-off" is the sign-off command's whole
run on the final layouts of commit 5e6d866 (slice and hub); "top checks" is its lock, power,
drop, slack, clock, electrical and corner checks on the top's final layout of commit 6b19f75.
The top's drop was read again with each partition at the power of its whole run (hub 99.0 mW,
slice 28.5 mW), given as the macros' power in a configuration of the run's own.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 22 ps | setup slack >= 0 | slice +27.7, hub +20.0, top +5.8 ps | whole sign-off `slack`; top checks |
| Hold at FF, 8 ps | hold slack >= 0 | slice +11.7, hub +10.6, top +2.9 ps | as above |
| Flat timing across the hierarchy | >= 0 in both modes at SS and FF | func SS setup +10.8, hold +15.5; func FF hold 0.0 (+0.047 worst end); shift passes | `make flat-timing`, runs/L4-03-flat-timing.rst |
| Assign loop in one cycle, no exception | setup slack >= 0 | +49.5 ps | `make loop-slack` on the slice's whole sign-off |
| Throughput, random sessions | >= 3.9 copies per cycle | 4.0 | bench `test=workload` |
| Throughput, no bank conflict | >= 3.99 copies per cycle | 4.0 | bench `test=peak` |
| Latency, descriptor to header | <= 24 cycles | 17 | bench `test=peak` |
| SLVT share per level | <= 32% | slice 5.7%, hub 2.5%, top 7.0% | `make slvt-share` in the clean-checkout CI run of 09ae8fd |
| Idle standard-cell power, TT | <= 15% of workload | 13.1% | `make idle-power`, runs/L4-04-idle-power.rst |
| Scan chains | <= 1,000 flops (950 planned), one domain each | longest 917; all 74 chains shift | `make chain-lengths`, `make scan-shift` in the clean-checkout CI run of 09ae8fd |
| Starting utilization | slice 62%, hub 64% | slice 62.1%, hub 64.0% | doc/floorplan.rst |
| Plain channels between slices | <= 12 um | 10.78 to 10.83 um | doc/floorplan.rst |
| Die | about 2:1 | 416.232 x 209.52 um (1.99:1) | sign-off `goals`, runs/L4-01-outline-goals.rst |
| Static IR drop per rail | <= 3% summed over the levels (2% top, 1% a partition) | top 1.24% / 0.88%, hub 0.76% / 0.81%, slice 0.47% / 0.48% (VDD / VSS); summed along each path at most 2.00% | top's `power` and `ir` with the partitions' whole-run powers; whole sign-off `ir`; `make ir-sum`; runs/L4-02-static-drop.rst |
| Mutants caught | 26 of 30, 14 of 20 | slice 30 of 30 and 17 of 20, hub 26 of 30 and 20 of 20, top 29 of 30 and 17 of 20 | runs/L4-06-mutants.rst |
| Coverage | 90% of lines and branches | slice 99.1% and 97.8%, hub 99.4% and 99.3% of lines and branches | whole sign-off `coverage` |
| Equivalence, final netlist to RTL | proved | proved at every level, the hub's in two steps | `make equiv-final-LEVEL`, runs/L4-05-final-equivalence.rst |
| DRC, LVS | no class of error beyond a stock block's | clean on the slice and the hub; the top's not run in this round | whole sign-off `drc`, `lvs` |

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
chain and SLVT checks, each own check with its failure test. It ends with a count of passed and
failed steps.

`make signoff` builds every level to GDS, runs the whole sign-off of each level and then all the
project's own checks (scan shift, chains, SLVT share, idle power, flat timing, loop slack, IR sum,
floorplan figures). `make model` runs the protocol models (Debian's rumur). `make place-LEVEL`,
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
runs (`make eco-bench-sim` in the tree). With the bit clear the patched RTL matches the first RTL
release over every bench run; the six ECO runs pass on the patched RTL and fail on the base's.

`make eco-slice` runs the ECO on the slice's routed base (`flow/stages/eco.tcl`). On the base of
commit 5e6d866 it found 10 changed registers and the new flop, and:

| Figure | Result |
|---|---|
| Cells added, removed, moved, resized | 106, 15, 4, 18 (110 added or moved, limit 250) |
| New flop | `u_control.drop_numbering`, a scan flop on the clock leaf of `u_control.event_select[0]`, chain 1 from 785 to 786 flops |
| Loop slack at SS, sign-off parasitics | +49.5 ps before, +44.7 ps after |
| Setup / hold, func mode | SS +27.2 ps, FF hold +11.7 ps |

`signoff/mts_slice_eco.toml` holds the frozen table against the base's final DEF and the goal on
cells added and moved; its lock, frozen, placement, routing, slack and goal checks pass on that
run. Not yet done: the ECO slice's whole sign-off and its equivalence with the patched RTL (two
runs ended undecided), the ECO top's configuration and run, the own checks on the ECO revision,
and the hand-off views.

## Open items

Each stands in `signoff/pending` with its figure.

- The top's whole sign-off has not run on this round's layouts. The slice's and the hub's whole
  runs fail `record`, since their figures moved (slice power 28.5 mW against 79.8 mW recorded,
  after the SRAM clocks were gated; the hub's setup slack +20.0 ps against +46.6 ps), and the
  hub's timing audit did not finish within its time-out on a shared machine.
- Flat hold at FF passes with nothing to spare (+0.047 ps, into the top's K registers from the
  hub's key outputs).
- The hub's hold buffers rose from 8,243 to 10,695: the result inputs now carry the flat hold
  budget, while the SRAM inputs' class fell from 2,566 to 33 (runs/L4-07-hold-buffers.rst). The
  hub's scan hops (about 2,000) and pipe inputs (2,137) were not analysed in this round.
- The plan's cell estimates are off, as the sizes above state.
- The functional ECO's remaining steps, above.
