# scan shift of every chain in the simulator, on the netlist of each level's latest layout

SCAN_THREADS ?= 4
SCAN_MARGIN ?= 64
SCAN_PNR ?= laypnr -threads $(SCAN_THREADS) -no_splash -exit
SCAN_SIM ?= poppy sim --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) -nospecify
SCAN_DIR = $(BUILD_DIR)/scan
SCAN_STAGES := 6_final 5_route 4_grt 3_cts 2_place

# the latest layout from placement on, a database before a DEF
scan_layout = $(firstword $(foreach stage,$(SCAN_STAGES),$(wildcard $(BUILD_DIR)/$(1)/$(stage).odb $(BUILD_DIR)/$(1)/$(stage).def)))

# cell functions are the same at every corner
SCAN_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_MODEL_LIBS := $(foreach vt,L R SL,$(foreach group,AO OA SIMPLE,$(SCAN_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_211120.lib.gz) \
	$(SCAN_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_TT_nldm_220122.lib.gz $(SCAN_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib)
SCAN_MACRO_MODELS := $(wildcard rtl/macros/*.v)

# The layouts are read as they stand and named as no prerequisite, so that a check
# never starts the layout flow.
SCAN_BLOCKS_mts_top := mts_hub mts_slice

.PHONY: scan-netlist-slice scan-netlist-hub scan-netlist-top
scan-netlist-top: scan-netlist-hub scan-netlist-slice
scan-netlist-slice scan-netlist-hub scan-netlist-top: scan-netlist-%:
	@mkdir -p $(SCAN_DIR)/mts_$*
	@if [ -z "$(call scan_layout,mts_$*)" ]; then echo "scan shift of mts_$*: no placed layout in $(BUILD_DIR)/mts_$*"; exit 1; fi
	@echo "scan shift of mts_$*: netlist of $(call scan_layout,mts_$*)"
	echo $(call scan_layout,mts_$*) > $(SCAN_DIR)/mts_$*/layout.txt
	$(call scan_chains_mts_$*,$(SCAN_DIR)/mts_$*/chains.txt)
	LEVEL=mts_$* DB=$(call scan_layout,mts_$*) CHAINS=$(SCAN_DIR)/mts_$*/chains.txt \
		NETLIST=$(SCAN_DIR)/mts_$*/netlist.v TRACE=$(SCAN_DIR)/mts_$*/trace.txt \
		BLOCK_TRACES="$(foreach block,$(SCAN_BLOCKS_mts_$*),$(block)=$(SCAN_DIR)/$(block)/trace.txt)" \
		$(SCAN_PNR) scripts/scan_shift.tcl > $(SCAN_DIR)/mts_$*/netlist.log 2>&1 || { tail -20 $(SCAN_DIR)/mts_$*/netlist.log; exit 1; }

# $(call scan_chains_LEVEL,OUT) writes the chains that the level's ports carry; the top's
# list adds the partitions' chains at the ports that the interface page gives them
scan_chains_mts_slice = cp $(BUILD_DIR)/mts_slice/scan_chains.txt $(1)
scan_chains_mts_hub = cp $(BUILD_DIR)/mts_hub/scan_chains.txt $(1)
define scan_chains_mts_top
	{ grep '^chain' $(BUILD_DIR)/mts_hub/scan_chains.txt; \
	  for slice in 0 1 2 3; do \
		awk -v offset=$$((40 + 7 * slice)) '/^chain/ { index_ = $$2 + offset; \
			print "chain", index_, $$3, $$4, "scan_in[" index_ "]", "scan_out[" index_ "]" }' $(BUILD_DIR)/mts_slice/scan_chains.txt; \
	  done; \
	  grep '^chain' $(BUILD_DIR)/mts_top/scan_chains.txt; } > $(1)
endef

# $(call scan_run,LEVEL,NETLIST,TRACE,FOLDER) simulates and judges every chain of the level
define scan_run
	@mkdir -p $(4)
	tclsh scripts/cell_models.tcl $(4)/cells.v $(2) $(foreach block,$(SCAN_BLOCKS_$(1)),$(SCAN_DIR)/$(block)/netlist.v) -- $(CELL_MODEL_LIBS) > $(4)/cells.log
	{ echo $(4)/cells.v $(SCAN_MACRO_MODELS) $(foreach block,$(SCAN_BLOCKS_$(1)),$(SCAN_DIR)/$(block)/netlist.v) $(2) scripts/scan_shift_tb.v | tr ' ' '\n'; } > $(4)/files.f
	@set -e; \
	width=$$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;/\1/p' $(2) | head -1); \
	if [ -z "$$width" ]; then echo "scan shift of $(1): $(2) has no scan_in bus"; exit 1; fi; \
	longest=$$(awk '/^chain/ && $$4 > longest { longest = $$4 } END { print longest + 0 }' $(SCAN_DIR)/$(1)/chains.txt); \
	cycles=$$((longest + $(SCAN_MARGIN))); \
	echo "scan shift of $(1): $$((width + 1)) scan ports, $$cycles cycles"; \
	status=0; $(SCAN_SIM) -f $(4)/files.f --top scan_shift_tb -D SCAN_DUT=$(1) \
		-G WIDTH=$$((width + 1)) -G CYCLES=$$cycles > $(4)/sim.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then tail -20 $(4)/sim.log; echo "scan shift of $(1): the simulator stopped with exit $$status"; exit 1; fi
	tclsh scripts/scan_shift_judge.tcl $(4)/sim.log $(3) $(SCAN_DIR)/$(1)/chains.txt $(4)/report.txt
endef

.PHONY: scan-shift scan-shift-slice scan-shift-hub scan-shift-top scan-shift-cut
scan-shift: scan-shift-slice scan-shift-hub scan-shift-top
scan-shift-slice scan-shift-hub scan-shift-top: scan-shift-%: scan-netlist-%
	$(call scan_run,mts_$*,$(SCAN_DIR)/mts_$*/netlist.v,$(SCAN_DIR)/mts_$*/trace.txt,$(SCAN_DIR)/mts_$*)

# the slice with chain 3 cut before its 400th flop must fail, judged against the intact trace
SCAN_CUT = $(SCAN_DIR)/cut
scan-shift-cut: scan-netlist-slice
	rm -rf $(SCAN_CUT) && mkdir -p $(SCAN_CUT)
	DB=$$(cat $(SCAN_DIR)/mts_slice/layout.txt) CHAINS=$(SCAN_DIR)/mts_slice/chains.txt CHAIN=3 POSITION=400 OUT=$(SCAN_CUT)/cut.odb \
		$(SCAN_PNR) scripts/scan_cut.tcl > $(SCAN_CUT)/cut.log 2>&1 || { tail -20 $(SCAN_CUT)/cut.log; exit 1; }
	LEVEL=mts_slice DB=$(SCAN_CUT)/cut.odb CHAINS=$(SCAN_DIR)/mts_slice/chains.txt \
		NETLIST=$(SCAN_CUT)/netlist.v TRACE=$(SCAN_CUT)/trace.txt \
		$(SCAN_PNR) scripts/scan_shift.tcl > $(SCAN_CUT)/netlist.log 2>&1
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-run-cut > $(SCAN_CUT)/run.log 2>&1
	cat $(SCAN_CUT)/report.txt
	grep -q '^3 .* FAIL' $(SCAN_CUT)/report.txt
	[ $$(grep -c ' FAIL' $(SCAN_CUT)/report.txt) -eq 1 ]
	@echo "scan-shift-cut: the check failed on chain 3 alone, as it must"

.PHONY: scan-run-cut
scan-run-cut:
	$(call scan_run,mts_slice,$(SCAN_CUT)/netlist.v,$(SCAN_DIR)/mts_slice/trace.txt,$(SCAN_CUT))
