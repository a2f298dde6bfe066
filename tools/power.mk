# idle against workload power of the standard cells at TT, from gate-level runs of the
# block bench on the routed netlists of all three levels

POWER_THREADS ?= 4
POWER_LIMIT_PCT ?= 15
POWER_DIR ?= $(BUILD_DIR)/power
POWER_PNR ?= laypnr -threads $(POWER_THREADS) -no_splash -exit
POWER_SEED ?= 1
POWER_SIM ?= poppy sim --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) -nospecify --seed $(POWER_SEED)
POWER_PERIOD = +period_ns=0.7407
POWER_PLUSARGS ?=
POWER_LEVELS := mts_slice mts_hub mts_top

# the latest routed database of a level
power_layout = $(firstword $(foreach stage,6_final 5_route,$(wildcard $(BUILD_DIR)/$(1)/$(stage).odb)))

POWER_SCOPES_mts_top := mts_tb/dut
POWER_SCOPES_mts_hub := mts_tb/dut/u_hub
POWER_SCOPES_mts_slice := mts_tb/dut/u_slice0 mts_tb/dut/u_slice1 mts_tb/dut/u_slice2 mts_tb/dut/u_slice3

.PHONY: idle-power
idle-power:
	rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)

# the layouts are copied first, since the flow may rewrite them during the run
	@set -e; $(foreach level,$(POWER_LEVELS), \
		layout="$(call power_layout,$(level))"; \
		if [ -z "$$layout" ]; then echo "idle power: $(level) has no routed database"; exit 1; fi; \
		cp $$layout $(POWER_DIR)/$(level).odb; echo "$(level) $$layout" >> $(POWER_DIR)/layouts.txt; \
		LEVEL=$(level) DB=$(POWER_DIR)/$(level).odb NETLIST=$(POWER_DIR)/$(level).v \
			$(POWER_PNR) scripts/scan_shift.tcl > $(POWER_DIR)/$(level)_netlist.log 2>&1 \
			|| { tail -20 $(POWER_DIR)/$(level)_netlist.log; exit 1; };)
	cat $(POWER_DIR)/layouts.txt
	tclsh scripts/cell_models.tcl $(POWER_DIR)/cells.v $(foreach level,$(POWER_LEVELS),$(POWER_DIR)/$(level).v) -- $(CELL_MODEL_LIBS)

	{ echo $(POWER_DIR)/cells.v $(wildcard rtl/macros/*.v) $(foreach level,$(POWER_LEVELS),$(POWER_DIR)/$(level).v) \
		tb/mts_model.sv tb/mts_tb.sv | tr ' ' '\n'; } > $(POWER_DIR)/files.f

# each run, and its window from the marks that the bench prints
	@set -e; for run in idle workload; do \
		status=0; $(POWER_SIM) -f $(POWER_DIR)/files.f --top mts_tb +test=$$run $(POWER_PERIOD) $(POWER_PLUSARGS) \
			-vcd $(POWER_DIR)/$$run.vcd > $(POWER_DIR)/$$run.log 2>&1 || status=$$?; \
		last=$$(grep -E '^BENCH' $(POWER_DIR)/$$run.log | tail -1); \
		echo "$$run on the netlists: $$last"; \
		if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then tail -20 $(POWER_DIR)/$$run.log; exit 1; fi; \
		begin=$$(sed -n "s/^FIGURE $${run}_start_ns \([0-9]*\)$$/\1/p" $(POWER_DIR)/$$run.log); \
		end=$$(sed -n "s/^FIGURE $${run}_end_ns \([0-9]*\)$$/\1/p" $(POWER_DIR)/$$run.log); \
		if [ -z "$$begin" ] || [ -z "$$end" ]; then echo "$$run printed no window"; exit 1; fi; \
		echo "$$run $$begin $$end" >> $(POWER_DIR)/windows.txt; \
	done

# every copy of every level in both windows, in picoseconds
	@set -e; $(foreach level,$(POWER_LEVELS), \
		reads=$$(awk -v scopes="$(POWER_SCOPES_$(level))" '{ count = split(scopes, list, " "); \
			for (i = 1; i <= count; i++) print $$1, "$(POWER_DIR)/" $$1 ".vcd", list[i], $$2 * 1000, $$3 * 1000 }' \
			$(POWER_DIR)/windows.txt); \
		BUILD_DIR=$(BUILD_DIR) LEVEL=$(level) DB=$(POWER_DIR)/$(level).odb SDC=constraints/$(level).sdc SPEF=$(POWER_DIR)/$(level).spef \
			READS="$$reads" OUT=$(POWER_DIR)/$(level).txt \
			$(POWER_PNR) scripts/idle_power.tcl > $(POWER_DIR)/$(level)_power.log 2>&1 \
			|| { tail -20 $(POWER_DIR)/$(level)_power.log; exit 1; };)
	tclsh scripts/idle_ratio.tcl $(POWER_DIR)/idle_ratio.txt $(POWER_LIMIT_PCT) $(foreach level,$(POWER_LEVELS),$(POWER_DIR)/$(level).txt)
