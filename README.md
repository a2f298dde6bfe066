# Doonside-MTS mirror sequence and timestamp stamper

`mts_top` takes mirror-copy descriptors from the four packet pipes of a monitoring switch, numbers
each copy within its session (4,096 sessions) and returns it with a 32-byte stamp header that
carries a PTP timestamp, the sequence number and the count of drop markers since the previous
copy. It is implemented in ASAP7 at 1.35 GHz as three levels: the hub (`mts_hub`, one
partition along the south edge), the slice (`mts_slice`, one abstract placed four times) and the
top, with 40 SRAM macros.

![mts_top after routing](runs/mts_top_final.png)

**Status: not signed off.** Every level is synthesized, placed, routed and streamed to GDS at
full size, and the sign-off command has run whole on every level: SIGNOFF PASS for `mts_slice`
and `mts_hub`; the top passes 28 checks and fails only its static-drop check (13.8% against 3%). The RTL is frozen. What is
still open is listed at the end and in `signoff/pending`.

## Targets and results

Figures come from the whole sign-off runs recorded in `runs/S1-signoff.rst` unless the last
column names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 22 ps | setup slack >= 0 | slice +27.6, hub +46.6, top +9.8 ps | sign-off `slack` |
| Hold at FF, 8 ps | hold slack >= 0 | slice +11.7, hub +10.8, top +5.4 ps | sign-off `slack` |
| Flat timing across the hierarchy | >= 0 in both modes at SS and FF | func SS setup +4.2, func FF hold **-14.7**, shift SS setup +386.9, shift FF hold +5.3 ps | `make flat-timing` on the runs of runs/S1-signoff.rst |
| Assign loop in one cycle, no exception | setup slack >= 0 | +31.3 ps | `make loop-slack` on the slice's sign-off run |
| Throughput, random sessions | >= 3.9 copies per cycle | 4.0 | bench `test=workload` |
| Throughput, no bank conflict | >= 3.99 copies per cycle | 4.0 | bench `test=peak` |
| Latency, descriptor to header | <= 24 cycles | 17 | bench `test=peak` |
| SLVT share per level | <= 32% | slice 8.6%, hub 1.4%, top 1.8% | `make slvt-share` on the layouts of runs/L2-06 |
| Idle standard-cell power, TT | <= 15% of workload | **16.9%** | `make idle-power`, runs/P1-idle-power.rst |
| Scan chains | <= 1,000 flops (950 planned), one domain each | longest 917; all 74 chains shift | `make chain-lengths`, `make scan-shift` |
| Starting utilization | slice 62%, hub 64% | slice 62.1%, hub 64.0% | doc/floorplan.rst |
| Plain channels between slices | <= 12 um | 10.78 to 10.83 um | doc/floorplan.rst |
| Die | about 2:1 | 416.232 x 209.52 um (1.99:1) | doc/floorplan.rst |
| Static IR drop per rail | <= 3% summed over the levels (2% top, 1% a partition) | slice 1.10%, hub 1.02%, top **13.8%** (VDD) | sign-off `ir` |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | sign-off `mutants` (bench run of commit bfee330) |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.6% of branches | sign-off `coverage` |
| Equivalence, final netlist to RTL | proved | slice proved; the hub's and the top's left undecided, their clock gates being copied to the leaves (the sign-off's `equiv` and `rtl` pass on both) | `make equiv-final-LEVEL` |
| DRC, LVS | no class of error beyond a stock block's | clean on the slice and the hub; clean on the top | sign-off `drc`, `lvs` |

## Sizes

| Level | Planned cells | Synthesized cells | Flops | Corrected plan |
|---|---|---|---|---|
| `mts_hub` | 55,000 | 72,936 | 36,172 | 73,000 |
| `mts_slice`, `LANES` = 4 | 62,000 | 19,989 | 4,712 | 20,000 |
| `mts_slice`, `LANES` = 2 | | 16,227 | 3,952 | |
| `mts_top`, own cells | 25,000 | 8,139 | 3,583 | 8,000 |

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

## Open items

Each stands in `signoff/pending` with its figure.

- The top's static drop is 13.8% on `VDD` and 12.5% on `VSS`, worst inside the hub, which reaches
  the top's M8 and M9 only through its M6 pins; the partitions' drops (1.10%, 1.02%) are a little
  over their 1% shares.
- Flat timing across the hierarchy misses hold at FF by 14.7 ps into the hub's result queues and
  by 1.5 ps into the top's ring node; each level alone passes.
- Idle power is 16.9% of the workload's against 15%: the SRAM clocks, the time-of-day counter and
  the top's clock delay chains run in idle.
- The hub's and the top's final netlists are left undecided by the equivalence tool; the sign-off's own
  comparisons pass on it.
- The plan's cell estimates are off, as the sizes above state, and the functional ECO is not
  started.
