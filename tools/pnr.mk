# layout with laypnr, pictures with openroad

PNR_THREADS ?= 8
PNR ?= laypnr -threads $(PNR_THREADS) -no_splash -exit
PICTURE ?= QT_QPA_PLATFORM=offscreen openroad -threads $(PNR_THREADS) -no_splash -exit
LAYOUT_CHECK ?= openroad -no_splash -exit
BUILD_DIR ?= build

NETLIST_mts_slice ?= $(BUILD_DIR)/mts_slice/synth/mts_slice.v
NETLIST_mts_hub ?= $(BUILD_DIR)/mts_hub/synth/mts_hub.v
NETLIST_mts_top ?= $(BUILD_DIR)/mts_top/synth/mts_top.v
SDC_mts_slice ?= constraints/mts_slice.sdc
SDC_mts_hub ?= constraints/mts_hub.sdc
SDC_mts_top ?= constraints/mts_top.sdc

PNR_LEVELS := mts_slice mts_hub mts_top
PNR_COMMON := $(wildcard flow/common/*.tcl)
VIEW_CORNERS := ss ff tt
VIEW_MODE ?= func

.PHONY: place-slice place-hub place-top abstract-slice abstract-hub check-layout-slice check-layout-hub check-layout-top pnr-always
place-slice: $(BUILD_DIR)/mts_slice/2_place.png
place-hub: $(BUILD_DIR)/mts_hub/2_place.png
place-top: $(BUILD_DIR)/mts_top/2_place.png
abstract-slice: $(BUILD_DIR)/mts_slice/abstract.done
abstract-hub: $(BUILD_DIR)/mts_hub/abstract.done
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
BUILD_DIR=$(BUILD_DIR) DESIGN=$(1) NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) \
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

$(BUILD_DIR)/$(1)/2_place.def: $(BUILD_DIR)/$(1)/2_place.odb

$(BUILD_DIR)/$(1)/2_place.png: $(BUILD_DIR)/$(1)/2_place.odb flow/common/picture.tcl
	BUILD_DIR=$(BUILD_DIR) DESIGN=$(1) DEF=$(BUILD_DIR)/$(1)/2_place.def IMAGE=$$@ \
		$(PICTURE) flow/common/picture.tcl > $(BUILD_DIR)/$(1)/2_place_picture.log 2>&1

# timing views, one session a corner, from constraints without the input drivers
$(BUILD_DIR)/$(1)/abstract.key: pnr-always $(BUILD_DIR)/$(1)/2_place.key flow/stages/abstract.tcl
	$$(call content_key,views in mode $(VIEW_MODE) at $(VIEW_CORNERS))

$(BUILD_DIR)/$(1)/abstract.done: $(BUILD_DIR)/$(1)/abstract.key $(BUILD_DIR)/$(1)/2_place.odb
	$$(foreach corner,$(VIEW_CORNERS),CORNER=$$(corner) MTS_TIMING_VIEWS=1 SIGNOFF_MODE=$(VIEW_MODE) \
		$$(call stage,$(1),abstract_$$(corner),abstract) &&) true
	md5sum $(BUILD_DIR)/$(1)/$(1).lef $(BUILD_DIR)/$(1)/$(1)_*.lib > $$@
endef

$(eval $(call level_rules,mts_slice,))
$(eval $(call level_rules,mts_hub,))
$(eval $(call level_rules,mts_top,$(BUILD_DIR)/mts_slice/abstract.done $(BUILD_DIR)/mts_hub/abstract.done))

pnr-always:
