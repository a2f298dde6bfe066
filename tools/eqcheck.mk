# equivalence of each level's RTL and its synthesized netlist with eqcheck
# (tools/synth.mk gives the file lists and the netlists)

EQCHECK ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(foreach vt,LVT RVT SLVT,\
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
	$(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeregfile_128x64.lib

.PHONY: equiv equiv-hub equiv-slice equiv-top
equiv: equiv-hub equiv-slice equiv-top
equiv-hub: $(BUILD_DIR)/mts_hub/equiv/equiv.pass
equiv-slice: $(BUILD_DIR)/mts_slice/equiv/equiv.pass
equiv-top: $(BUILD_DIR)/mts_top/equiv/equiv.pass

# $(call run_equiv,TOP,FILES,BLACKBOX)
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs
# in the real build folder with its inputs one folder below
define run_equiv
	@rm -f $@
	@echo "equivalence of $(1): $<"
	@set -e; \
	work=$$(realpath -m $(@D)); rm -rf $$work; mkdir -p $$work/in; \
	cp $< $$work/in/net.v; cp -r $(BUILD_DIR)/$(1)/synth/stages $$work/in/stages; \
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(3)) \
		--threads $(EQUIV_THREADS) --findings $$work/in/ref.found -o $$work/in/ref.v $(abspath $(2)) > $$work/ref.log 2>&1 \
		|| { tail -20 $$work/ref.log; exit 1; }; \
	touch $$work/in/ref.v.boxes; \
	golden_x=free; \
	if grep -Eq '^(x|undriven|full_case|parallel_case) ' $$work/in/ref.found; then golden_x=dont_care; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(1)"; \
	  echo "verilog_design2_top: $(1)"; \
	  echo "liberty_files: [$(subst $(equiv_space),$(equiv_comma) ,$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, ring_clk]"; \
	  echo "reset: {rst_n: 0, ring_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	} > $$work/job.yaml; \
	status=0; (cd $$work && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1) || status=$$?; \
	if [ $$status -ne 0 ]; then tail -20 $$work/eqcheck.log; echo "equivalence of $(1) not proved (exit $$status)"; exit 1; fi
	@grep -o 'Verdict: .*' $(@D)/eqcheck.log
	@touch $@
endef

# the netlist under proof; the synthesis stages guide the search
EQUIV_NETLIST_mts_hub ?= $(BUILD_DIR)/mts_hub/synth/mts_hub.v
EQUIV_NETLIST_mts_slice ?= $(BUILD_DIR)/mts_slice/synth/mts_slice.v
EQUIV_NETLIST_mts_top ?= $(BUILD_DIR)/mts_top/synth/mts_top.v

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)

# the two clocks are proved without the glitch and crossing rule (control_rule: off),
# which the sign-off's crossing check covers; where the RTL leaves a value open (a read past the
# end of a queue), the reference's x may take any value, as in the sign-off's own comparison
$(BUILD_DIR)/mts_hub/equiv/equiv.pass: $(EQUIV_NETLIST_mts_hub) tools/eqcheck.mk
	$(call run_equiv,mts_hub,$(HUB_FILES),)

$(BUILD_DIR)/mts_slice/equiv/equiv.pass: $(EQUIV_NETLIST_mts_slice) tools/eqcheck.mk
	$(call run_equiv,mts_slice,$(SLICE_FILES),)

$(BUILD_DIR)/mts_top/equiv/equiv.pass: $(EQUIV_NETLIST_mts_top) tools/eqcheck.mk
	$(call run_equiv,mts_top,$(TOP_FILES),mts_hub mts_slice)
