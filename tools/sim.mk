# simulator commands: unit benches and the block bench in four states

SIM ?= poppy sim --threads 2 --build-threads 2
SIM_SEED ?= 1

# make unit-NAME runs tb/unit/NAME.f with top NAME_tb
unit-%: tb/unit/%.f
	$(SIM) -f $< --top $*_tb --seed $(SIM_SEED)

# four-state run of the whole block: no control output unknown after reset
.PHONY: xcheck xcheck-selftest
xcheck:
	$(SIM) -f tb/xcheck/mts_xcheck.f --top mts_xcheck_tb --seed $(SIM_SEED)

# the same run on a copy whose hub leaves its scan outputs undriven must fail
XCHECK_BROKEN = build/xcheck/broken
xcheck-selftest:
	rm -rf $(XCHECK_BROKEN) && mkdir -p $(XCHECK_BROKEN)
	cp -r rtl tb $(XCHECK_BROKEN)/
	sed -i "/assign scan_out = 40'd0;/d" $(XCHECK_BROKEN)/rtl/hub/mts_hub.v
	! grep -q "assign scan_out" $(XCHECK_BROKEN)/rtl/hub/mts_hub.v
	cd $(XCHECK_BROKEN) && ! $(SIM) -f tb/xcheck/mts_xcheck.f --top mts_xcheck_tb --seed $(SIM_SEED) > xcheck.log 2>&1
	grep -q "XCHECK FAIL" $(XCHECK_BROKEN)/xcheck.log
	@echo "xcheck-selftest: the check failed on the broken copy, as it must"

# block bench in the simulator, every run of design.json
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(run.split("=", 1)[1] for run in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_FILES = tb/cells/ICGx1_ASAP7_75t_L.v tb/mts_model.sv tb/mts_tb.sv
BENCH_PERIOD = +period_ns=0.7407

# $(call bench_runs,FILE LIST,LOG FOLDER[,RUNS]) runs every bench run, or the runs given, and
# requires BENCH PASS as the last line
define bench_runs
	@mkdir -p $(2)
	@for run in $(if $(3),$(3),$(BENCH_RUNS)); do \
		$(SIM) -f $(1) --top mts_tb --seed $(SIM_SEED) +test=$$run $(BENCH_PERIOD) > $(2)/$$run.log 2>&1; \
		status=$$?; last=$$(grep -E '^(BENCH|LOCKSTEP)' $(2)/$$run.log | tail -1); \
		echo "$$run: $$last"; \
		[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || exit 1; \
	done
endef

.PHONY: bench-sim lockstep lockstep-selftest
bench-sim:
	@mkdir -p build/bench_sim
	@{ ls rtl/macros/*.v rtl/common/*.v rtl/hub/*.v rtl/slice/*.v rtl/top/*.v; echo $(BENCH_FILES) | tr ' ' '\n'; } > build/bench_sim/files.f
	$(call bench_runs,build/bench_sim/files.f,build/bench_sim)

# lockstep against the first RTL release: both designs run every bench run side by side and
# every output is compared in every cycle
LOCKSTEP_REF ?= 6092c61
LOCKSTEP_DIR = build/lockstep

# the runs whose outputs the repaired merge rule and the status hold after a reset of clk change,
# as the specification states, are compared with the release that made that change instead
LOCKSTEP_CHANGED ?= core_reset order peak random sessions time
LOCKSTEP_CHANGED_REF ?= 4ceb32d

# $(call lockstep_pair,CURRENT RTL,FOLDER[,REFERENCE])
define lockstep_pair
	rm -rf $(2) && mkdir -p $(2)/ref
	git archive $(if $(3),$(3),$(LOCKSTEP_REF)) rtl | tar -x -C $(2)/ref
	python3 scripts/lockstep.py --reference $(2)/ref/rtl --current $(1) --out $(2)/pair
	echo $(BENCH_FILES) | tr ' ' '\n' >> $(2)/pair/files.f
endef

lockstep:
	@for run in $(LOCKSTEP_CHANGED); do \
		echo " $(BENCH_RUNS) " | grep -q " $$run " || { echo "lockstep: $$run is no bench run"; exit 1; }; \
	done
	$(call lockstep_pair,rtl,$(LOCKSTEP_DIR))
	$(call bench_runs,$(LOCKSTEP_DIR)/pair/files.f,$(LOCKSTEP_DIR)/runs,$(filter-out $(LOCKSTEP_CHANGED),$(BENCH_RUNS)))
	$(call lockstep_pair,rtl,$(LOCKSTEP_DIR)/changed,$(LOCKSTEP_CHANGED_REF))
	$(call bench_runs,$(LOCKSTEP_DIR)/changed/pair/files.f,$(LOCKSTEP_DIR)/changed/runs,$(LOCKSTEP_CHANGED))

# a copy whose block identifier differs by one bit must show a mismatch
LOCKSTEP_BROKEN = build/lockstep_selftest
lockstep-selftest:
	rm -rf $(LOCKSTEP_BROKEN) && mkdir -p $(LOCKSTEP_BROKEN)
	cp -r rtl $(LOCKSTEP_BROKEN)/rtl
	sed -i "s/32'h4D54_5301/32'h4D54_5300/" $(LOCKSTEP_BROKEN)/rtl/top/mts_top_ring_node.v
	! cmp -s rtl/top/mts_top_ring_node.v $(LOCKSTEP_BROKEN)/rtl/top/mts_top_ring_node.v
	$(call lockstep_pair,$(LOCKSTEP_BROKEN)/rtl,$(LOCKSTEP_BROKEN)/work)
	! $(SIM) -f $(LOCKSTEP_BROKEN)/work/pair/files.f --top mts_tb --seed $(SIM_SEED) +test=ring $(BENCH_PERIOD) > $(LOCKSTEP_BROKEN)/ring.log 2>&1
	grep -q "LOCKSTEP MISMATCH" $(LOCKSTEP_BROKEN)/ring.log
	@echo "lockstep-selftest: the changed copy was caught"
