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

# $(call run_equiv,TOP,FILES,BLACKBOX[,REMOVED_OUTPUTS,CONSTANTS,SETTLE])
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs
# in the real build folder with its inputs one folder below
define run_equiv
	@rm -f $@
	@echo "equivalence of $(1): $<"
	@set -e; \
	work=$$(realpath -m $(@D)); rm -rf $$work; mkdir -p $$work/in; \
	cp $< $$work/in/net.v; cp -r $(BUILD_DIR)/$(1)/synth/stages $$work/in/stages; \
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(3)) $(addprefix --remove-port ,$(4)) \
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
	  $(if $(5),echo "constants: $(5)";) \
	  $(if $(6),echo "settle_on: $(6)";) \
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

# $(call run_equiv_folded,TOP,GOLDEN,CONSTANTS,SETTLE[,paired]) proves a final netlist against a
# netlist: its copy with the clock-gate copies folded, or with paired, a netlist whose registers
# have the same names
equiv_claim = echo "mode: replace"; echo "reset: {rst_n: 0$(equiv_comma) ring_rst_n: 0}"; echo "reset_cycles: 4"; \
	  echo "settle_on: $(1)";
equiv_claim_paired = echo "registers: paired"; echo "polarity: either"; echo "cloned_gates: allow"; echo "controls: plain";

define run_equiv_folded
	@rm -f $@
	@echo "equivalence of $(1): $< against $(2)"
	@set -e; \
	work=$$(realpath -m $(@D)); rm -rf $$work; mkdir -p $$work/in; \
	cp $< $$work/in/net.v; cp $(2) $$work/in/folded.v; \
	{ echo "input_paths:"; \
	  echo "  - ['in/folded.v']"; \
	  echo "  - ['in/net.v']"; \
	  echo "verilog_design1_top: $(1)"; \
	  echo "verilog_design2_top: $(1)"; \
	  echo "liberty_files: [$(subst $(equiv_space),$(equiv_comma) ,$(strip $(EQUIV_LIBS)))]"; \
	  echo "clock: [clk, ring_clk]"; \
	  $(if $(5),$(equiv_claim_paired),$(call equiv_claim,$(4))) \
	  echo "constants: $(3)"; \
	  echo "control_rule: off"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	} > $$work/job.yaml; \
	status=0; (cd $$work && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1) || status=$$?; \
	if [ $$status -ne 0 ]; then tail -20 $$work/eqcheck.log; echo "equivalence of $(1) not proved (exit $$status)"; exit 1; fi
	@grep -o 'Verdict: .*' $(@D)/eqcheck.log
	@touch $@
endef

# equivalence of each level's final layout with its RTL, in the functional mode

EQUIV_FINAL_DIR = $(BUILD_DIR)/eqfinal
EQUIV_FINAL_PNR ?= laypnr -threads $(EQUIV_THREADS) -no_splash -exit
EQUIV_FINAL_WALL_S ?= 900
EQUIV_FINAL_CONSTANTS := {scan_en: 0, test_mode: 0}
EQUIV_FINAL_REMOVED := scan_out

# Both clocks tick through the four reset cycles, as the interface allows. Without the ticks
# the latch of each clock-gate copy that the clock-tree stage adds powers up apart from its
# original gate, and the hub and the top end undecided.
EQUIV_FINAL_SETTLE := each_clock

# the final database, before its DEF
final_layout = $(firstword $(wildcard $(BUILD_DIR)/$(1)/6_final.odb $(BUILD_DIR)/$(1)/6_final.def))

.PHONY: equiv-final equiv-final-hub equiv-final-slice equiv-final-top equiv-final-broken
equiv-final: equiv-final-slice equiv-final-hub equiv-final-top
equiv-final-hub equiv-final-slice equiv-final-top: equiv-final-%: $(EQUIV_FINAL_DIR)/mts_%/check/equiv.pass

# The layout is copied first, since the flow may rewrite it during the check, and is named as
# no prerequisite, so that the check never starts the layout flow. The netlist leaves out fill
# and taps. Its scan outputs are taken off a copy, as they are off the reference, because the
# RTL ties them to zero and the stitched chains drive them.
$(foreach level,mts_hub mts_slice mts_top mts_slice_eco,$(EQUIV_FINAL_DIR)/$(level)/netlist.v): $(EQUIV_FINAL_DIR)/%/netlist.v: FORCE
	@mkdir -p $(@D)
	@set -e; \
	layout="$(call final_layout,$*)"; \
	if [ -z "$$layout" ]; then echo "equivalence of $*: no final layout in $(BUILD_DIR)/$*"; exit 1; fi; \
	rm -f $(@D)/6_final.odb $(@D)/6_final.def; cp $$layout $(@D)/; \
	echo "$$layout $$(date -r $$layout '+%F %T') md5 $$(md5sum < $(@D)/$$(basename $$layout) | cut -c1-32)" > $(@D)/layout.txt; \
	echo "equivalence of $*: netlist of $$(cat $(@D)/layout.txt)"; \
	LEVEL=$* DB=$(@D)/$$(basename $$layout) NETLIST=$(@D)/final.v \
		$(EQUIV_FINAL_PNR) scripts/scan_shift.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }; \
	awk -v ports="$(EQUIV_FINAL_REMOVED)" -f tools/remove_outputs.awk $(@D)/final.v > $@.new; \
	mv $@.new $@

$(EQUIV_FINAL_DIR)/%/check/equiv.pass: EQUIV_WALL_S = $(EQUIV_FINAL_WALL_S)
$(EQUIV_FINAL_DIR)/mts_hub/folded/equiv.pass: EQUIV_WALL_S = $(EQUIV_FINAL_WALL_S)

# The hub's 80 gate copies are proved in two steps, since one proof from the RTL ends
# undecided: the netlist with each copy folded into its gate against the RTL, then the netlist
# itself against the folded one.
$(EQUIV_FINAL_DIR)/mts_hub/folded.v: $(EQUIV_FINAL_DIR)/mts_hub/netlist.v tools/fold_gate_copies.awk
	awk -f tools/fold_gate_copies.awk $< $< > $@.new
	mv $@.new $@

$(EQUIV_FINAL_DIR)/mts_hub/folded/equiv.pass: $(EQUIV_FINAL_DIR)/mts_hub/folded.v tools/eqcheck.mk
	$(call run_equiv,mts_hub,$(HUB_FILES),,$(EQUIV_FINAL_REMOVED),$(EQUIV_FINAL_CONSTANTS),$(EQUIV_FINAL_SETTLE))

$(EQUIV_FINAL_DIR)/mts_hub/check/equiv.pass: $(EQUIV_FINAL_DIR)/mts_hub/netlist.v $(EQUIV_FINAL_DIR)/mts_hub/folded.v \
		$(EQUIV_FINAL_DIR)/mts_hub/folded/equiv.pass tools/eqcheck.mk
	$(call run_equiv_folded,mts_hub,$(EQUIV_FINAL_DIR)/mts_hub/folded.v,$(EQUIV_FINAL_CONSTANTS),$(EQUIV_FINAL_SETTLE))

$(EQUIV_FINAL_DIR)/mts_slice/check/equiv.pass: $(EQUIV_FINAL_DIR)/mts_slice/netlist.v tools/eqcheck.mk
	$(call run_equiv,mts_slice,$(SLICE_FILES),,$(EQUIV_FINAL_REMOVED),$(EQUIV_FINAL_CONSTANTS),$(EQUIV_FINAL_SETTLE))

$(EQUIV_FINAL_DIR)/mts_top/check/equiv.pass: $(EQUIV_FINAL_DIR)/mts_top/netlist.v tools/eqcheck.mk
	$(call run_equiv,mts_top,$(TOP_FILES),mts_hub mts_slice,$(EQUIV_FINAL_REMOVED),$(EQUIV_FINAL_CONSTANTS),$(EQUIV_FINAL_SETTLE))

# The slice's final netlist with one AND gate made an OR must be found unequal, with exit 1.
# No answer (exit 2) or a refusal does not count.
EQUIV_FINAL_BROKEN = $(EQUIV_FINAL_DIR)/broken
EQUIV_BROKEN_CELL ?= AND2x2_ASAP7_75t_R
EQUIV_BROKEN_INTO ?= OR2x2_ASAP7_75t_R

equiv-final-broken: $(EQUIV_FINAL_DIR)/mts_slice/netlist.v
	rm -rf $(EQUIV_FINAL_BROKEN) && mkdir -p $(EQUIV_FINAL_BROKEN)
	awk -v from=$(EQUIV_BROKEN_CELL) -v into=$(EQUIV_BROKEN_INTO) \
		'!done && $$1 == from { sub(from, into); print "changed:" $$0 > "/dev/stderr"; done = 1 } { print }' \
		$< > $(EQUIV_FINAL_BROKEN)/netlist.v 2> $(EQUIV_FINAL_BROKEN)/changed.txt
	cat $(EQUIV_FINAL_BROKEN)/changed.txt
	grep -q '^changed:' $(EQUIV_FINAL_BROKEN)/changed.txt
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(EQUIV_FINAL_BROKEN)/check/equiv.pass > $(EQUIV_FINAL_BROKEN)/run.log 2>&1
	grep -o 'Verdict: .*' $(EQUIV_FINAL_BROKEN)/check/eqcheck.log
	grep -Eq '"exit_code": *1,' $(EQUIV_FINAL_BROKEN)/check/report.json
	@echo "equiv-final-broken: the changed gate was found, as it must be"

$(EQUIV_FINAL_BROKEN)/check/equiv.pass: $(EQUIV_FINAL_BROKEN)/netlist.v
	$(call run_equiv,mts_slice,$(SLICE_FILES),,$(EQUIV_FINAL_REMOVED),$(EQUIV_FINAL_CONSTANTS),$(EQUIV_FINAL_SETTLE))
