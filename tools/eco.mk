# functional eco on the slice's final layout with laypnr; synthesis of the eco tree with gatesyn,
# extraction with openroad and the GDS merge with KLayout, as for the base

ECO_BUILD := $(abspath $(BUILD_DIR))/eco/build
ECO_NETLIST := $(ECO_BUILD)/mts_slice/synth/mts_slice.v
ECO_LEVEL := $(BUILD_DIR)/mts_slice_eco

.PHONY: eco-synth-slice eco-slice
eco-synth-slice: $(ECO_NETLIST)
eco-slice: $(ECO_LEVEL)/6_final.gds $(ECO_LEVEL)/6_final.png

# the eco tree's own synthesis include, so that the patched slice is synthesized as the base is
$(ECO_NETLIST): eco-tree
	$(MAKE) --no-print-directory -C $(ECO_TREE) -f tools/synth.mk BUILD_DIR=$(ECO_BUILD) SYNTH_THREADS=$(SYNTH_THREADS) synth-slice

$(ECO_LEVEL)/6_final.key: pnr-always $(ECO_NETLIST) $(BUILD_DIR)/mts_slice/6_final.key $(SDC_mts_slice) $(PNR_COMMON) \
		flow/stages/eco.tcl flow/mts_slice/setup.tcl scripts/eco_cones.py
	$(call content_key)

$(ECO_LEVEL)/6_final.odb: $(ECO_LEVEL)/6_final.key $(BUILD_DIR)/mts_slice/6_final.odb $(BUILD_DIR)/mts_slice/6_final.spef
	BUILD_DIR=$(BUILD_DIR) PNR_HOOKS=$(PNR_HOOKS) DESIGN=mts_slice_eco BASE=mts_slice \
		BASE_NETLIST=$(NETLIST_mts_slice) NETLIST=$(ECO_NETLIST) SDC=$(SDC_mts_slice) \
		$(PNR) flow/stages/eco.tcl > $(ECO_LEVEL)/6_final.log 2>&1 || { tail -20 $(ECO_LEVEL)/6_final.log; exit 1; }

$(ECO_LEVEL)/6_final.def: $(ECO_LEVEL)/6_final.odb
	@true

$(ECO_LEVEL)/6_final.spef: $(ECO_LEVEL)/6_final.odb flow/stages/extract.tcl
	BUILD_DIR=$(BUILD_DIR) DESIGN=mts_slice DEF=$(ECO_LEVEL)/6_final.def SPEF=$@ \
		$(EXTRACT) flow/stages/extract.tcl > $(ECO_LEVEL)/6_final_extract.log 2>&1

$(ECO_LEVEL)/klayout.lyt: $(KLAYOUT_TEMPLATE)
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(KLAYOUT_LEFS) $(foreach macro,$(MACROS_mts_slice),$(ASAP7)/lef/$(macro).lef) \
		--reference-dir $$(realpath $(ECO_LEVEL))

$(ECO_LEVEL)/6_final.gds: $(ECO_LEVEL)/6_final.def $(ECO_LEVEL)/6_final.spef $(ECO_LEVEL)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=mts_slice -rd in_def=$(realpath $<) \
		-rd in_files="$(KLAYOUT_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_LEVEL)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(ECO_LEVEL)/6_final_gds.log 2>&1

# the ECO slice's timing views and abstract, one laypnr session a corner, as for the base
.PHONY: eco-abstract-slice
eco-abstract-slice: $(ECO_LEVEL)/abstract.done

$(ECO_LEVEL)/abstract.key: pnr-always $(ECO_LEVEL)/6_final.key flow/stages/abstract.tcl
	$(call content_key,views in mode $(VIEW_MODE) at $(VIEW_CORNERS))

$(ECO_LEVEL)/abstract.done: $(ECO_LEVEL)/abstract.key $(ECO_LEVEL)/6_final.odb $(ECO_LEVEL)/6_final.spef
	$(foreach corner,$(VIEW_CORNERS),CORNER=$(corner) MTS_TIMING_VIEWS=1 SIGNOFF_MODE=$(VIEW_MODE) \
		BUILD_DIR=$(BUILD_DIR) PNR_HOOKS=$(PNR_HOOKS) DESIGN=mts_slice_eco BASE=mts_slice SDC=$(SDC_mts_slice) \
		$(PNR) flow/stages/abstract.tcl > $(ECO_LEVEL)/abstract_$(corner).log 2>&1 &&) true
	md5sum $(ECO_LEVEL)/mts_slice.lef $(ECO_LEVEL)/mts_slice_*.lib $(ECO_LEVEL)/mts_slice_*_latency.txt > $@

# The ECO top is the base top's layout, unchanged, with the ECO slice's GDS in the four slice
# places and the base hub's: the DEF is copied, and KLayout merges it as for the base.
ECO_TOP := $(BUILD_DIR)/mts_top_eco

.PHONY: eco-top
eco-top: $(ECO_TOP)/6_final.gds

$(ECO_TOP)/6_final.def: $(BUILD_DIR)/mts_top/6_final.def
	@mkdir -p $(@D)
	cp $< $@

$(ECO_TOP)/klayout.lyt: $(KLAYOUT_TEMPLATE) $(ECO_LEVEL)/abstract.done $(BUILD_DIR)/mts_hub/abstract.done
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(KLAYOUT_LEFS) $(foreach macro,$(MACROS_mts_top),$(ASAP7)/lef/$(macro).lef) \
		$$(realpath $(BUILD_DIR)/mts_hub/mts_hub.lef) $$(realpath $(ECO_LEVEL)/mts_slice.lef) \
		--reference-dir $$(realpath $(ECO_TOP))

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.def $(ECO_TOP)/klayout.lyt $(BUILD_DIR)/mts_hub/6_final.gds $(ECO_LEVEL)/6_final.gds
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=mts_top -rd in_def=$$(realpath $<) \
		-rd in_files="$(KLAYOUT_GDS) $(BUILD_DIR)/mts_hub/6_final.gds $(ECO_LEVEL)/6_final.gds" \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_TOP)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO_TOP)/6_final_gds.log 2>&1

# Equivalence of the ECO slice's final netlist with the patched RTL, in two steps: the patched RTL
# against the ECO synthesis, by the ECO tree's own proof, then that netlist against the final one
# with the registers paired by name, which the ECO keeps. One proof from the RTL ended undecided.
ECO_EQUIV_FINAL := $(EQUIV_FINAL_DIR)/mts_slice_eco

.PHONY: eco-equiv-slice eco-equiv-rtl
eco-equiv-slice: eco-equiv-rtl $(ECO_EQUIV_FINAL)/check/equiv.pass

eco-equiv-rtl: $(ECO_NETLIST)
	$(MAKE) --no-print-directory -C $(ECO_TREE) BUILD_DIR=$(ECO_BUILD) EQUIV_THREADS=$(EQUIV_THREADS) equiv-slice

$(ECO_EQUIV_FINAL)/synth.v: $(ECO_NETLIST) tools/remove_outputs.awk
	@mkdir -p $(@D)
	awk -v ports="$(EQUIV_FINAL_REMOVED)" -f tools/remove_outputs.awk $< > $@.new
	mv $@.new $@

$(ECO_EQUIV_FINAL)/check/equiv.pass: EQUIV_WALL_S = $(EQUIV_FINAL_WALL_S)
$(ECO_EQUIV_FINAL)/check/equiv.pass: $(ECO_EQUIV_FINAL)/netlist.v $(ECO_EQUIV_FINAL)/synth.v tools/eqcheck.mk
	$(call run_equiv_folded,mts_slice,$(ECO_EQUIV_FINAL)/synth.v,$(EQUIV_FINAL_CONSTANTS),,paired)

# the ECO slice's picture, drawn as the base's
$(ECO_LEVEL)/6_final.png: $(ECO_LEVEL)/6_final.def flow/common/picture.tcl
	BUILD_DIR=$(BUILD_DIR) DESIGN=mts_slice DEF=$< IMAGE=$@ \
		$(PICTURE) flow/common/picture.tcl > $(ECO_LEVEL)/6_final_picture.log 2>&1
