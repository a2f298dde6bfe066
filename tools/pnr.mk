# layout with laypnr; pictures, extraction and the layout check with openroad; the GDS merge with KLayout

PNR_THREADS ?= 8
PNR ?= laypnr -threads $(PNR_THREADS) -no_splash -exit
PICTURE ?= QT_QPA_PLATFORM=offscreen openroad -threads $(PNR_THREADS) -no_splash -exit
LAYOUT_CHECK ?= openroad -no_splash -exit
EXTRACT ?= openroad -threads $(PNR_THREADS) -no_splash -exit
BUILD_DIR ?= build

NETLIST_mts_slice ?= $(BUILD_DIR)/mts_slice/synth/mts_slice.v
NETLIST_mts_hub ?= $(BUILD_DIR)/mts_hub/synth/mts_hub.v
NETLIST_mts_top ?= $(BUILD_DIR)/mts_top/synth/mts_top.v
SDC_mts_slice ?= constraints/mts_slice.sdc
SDC_mts_hub ?= constraints/mts_hub.sdc
SDC_mts_top ?= constraints/mts_top.sdc

PNR_LEVELS := mts_slice mts_hub mts_top
ASAP7 := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
KLAYOUT_TEMPLATE := $(ASAP7)/KLayout/asap7.lyt
KLAYOUT_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KLAYOUT_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACROS_mts_slice := fakeregfile_128x64
MACROS_mts_hub := fakeregfile_64x64
MACROS_mts_top := fakeregfile_128x64 fakeregfile_64x64
BLOCKS_mts_top := mts_hub mts_slice
PNR_HOOKS ?= tools/pnr_hooks.tcl
PNR_COMMON := $(wildcard flow/common/*.tcl) $(PNR_HOOKS)
VIEW_CORNERS := ss ff tt
VIEW_MODE ?= func

.PHONY: place-slice place-hub place-top abstract-slice abstract-hub check-layout-slice check-layout-hub check-layout-top pnr-always
.PHONY: cts-slice cts-hub cts-top groute-slice groute-hub groute-top route-slice route-hub route-top
.PHONY: final-slice final-hub final-top gds-slice gds-hub gds-top judge-slice judge-hub judge-top
.PHONY: ir-slice ir-hub ir-top
place-slice: $(BUILD_DIR)/mts_slice/2_place.png
place-hub: $(BUILD_DIR)/mts_hub/2_place.png
place-top: $(BUILD_DIR)/mts_top/2_place.png
cts-slice cts-hub cts-top: cts-%: $(BUILD_DIR)/mts_%/3_cts.png
groute-slice groute-hub groute-top: groute-%: $(BUILD_DIR)/mts_%/4_grt.odb
route-slice route-hub route-top: route-%: $(BUILD_DIR)/mts_%/5_route.png
final-slice final-hub final-top: final-%: $(BUILD_DIR)/mts_%/6_final.png
gds-slice gds-hub gds-top: gds-%: $(BUILD_DIR)/mts_%/6_final.gds
abstract-slice: $(BUILD_DIR)/mts_slice/abstract.done
ir-slice ir-hub ir-top: ir-%: $(BUILD_DIR)/mts_%/6_final_ir.txt
abstract-hub: $(BUILD_DIR)/mts_hub/abstract.done

# timing of a saved stage in the functional mode, as the sign-off reads it
JUDGE_STAGE ?= 2_place
judge-slice judge-hub judge-top: judge-%: $(BUILD_DIR)/mts_%/$(JUDGE_STAGE).odb $(if $(filter 5_route 6_final,$(JUDGE_STAGE)),$(BUILD_DIR)/mts_%/$(JUDGE_STAGE).spef)
	BUILD_DIR=$(BUILD_DIR) PNR_HOOKS=$(PNR_HOOKS) DESIGN=mts_$* STAGE=$(JUDGE_STAGE) SDC=$(SDC_mts_$*) \
		$(PNR) flow/stages/timing.tcl > $(BUILD_DIR)/mts_$*/$(JUDGE_STAGE)_func.log 2>&1
	cat $(BUILD_DIR)/mts_$*/$(JUDGE_STAGE)_func.txt
check-layout-slice check-layout-hub check-layout-top: check-layout-%: $(BUILD_DIR)/mts_%/2_place.def
	BUILD_DIR=$(BUILD_DIR) LEVEL=mts_$* DEF=$< CHAINS=$(BUILD_DIR)/mts_$*/scan_chains.txt SDC=$(SDC_mts_$*) \
		$(LAYOUT_CHECK) scripts/check_floorplan.tcl

# A stage's key holds the sums of its inputs and its settings and is rewritten
# only when they change, so a stage runs again when its inputs' contents change, not their dates.
define content_key
@mkdir -p $(dir $@)
@{ md5sum $(filter-out pnr-always,$^); echo '$(1)'; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

define stage
BUILD_DIR=$(BUILD_DIR) PNR_HOOKS=$(PNR_HOOKS) DESIGN=$(1) NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) \
	$(PNR) flow/stages/$(3).tcl > $(BUILD_DIR)/$(1)/$(2).log 2>&1
endef

define level_rules
$(BUILD_DIR)/$(1)/1_floorplan.key: pnr-always $(NETLIST_$(1)) $(SDC_$(1)) $(PNR_COMMON) \
		flow/stages/floorplan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(2)
	$$(call content_key)

$(BUILD_DIR)/$(1)/1_floorplan.odb: $(BUILD_DIR)/$(1)/1_floorplan.key
	$$(call stage,$(1),1_floorplan,floorplan)

$(BUILD_DIR)/$(1)/2_place.key: pnr-always $(BUILD_DIR)/$(1)/1_floorplan.key $(PNR_COMMON) flow/stages/place.tcl
	$$(call content_key)

$(BUILD_DIR)/$(1)/2_place.odb: $(BUILD_DIR)/$(1)/2_place.key $(BUILD_DIR)/$(1)/1_floorplan.odb
	$$(call stage,$(1),2_place,place)

# each stage writes its DEF with its database; the empty recipes make make look at the DEF again
$(BUILD_DIR)/$(1)/2_place.def: $(BUILD_DIR)/$(1)/2_place.odb
	@true

$(BUILD_DIR)/$(1)/3_cts.key: pnr-always $(BUILD_DIR)/$(1)/2_place.key $(PNR_COMMON) flow/stages/cts.tcl flow/$(1)/clock.tcl
	$$(call content_key)

$(BUILD_DIR)/$(1)/3_cts.odb: $(BUILD_DIR)/$(1)/3_cts.key $(BUILD_DIR)/$(1)/2_place.odb
	$$(call stage,$(1),3_cts,cts)

$(BUILD_DIR)/$(1)/3_cts.def: $(BUILD_DIR)/$(1)/3_cts.odb
	@true

$(BUILD_DIR)/$(1)/4_grt.key: pnr-always $(BUILD_DIR)/$(1)/3_cts.key $(PNR_COMMON) flow/stages/groute.tcl
	$$(call content_key)

$(BUILD_DIR)/$(1)/4_grt.odb: $(BUILD_DIR)/$(1)/4_grt.key $(BUILD_DIR)/$(1)/3_cts.odb
	$$(call stage,$(1),4_grt,groute)

$(BUILD_DIR)/$(1)/5_route.key: pnr-always $(BUILD_DIR)/$(1)/4_grt.key $(PNR_COMMON) flow/stages/route.tcl
	$$(call content_key)

$(BUILD_DIR)/$(1)/5_route.odb: $(BUILD_DIR)/$(1)/5_route.key $(BUILD_DIR)/$(1)/4_grt.odb
	$$(call stage,$(1),5_route,route)

$(BUILD_DIR)/$(1)/5_route.def: $(BUILD_DIR)/$(1)/5_route.odb
	@true

$(BUILD_DIR)/$(1)/6_final.key: pnr-always $(BUILD_DIR)/$(1)/5_route.key $(PNR_COMMON) flow/stages/final.tcl
	$$(call content_key)

$(BUILD_DIR)/$(1)/6_final.odb: $(BUILD_DIR)/$(1)/6_final.key $(BUILD_DIR)/$(1)/5_route.odb $(BUILD_DIR)/$(1)/5_route.spef
	$$(call stage,$(1),6_final,final)

$(BUILD_DIR)/$(1)/6_final.def: $(BUILD_DIR)/$(1)/6_final.odb
	@true

# parasitics by the extractor that the sign-off uses
$(BUILD_DIR)/$(1)/%.spef: $(BUILD_DIR)/$(1)/%.odb flow/stages/extract.tcl
	BUILD_DIR=$(BUILD_DIR) DESIGN=$(1) DEF=$(BUILD_DIR)/$(1)/$$*.def SPEF=$$@ \
		$(EXTRACT) flow/stages/extract.tcl > $(BUILD_DIR)/$(1)/$$*_extract.log 2>&1

$(BUILD_DIR)/$(1)/%.png: $(BUILD_DIR)/$(1)/%.odb flow/common/picture.tcl
	BUILD_DIR=$(BUILD_DIR) DESIGN=$(1) DEF=$(BUILD_DIR)/$(1)/$$*.def IMAGE=$$@ \
		$(PICTURE) flow/common/picture.tcl > $(BUILD_DIR)/$(1)/$$*_picture.log 2>&1

# the layout merged with the cells' own GDS by KLayout; the fakeregfiles have none
$(BUILD_DIR)/$(1)/klayout.lyt: $(KLAYOUT_TEMPLATE) $(foreach block,$(BLOCKS_$(1)),$(BUILD_DIR)/$(block)/abstract.done)
	@mkdir -p $$(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
		--lef-files $(KLAYOUT_LEFS) $(foreach macro,$(MACROS_$(1)),$(ASAP7)/lef/$(macro).lef) \
		$(foreach block,$(BLOCKS_$(1)),$$$$(realpath $(BUILD_DIR)/$(block)/$(block).lef)) \
		--reference-dir $$$$(realpath $(BUILD_DIR)/$(1))

$(BUILD_DIR)/$(1)/6_final.gds: $(BUILD_DIR)/$(1)/6_final.def $(BUILD_DIR)/$(1)/klayout.lyt $(foreach block,$(BLOCKS_$(1)),$(BUILD_DIR)/$(block)/6_final.gds)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$$(realpath $$<) \
		-rd in_files="$(KLAYOUT_GDS) $(foreach block,$(BLOCKS_$(1)),$(BUILD_DIR)/$(block)/6_final.gds)" \
		-rd seal_file= -rd out_file=$$@ -rd tech_file=$(BUILD_DIR)/$(1)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/$(1)/6_final_gds.log 2>&1

# static drop estimate of the final layout; the top takes each partition's estimated power.
# It runs in openroad on the DEF: laypnr's drop analysis took a partition's current at fewer
# points than the sign-off's, and read the hub's supply pins at 11.7 mV where sign-off read 4.4.
$(BUILD_DIR)/$(1)/6_final_ir.txt: $(BUILD_DIR)/$(1)/6_final.def $(BUILD_DIR)/$(1)/6_final.spef flow/stages/ir.tcl \
		$(foreach block,$(BLOCKS_$(1)),$(BUILD_DIR)/$(block)/6_final_ir.txt)
	BUILD_DIR=$(BUILD_DIR) DESIGN=$(1) SDC=$(SDC_$(1)) \
		$(EXTRACT) flow/stages/ir.tcl > $(BUILD_DIR)/$(1)/6_final_ir.log 2>&1

# timing views, one session a corner, from the final layout, its extracted parasitics and
# constraints without the input drivers
$(BUILD_DIR)/$(1)/abstract.key: pnr-always $(BUILD_DIR)/$(1)/6_final.key flow/stages/abstract.tcl
	$$(call content_key,views in mode $(VIEW_MODE) at $(VIEW_CORNERS))

$(BUILD_DIR)/$(1)/abstract.done: $(BUILD_DIR)/$(1)/abstract.key $(BUILD_DIR)/$(1)/6_final.odb $(BUILD_DIR)/$(1)/6_final.spef
	$$(foreach corner,$(VIEW_CORNERS),CORNER=$$(corner) MTS_TIMING_VIEWS=1 SIGNOFF_MODE=$(VIEW_MODE) \
		$$(call stage,$(1),abstract_$$(corner),abstract) &&) true
	md5sum $(BUILD_DIR)/$(1)/$(1).lef $(BUILD_DIR)/$(1)/$(1)_*.lib $(BUILD_DIR)/$(1)/$(1)_*_latency.txt > $$@
endef

$(eval $(call level_rules,mts_slice,))
$(eval $(call level_rules,mts_hub,))
$(eval $(call level_rules,mts_top,$(BUILD_DIR)/mts_slice/abstract.done $(BUILD_DIR)/mts_hub/abstract.done))

pnr-always:
