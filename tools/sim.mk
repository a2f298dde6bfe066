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
