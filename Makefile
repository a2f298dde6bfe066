.PHONY: all
all:

include tools/sim.mk
include tools/synth.mk
include tools/eqcheck.mk
include tools/pnr.mk
include tools/check.mk
include tools/dft.mk
include tools/power.mk
include scripts/checks.mk
include scripts/reports.mk
include scripts/clock_spread.mk
include $(wildcard protocol/*.mk)
include eco/eco.mk
include tools/eco.mk
include tools/handoff.mk

# sign-off checks, each run in its own folder
SIGNOFF_JOBS ?= 8
LEVELS := mts_hub mts_slice mts_top

.PHONY: signoff-bench early-hub early-slice early-top signoff
signoff-bench:
	signoff run signoff/mts_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff_bench

early-hub early-slice early-top: early-%: place-%
	signoff run signoff/mts_$*.toml --early build/mts_$*/2_place.def -j $(SIGNOFF_JOBS) --out build/early_$*

# the routed layout's placement, macros, supplies, wires and slack
LAYOUT_CHECKS = placement,macros,grid,routing,slack
.PHONY: layout-hub layout-slice layout-top
layout-hub layout-slice layout-top: layout-%: final-%
	signoff run signoff/mts_$*.toml --only $(LAYOUT_CHECKS) -j $(SIGNOFF_JOBS) --out build/layout_$*

# the whole sign-off of both revisions: every level to GDS, the ECO on the slice, the sign-off
# command at every level, then the project's own checks. Each configuration's run is a target of
# its own, after the runs that its checks read (a top's levels check reads its partitions' runs),
# so that `make -j2 signoff` runs independent ones side by side; each takes tens of GB. Every run
# goes on when another fails; its verdict is kept in build/signoff/status, and the target fails if
# any run did.
# SIGNOFF_FLAGS adds flags to every run, for example `--release --record`.
SIGNOFF_CONFIGURATIONS = mts_slice mts_hub mts_top mts_slice_eco mts_top_eco
SIGNOFF_FLAGS ?=
OWN_CHECKS = scan-shift chain-lengths slvt-share idle-power flat-timing flat-timing-selftest clock-spread clock-spread-selftest \
	loop-slack ir-sum floorplan-figures \
	eco-bench eco-equiv-slice eco-unchanged eco-unchanged-selftest eco-own-checks
SIGNOFF_STATUS = build/signoff/status
SIGNOFF_VERDICTS = $(addprefix $(SIGNOFF_STATUS)/,$(SIGNOFF_CONFIGURATIONS))
.PHONY: signoff signoff-levels own-checks $(addprefix signoff-run-,$(SIGNOFF_CONFIGURATIONS))

# make signoff clears the verdicts first, so that every run is made again; a run asked for alone,
# as make signoff-run-mts_top, runs the partitions' runs only where they have no verdict yet
signoff: gds-slice gds-hub gds-top eco-slice eco-abstract-slice eco-top
	rm -f $(SIGNOFF_VERDICTS)
	$(MAKE) --no-print-directory -k signoff-levels own-checks

$(SIGNOFF_STATUS)/mts_top: $(SIGNOFF_STATUS)/mts_slice $(SIGNOFF_STATUS)/mts_hub
$(SIGNOFF_STATUS)/mts_top_eco: $(SIGNOFF_STATUS)/mts_slice_eco $(SIGNOFF_STATUS)/mts_hub
$(SIGNOFF_VERDICTS): $(SIGNOFF_STATUS)/%:
	@mkdir -p $(@D)
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$* \
		&& echo PASS > $@.new || echo FAIL > $@.new
	mv $@.new $@

$(addprefix signoff-run-,$(SIGNOFF_CONFIGURATIONS)): signoff-run-%:
	rm -f $(SIGNOFF_STATUS)/$*
	$(MAKE) --no-print-directory $(SIGNOFF_STATUS)/$*

signoff-levels: $(SIGNOFF_VERDICTS)
	@status=0; for level in $(SIGNOFF_CONFIGURATIONS); do \
		echo "$$level: $$(cat $(SIGNOFF_STATUS)/$$level)"; \
		grep -qx PASS $(SIGNOFF_STATUS)/$$level || status=1; \
	done; exit $$status

# The own checks read the runs' reports, so they wait for every verdict file in the same make that
# writes them. A verdict is written whether the run passed or failed, and its recipe exits 0, so
# `make -k` never skips the own checks; a missing verdict is made by its run, never by an own check.
own-checks: $(SIGNOFF_VERDICTS)
	CI_LOG_DIR=build/own_checks scripts/ci.sh $(OWN_CHECKS)

# continuous integration: every step runs, and the summary counts them
CI_STEPS = tools-present signoff-bench \
	unit-mts_slice_unit unit-mts_hub_unit unit-mts_top_unit unit-mts_cdc_unit \
	xcheck xcheck-selftest lockstep lockstep-selftest \
	synth equiv \
	place-slice place-hub place-top \
	check-layout-slice check-layout-hub check-layout-top check-layout-selftest \
	early-slice early-hub early-top \
	final-slice final-hub final-top \
	layout-slice layout-hub layout-top \
	equiv-final-slice equiv-final-hub equiv-final-top equiv-final-broken \
	scan-shift scan-shift-cut chain-lengths chain-lengths-selftest slvt-share slvt-share-selftest \
	eco-bench eco-slice eco-equiv-slice eco-unchanged-selftest

.PHONY: ci ci-tools
ci-tools: tools-present

ci:
	scripts/ci.sh $(CI_STEPS)
