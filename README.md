# Doonside-MTS mirror sequence and timestamp stamper

`mts_top` takes mirror-copy descriptors from the four packet pipes of a monitoring switch, numbers
each copy within its session (4,096 sessions) and returns it with a 32-byte stamp header that
carries a PTP timestamp, the sequence number and the count of drop markers since the previous
copy. It is implemented in ASAP7 at 1.35 GHz as three levels: the hub (`mts_hub`, one
partition along the south edge), the slice (`mts_slice`, one abstract placed four times) and the
top, with 40 SRAM macros. It comes in two revisions: the base, and the ECO revision, in which a
bit of each slice's `CTRL` register makes drop markers take sequence numbers.

![mts_top after routing](runs/mts_top_final.png)

**Status: release 1.0.3.** The slice's key FIFOs keep each entry's entry cycle again, as in
release 1.0.1, so that no second key holds back a head that entered before it, and each body
entry is written on a clock gate of its own, which keeps the slice's start of placement at
62.79% in the outline fixed at RTL freeze (commit ebf047d, runs/L9-01-fifo-entry-gates.rst). The
top's clock is trimmed at the partitions' pins to the top's own registers
(runs/L9-02-partition-clock-trim.rst). The slice, the top and the ECO revision were laid out
again from the committed files, and each of the five configurations gives SIGNOFF PASS in a whole
run of the sign-off command with `--release` (record S9, runs/S9-release.rst). Every figure below
comes from the runs of record S9, unless its row names another run. The own checks of `make
signoff` pass on the same runs, the clock spread among them, but for the idle power, which misses
its 15% and is listed in `signoff/pending`, so the design is not signed off against that check.
What stays open is listed at the end.

## Releases

| Release | Commit | Sign-off records | Rebuild |
|---|---|---|---|
| 1.0 | e0fbce5 | S5 (runs/S5-release.rst), S6 (runs/S6-make-signoff.rst) | `git checkout b2234cd && make -j2 signoff SIGNOFF_FLAGS=--release` |
| 1.0.1 | 52e0a51 | S7 (runs/S7-release.rst) | `git checkout 52e0a51 && make -j2 signoff SIGNOFF_FLAGS=--release` |
| 1.0.2 | b4dc819 | S8 (runs/S8-release.rst) | `git checkout b4dc819 && make -j2 signoff SIGNOFF_FLAGS=--release` |
| 1.0.3 | dd875f8 | S9 (runs/S9-release.rst) | `git checkout dd875f8 && make -j2 signoff SIGNOFF_FLAGS=--release` |

Commit b2234cd holds the layout inputs of release 1.0 unchanged and the Makefile with which
`make signoff` runs as one command. At e0fbce5 itself, make the layouts and the runs first and the
own checks after them (`make -j2 signoff-levels SIGNOFF_FLAGS=--release && make own-checks`),
since its own checks do not wait for the runs. Release 1.0.1 has the layout inputs of commit
e789124; the commits after it up to the release change documents, records and the clock spread's
failure test. Release 1.0.2 has the RTL of commit 52593eb, the ECO stage of commit ec21ec5 and the
bench of commit baf7b41. Release 1.0.3 has the RTL of commit ebf047d, the bench of commit
a4be08c, the ECO stage of commit a5757f5 and the top's clock trim of commit e587235; the hub's
layout is that of commit e789124 in every release since 1.0.1.

## Targets and results

Runs of record S9: the sign-off command's whole runs with `--release` on each configuration, and
the own checks of `make signoff` on the same layouts (in the ECO tree for the ECO revision).

| Target | Limit | Base | ECO revision | Run |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 22 ps | setup slack >= 0 | slice +24.1, hub +29.5, top +21.6 ps | slice +15.1, top +21.6 ps | sign-off `slack` |
| Hold at FF, 8 ps | hold slack >= 0 | slice +11.6, hub +5.1, top +5.1 ps | slice +11.6, top +5.1 ps | sign-off `slack` |
| Flat timing across the hierarchy | >= 0 in both modes at SS and FF | func SS setup +21.1, hold +23.2; func FF hold +5.1 ps; shift SS setup +359.6, shift FF hold +8.5 ps | func SS setup +15.1, hold +23.2; func FF hold +5.1 ps; shift SS setup +359.6, shift FF hold +8.5 ps | `make flat-timing` on the runs |
| Clock spread, each partition's registers to the top's own | within 5 ps at SS and FF | SS hub -2.95, slices -2.26, +0.34, +0.37, -3.67 ps; FF hub +1.81, slices -0.30, -1.17, -4.50, -4.91 ps | not run by the ECO revision's own checks | `make clock-spread` on the runs |
| Assign loop in one cycle, no exception | setup slack >= 0 | +33.7 ps | +33.7 ps | `make loop-slack` on the slice's run |
| Throughput, random sessions | >= 3.9 copies per cycle | 4.0 | 4.0 | sign-off `bench`, `test=workload` |
| Throughput, no bank conflict | >= 3.99 copies per cycle | 4.0 | 4.0 | sign-off `bench`, `test=peak` |
| Latency, descriptor to header | <= 24 cycles | 17 | 17 | sign-off `bench`, `test=peak` |
| Throughput and latency after one bank conflict | as the two rows above | 4.0 copies per cycle, 18 cycles | 4.0, 18 cycles | sign-off `bench`, `test=peak`, its last phase |
| Pipes 1 to 3 pausing 3 cycles in 20 after three bank conflicts | every offer taken, <= 24 cycles | 3.55 copies per cycle, every offer taken, 21 cycles | 3.55, every offer taken, 21 cycles | sign-off `bench`, `test=peak`, the phase before the last |
| SLVT share per level | <= 32% | slice 3.3%, hub 2.3%, top 6.4% | slice 3.4%, hub and top as the base | `make slvt-share` |
| Idle standard-cell power, TT | <= 15% of workload | 16.3%, missed (slice 13.3%, hub 16.0%, top's own cells 27.2%) | 16.3% with the new bit clear, 16.3% with it set, missed | `make idle-power` on the final netlists |
| Scan chains | <= 1,000 flops (950 planned), one domain each | longest 917 (hub), slice 862; all 74 chains shift | slice chain 1 has 863; all 74 chains shift | `make chain-lengths`, `make scan-shift` |
| Starting utilization | slice 62%, hub 64% (one point either side) | slice 62.79%, hub 64.09% | the base's placement | `make floorplan-figures` |
| Plain channels between slices | <= 12 um | 10.78 to 10.83 um | the base's | `make floorplan-figures` |
| Die | about 2:1 | 416.232 x 209.52 um (1.99:1) | the base's | sign-off `goals` |
| Static IR drop per rail | <= 3% summed over the levels (2% top, 1% a partition) | top 0.99% / 0.84%, hub 0.74% / 0.78%, slice 0.43% / 0.43% (VDD / VSS); largest sum 1.73% (VDD, top and hub) | top 0.99% / 0.84%, slice 0.43% / 0.43%; largest sum 1.73% (VDD, top and hub) | sign-off `ir`; `make ir-sum` |
| Power at the workload, TT | estimate | block 214.9 mW, hub 98.5 mW, slice 27.1 mW | block 215.0 mW, slice 27.1 mW | sign-off `power` |
| Mutants caught | 85% of all, 70% of control | slice 30 of 30 and 17 of 20, hub 27 of 30 and 20 of 20, top 29 of 30 and 17 of 20 | slice 30 of 30 and 17 of 20, top 29 of 30 and 18 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | slice 99.2% and 98.0%, hub 99.4% and 99.3%, top 99.7% and 99.1% | slice 99.2% and 98.1%, top 99.7% and 99.1% | sign-off `coverage` |
| Equivalence, final netlist to RTL | proved | every level, the hub's in two steps | ECO slice in two steps (runs/L5-01-eco-equivalence.rst) | `make equiv-final-LEVEL`, `make eco-equiv-slice` |
| DRC, LVS | no class of error beyond a stock block's | clean at every level | clean on both | sign-off `drc`, `lvs` |

## Sizes

| Level | Planned cells | Synthesized cells | Flops | Corrected plan |
|---|---|---|---|---|
| `mts_hub` | 55,000 | 73,007 | 36,179 | 73,000 |
| `mts_slice`, `LANES` = 4 | 62,000 | 18,857 | 5,297 | 19,000 |
| `mts_slice`, `LANES` = 2 | | 14,465 | 4,475 | |
| `mts_top`, own cells | 25,000 | 8,148 | 3,583 | 8,000 |

The synthesized counts are those of commit ebf047d, where the slice is mapped at high effort, the
best of four draws (`make synth-slice-lanes2` for the `LANES` = 2 row). Each key FIFO entry keeps
its entry cycle and expiry flag for the merge order, and each body entry has a clock gate of its
own, 56 in the slice. The slice unit bench passes with `LANES` at 2, 3 and 4.

`LANES` is 4, the highest value, which brings the slice nearest its planned size. The plan's cell
estimates do not hold for this design: the slice is about a third of its estimate, because its
state lives in the banks and its logic is four 16-entry FIFOs, a merge and four lanes, and the
hub is a third larger, because its result queues and slot rows hold 36,000 flops. Neither level
is padded or cut to meet the estimate. Two lanes save 23% of the slice's cells, not the third
that the plan expected. The floorplan is derived from these sizes (doc/floorplan.rst).

## RTL freeze

The RTL is frozen. Later RTL changes need a reason from a report, a review or a failing test,
written in the commit, and must pass `make lockstep`, which compares every output in every cycle
of every bench run with the first RTL release, unless the change is one of behaviour that the
specification then states. The merge and status repair of commit 4ceb32d is such a change: the six runs
that it alters (`core_reset`, `order`, `peak`, `random`, `sessions`, `time`) are compared with
commit 4ceb32d, and the other six with the first release (runs/L7-01-merge-status-repair.rst).
The FIFO ages of commit 52593eb changed the order of `sessions` and were taken back by commit
ebf047d, whose order is that of commit 4ceb32d (runs/L9-01-fifo-entry-gates.rst). The outlines fixed at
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
five configurations (`mts_slice`, `mts_hub`, `mts_top`, `mts_slice_eco`, `mts_top_eco`) and then,
once every run has written its verdict, the project's own checks (scan shift, chains, SLVT share,
idle power, flat timing, clock spread, loop slack, IR sum, floorplan figures, and on the ECO
revision the ECO bench, equivalence, unchanged hub and top, and the same own checks except the
clock spread). Its exit status is 0 only if every run passed and every own check passed or is
listed in `signoff/pending`. `make -j2 signoff` runs independent configurations side by side, and
`SIGNOFF_FLAGS=--release` gives each run the release bars; `make signoff-run-NAME` makes one
configuration's run. `make hold-buffers` counts the hold buffers of each level by class
(`HOLD_STAGE`, default `6_final`, and `HOLD_LEVELS`), and `make clock-spread` times the flat
design at SS and FF and compares each partition's mean clock arrival with the top's. `make handoff` gathers the hand-off views of both revisions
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
fix and the bench run that covers it), the RTL (one flop and the S3 sequence term), six bench
runs and two drop-numbering scenarios. `make eco-bench` runs the whole bench of the patched tree in
lockstep with the references of `make lockstep` (the bit stays clear, and every output matches in
every cycle) and the six ECO runs, which pass on the patched RTL and fail on the base's. The sign-off's bench
takes twelve runs at most, so in the ECO configurations two base runs go on after their own
checks with a scenario: `test=sessions +eco=groups` (every mix of groups, one session with bank
conflicts) and `test=random +eco=switch` (the bit cleared and set on each slice with copies in
flight, and its first group after the write checked against the new value).

`make eco-slice` runs the ECO on the slice's routed base (`flow/stages/eco.tcl`, with
`scripts/eco_cones.py`). It synthesizes the patched slice, copies the fan-in cones of the changed
registers into the database, places only new and resized cells and routes incrementally.
Floorplan, macros, pins, the hub, the top and every clock tree are frozen. New loads of a base
net take the output of the repeater after it where the net feeds only a repeater, and otherwise a
new buffer among them, so that base paths keep their load; each repair round fixes slews first
and may size the drivers of the cells it frees (runs/L8-01-fifo-ages.rst). The cones reuse a base
net only where it has 280 ps of setup slack at SS and its driver is a gate of the same function as
the patched netlist's, and copy the patched logic back to such nets or to registers otherwise
(runs/L9-01-fifo-entry-gates.rst). The figures below are those of the ECO on the base of commit
ebf047d (ECO-6); ECO-5 on the base of commit 52593eb had 77 cells added, 14 removed, none moved
and 11 resized. Every ECO script and patch in the tree serves the layout of this release; none
became unneeded with it.

| Figure | Result | Run |
|---|---|---|
| Registers changed, new | 12 (bits of `u_lanes.s4_seq_term`), 1 | ECO-6 |
| Cells added, removed, moved, resized | 118, 13, 0, 0 (118 added or moved, limit 250) | ECO-6 |
| New flop | `u_control.drop_numbering`, a scan flop on the clock leaf of `u_control.event_select[0]`, slice chain 1 from 862 to 863 flops | ECO-6 |
| Loop slack at SS | +33.7 ps before, +33.7 ps after | `make loop-slack` on the runs of record S9 |
| Setup / hold of the slice | SS +24.1 / FF +11.6 ps before, +15.1 / +11.6 ps after | sign-off, record S9 |
| Equivalence with the patched RTL | proved, the patched RTL to the ECO synthesis and that to the final netlist | `make eco-equiv-slice`, runs/L5-01-eco-equivalence.rst |
| Hub and top unchanged | top DEF equal; 380 cells under `mts_top` alike in the GDS | `make eco-unchanged` |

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
commit and the sign-off run of each file (doc/integration.rst). On the runs of record S9 it
gathered 66 files, with every one of the five runs saying PASS.

## Open items

`signoff/pending` lists the idle-power check.

- Idle power: idle standard-cell power is 16.3% of the workload's against 15% (`make idle-power`,
  record S9). The 56 clock gates of the slice's FIFO body entries hang on the free clock, so
  their clock pins and the tree that feeds them toggle while the block is idle: each slice's
  idle standard-cell power rose from 0.515 mW (record S8) to 0.899 mW, 0.738 mW of it in the
  clock network. Gating them behind their FIFO's storage gate is the fix in view; it was not
  attempted in this round.

- Clock spread: the trim aims at SS only, and the corners' difference enters through the
  partitions' aims, so `u_slice3` sits 4.91 ps before the top's registers at FF, 0.09 ps inside
  the 5 ps. A top whose tree differs may land a few ps otherwise at FF
  (runs/L9-02-partition-clock-trim.rst).
- Refused offers with random pauses: a probe outside the bench ran the pauses phase of `test=peak`
  with pipes 1 to 3 offering at random in 95% and 90% of cycles. Headers came within 21 cycles,
  but pipes 2 and 3 saw `desc_ready` low in up to 114 of 4,000 cycles, because a pipe's result
  queue in slice 0 (16 entries) fills while every copy waits three cycles behind pipe 0's
  backlog. At 100% and at 60% no offer was refused. It is not repaired, and no bench run checks
  it (runs/L9-01-fifo-entry-gates.rst).
- Mutants: the top's draw leaves mutant 90, a FIFO body entry's gate enable stuck at its push
  term, which changes the numbering only when that FIFO is full, its write pointer stands at
  that entry and its pipe does not push; no bench case makes that state in that FIFO. The other
  survivors are those of runs/L4-06-mutants.rst under the new draws' numbers (slice 95, 102 and
  105, hub 14, 25 and 28, top 27, 91 and 96), each with its reason (runs/S9-release.rst).
- Hold buffers: the block carries 11,442 with the slice counted four times (slice 819, hub 7,545,
  top 621; `make hold-buffers` on the final layouts of record S9). The slice's rose from 499,
  465 of them on `key_data`, which now reaches the FIFO body's flops without an enable mux. The
  hub's two largest classes are its result inputs, which carry the flat hold budget, and scan
  hops between clock leaves on different branches of the tree (runs/L4-07-hold-buffers.rst).
- The partitions' layouts of this release were made before commit e587235, which changed the
  common clock procedures and the final stage that their stage keys read: the top, the ECO
  revision and the own checks ran with make's `-o` on their keys. `make ci` in a clean clone of
  commit abb7ff1 (42 of 42 steps passed) laid every level out again with the committed scripts
  and gave the same final DEFs of the slice, the hub, the top and the ECO slice (record S9).
- In the slice unit bench and the four-state run a crossing monitor's error fails the run
  through the simulator's exit status only, while the bench's verdict line still reads pass
  (runs/L7-01-merge-status-repair.rst).
- The interface's bound for status reads after a reset of `ring_clk` alone (twelve `ring_clk`
  edges) is derived from the RTL of the crossing and the reset synchronizer; no run measures it.
- The sign-off's DRC deck runs on a sample of each die's windows (runs/S8-release.rst).
- The plan's cell estimates are off, as the sizes above state.
