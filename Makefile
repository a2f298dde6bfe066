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
include $(wildcard protocol/*.mk)

# sign-off checks, each run in its own folder
SIGNOFF_JOBS ?= 8
LEVELS := mts_hub mts_slice mts_top

.PHONY: signoff-bench early-hub early-slice early-top signoff
signoff-bench:
	signoff run signoff/mts_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff_bench

early-hub early-slice early-top: early-%: place-%
	signoff run signoff/mts_$*.toml --early build/mts_$*/2_place.def -j $(SIGNOFF_JOBS) --out build/early_$*

# the whole sign-off of every level, partitions first
signoff: synth
	$(foreach level,$(LEVELS),signoff run signoff/$(level).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(level) &&) true

# continuous integration: every step runs, and the summary counts them
CI_STEPS = tools-present signoff-bench \
	unit-mts_slice_unit unit-mts_hub_unit unit-mts_top_unit \
	xcheck xcheck-selftest lockstep lockstep-selftest \
	synth equiv \
	place-slice place-hub place-top \
	check-layout-slice check-layout-hub check-layout-top \
	early-slice early-hub early-top

.PHONY: ci ci-tools
ci-tools: tools-present

ci:
	scripts/ci.sh $(CI_STEPS)
