# hand-off views of both revisions: the top's timing views with laypnr, their parasitics with
# openroad, the SDC of each mode with sta

HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_VIEWS ?= $(BUILD_DIR)/handoff_views
HANDOFF_REQUIRE_PASS ?= 1
HANDOFF_THREADS ?= 4
HANDOFF_PNR ?= laypnr -threads $(HANDOFF_THREADS) -no_splash -exit
HANDOFF_EXTRACT ?= openroad -threads $(HANDOFF_THREADS) -no_splash -exit
HANDOFF_STA ?= sta -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_LEVELS := mts_slice mts_hub mts_top

# the configuration that signs off each level of each revision
HANDOFF_base_mts_slice := mts_slice
HANDOFF_base_mts_hub := mts_hub
HANDOFF_base_mts_top := mts_top
HANDOFF_eco_mts_slice := mts_slice_eco
HANDOFF_eco_mts_hub := mts_hub
HANDOFF_eco_mts_top := mts_top_eco
HANDOFF_CONFIGS := mts_slice mts_hub mts_top mts_slice_eco mts_top_eco

# each configuration's sign-off run and layout folder
HANDOFF_RUN_mts_slice ?= $(BUILD_DIR)/signoff/mts_slice
HANDOFF_RUN_mts_hub ?= $(BUILD_DIR)/signoff/mts_hub
HANDOFF_RUN_mts_top ?= $(BUILD_DIR)/signoff/mts_top
HANDOFF_RUN_mts_slice_eco ?= $(BUILD_DIR)/signoff/mts_slice_eco
HANDOFF_RUN_mts_top_eco ?= $(BUILD_DIR)/signoff/mts_top_eco
HANDOFF_LAYOUT_mts_slice ?= $(BUILD_DIR)/mts_slice
HANDOFF_LAYOUT_mts_hub ?= $(BUILD_DIR)/mts_hub
HANDOFF_LAYOUT_mts_top ?= $(BUILD_DIR)/mts_top
HANDOFF_LAYOUT_mts_slice_eco ?= $(BUILD_DIR)/mts_slice_eco
HANDOFF_LAYOUT_mts_top_eco ?= $(BUILD_DIR)/mts_top_eco

# The top's views are written in a folder of their own that links the partitions' views of its
# revision, since abstract.tcl and platform.tcl find every level under one BUILD_DIR. Both tops
# are read from the base top's database, of which the ECO top's DEF is a copy.
HANDOFF_SLICE_mts_top = $(HANDOFF_LAYOUT_mts_slice)
HANDOFF_SLICE_mts_top_eco = $(HANDOFF_LAYOUT_mts_slice_eco)
HANDOFF_ABSTRACT_mts_slice = $(HANDOFF_LAYOUT_mts_slice)
HANDOFF_ABSTRACT_mts_hub = $(HANDOFF_LAYOUT_mts_hub)
HANDOFF_ABSTRACT_mts_slice_eco = $(HANDOFF_LAYOUT_mts_slice_eco)
HANDOFF_ABSTRACT_mts_top = $(HANDOFF_VIEWS)/mts_top/mts_top
HANDOFF_ABSTRACT_mts_top_eco = $(HANDOFF_VIEWS)/mts_top_eco/mts_top
partition_views = $(1)/$(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).lib)

# A key holds the sums of a job's inputs and is rewritten only when they change. The inputs are
# hashed in the recipe, not named as prerequisites, so that no layout rule is ever started here.
define handoff_key
@mkdir -p $(dir $@)
@{ md5sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

HANDOFF_TOP_INPUTS = $(HANDOFF_LAYOUT_$(1))/6_final.def $(HANDOFF_LAYOUT_mts_top)/6_final.odb \
	$(call partition_views,$(HANDOFF_LAYOUT_mts_hub),mts_hub) $(call partition_views,$(HANDOFF_SLICE_$(1)),mts_slice) \
	$(PNR_COMMON) flow/mts_top/setup.tcl flow/stages/extract.tcl flow/stages/abstract.tcl \
	constraints/mts_top.sdc scripts/handoff_top_views.sdc

# an input that changed while a job ran leaves its output unused
handoff_unchanged = head -n -1 $(1) | md5sum -c --quiet - || { echo "an input changed while $(2) was written; run again"; rm -f $(3); exit 1; }
handoff_same_def = @cmp -s $(1) $(2) || { echo "$(1) differs from $(2), whose database the views read"; exit 1; }

define handoff_top_views
$(HANDOFF_VIEWS)/$(1)/mts_top/abstract.key: handoff-always
	$$(call handoff_key,$(HANDOFF_TOP_INPUTS),views in mode $(VIEW_MODE) at $(HANDOFF_CORNERS))

$(HANDOFF_VIEWS)/$(1)/mts_top/abstract.done: $(HANDOFF_VIEWS)/$(1)/mts_top/abstract.key
	$(if $(filter-out mts_top,$(1)),$(call handoff_same_def,$(HANDOFF_LAYOUT_$(1))/6_final.def,$(HANDOFF_LAYOUT_mts_top)/6_final.def))
	ln -sfn $(abspath $(HANDOFF_LAYOUT_mts_hub)) $(HANDOFF_VIEWS)/$(1)/mts_hub
	ln -sfn $(abspath $(HANDOFF_SLICE_$(1))) $(HANDOFF_VIEWS)/$(1)/mts_slice
	ln -sfn $(abspath $(HANDOFF_LAYOUT_mts_top))/6_final.odb $(HANDOFF_VIEWS)/$(1)/mts_top/6_final.odb
	BUILD_DIR=$(HANDOFF_VIEWS)/$(1) DESIGN=mts_top DEF=$(HANDOFF_LAYOUT_$(1))/6_final.def SPEF=$(HANDOFF_VIEWS)/$(1)/mts_top/6_final.spef \
		$(HANDOFF_EXTRACT) flow/stages/extract.tcl > $(HANDOFF_VIEWS)/$(1)/mts_top/extract.log 2>&1
	$(foreach corner,$(HANDOFF_CORNERS),CORNER=$(corner) MTS_TIMING_VIEWS=1 SIGNOFF_MODE=$(VIEW_MODE) \
		BUILD_DIR=$(HANDOFF_VIEWS)/$(1) PNR_HOOKS=$(PNR_HOOKS) DESIGN=mts_top SDC=scripts/handoff_top_views.sdc \
		$(HANDOFF_PNR) flow/stages/abstract.tcl > $(HANDOFF_VIEWS)/$(1)/mts_top/abstract_$(corner).log 2>&1 &&) true
	@$(call handoff_unchanged,$$<,the views of $(1),)
	md5sum $(call partition_views,$(HANDOFF_VIEWS)/$(1)/mts_top,mts_top) > $$@
endef

$(eval $(call handoff_top_views,mts_top))
$(eval $(call handoff_top_views,mts_top_eco))

# SDC of each mode, from the constraints on the netlist and parasitics that the sign-off read.
# laypnr's write_sdc chose other reference registers for the port budgets than sta, which takes
# the constraint helper's OpenSTA branch as the sign-off's timing does, and tied each driving
# cell to the slow library's name.
HANDOFF_BUILD_mts_top = $(HANDOFF_VIEWS)/mts_top
HANDOFF_BUILD_mts_top_eco = $(HANDOFF_VIEWS)/mts_top_eco
HANDOFF_BLOCKS_mts_top = $(call partition_views,$(HANDOFF_LAYOUT_mts_hub),mts_hub) $(call partition_views,$(HANDOFF_SLICE_mts_top),mts_slice)
HANDOFF_BLOCKS_mts_top_eco = $(call partition_views,$(HANDOFF_LAYOUT_mts_hub),mts_hub) $(call partition_views,$(HANDOFF_SLICE_mts_top_eco),mts_slice)
HANDOFF_SPEF_ss := SS
HANDOFF_SPEF_tt := TT
HANDOFF_SPEF_ff := FF

HANDOFF_SDC_INPUTS = $(HANDOFF_RUN_$(1))/layout/final.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RUN_$(1))/parasitics/$(HANDOFF_SPEF_$(corner)).spef) \
	$(HANDOFF_BLOCKS_$(1)) constraints/$(2).sdc scripts/handoff_sdc.tcl flow/common/platform.tcl flow/$(2)/setup.tcl

define handoff_sdc
$(HANDOFF_VIEWS)/sdc/$(1)/$(2)_$(3).key: handoff-always $(if $(HANDOFF_BUILD_$(1)),$(HANDOFF_VIEWS)/$(1)/mts_top/abstract.done)
	$$(call handoff_key,$(HANDOFF_SDC_INPUTS),run $(HANDOFF_RUN_$(1)) mode $(3))

$(HANDOFF_VIEWS)/sdc/$(1)/$(2)_$(3).sdc: $(HANDOFF_VIEWS)/sdc/$(1)/$(2)_$(3).key
	SIGNOFF_MODE=$(3) LEVEL=$(2) RUN=$(HANDOFF_RUN_$(1)) BUILD_DIR=$(or $(HANDOFF_BUILD_$(1)),$(BUILD_DIR)) SDC_OUT=$$@ \
		$(HANDOFF_STA) scripts/handoff_sdc.tcl > $(HANDOFF_VIEWS)/sdc/$(1)/$(2)_$(3).log 2>&1 || \
		{ tail -3 $(HANDOFF_VIEWS)/sdc/$(1)/$(2)_$(3).log; exit 1; }
	@$(call handoff_unchanged,$$<,$$@,$$@)
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,mts_slice,mts_slice,$(mode))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,mts_hub,mts_hub,$(mode))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,mts_top,mts_top,$(mode))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,mts_slice_eco,mts_slice,$(mode))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,mts_top_eco,mts_top,$(mode))))

# every view of one level of one revision, as REVISION:LEVEL:KIND:CONFIG:SOURCE:ORIGINS, where
# ORIGINS are the files, joined by +, whose hashes the sign-off runs may have recorded (= the
# source, - none)
handoff_top = $(filter mts_top%,$(3))
handoff_level = \
	--view $(1):$(2):gds:$(3):$(HANDOFF_LAYOUT_$(3))/6_final.gds:=+$(HANDOFF_LAYOUT_$(3))/6_final.def \
	--$(if $(handoff_top),made,view) $(1):$(2):lef:$(3):$(HANDOFF_ABSTRACT_$(3))/$(2).lef:$(if $(handoff_top),$(HANDOFF_LAYOUT_$(3))/6_final.def,=) \
	$(foreach corner,$(HANDOFF_CORNERS),--$(if $(handoff_top),made,view) \
		$(1):$(2):liberty_$(corner):$(3):$(HANDOFF_ABSTRACT_$(3))/$(2)_$(corner).lib:$(if $(handoff_top),$(HANDOFF_LAYOUT_$(3))/6_final.def,=)) \
	--view $(1):$(2):netlist:$(3):$(HANDOFF_RUN_$(3))/layout/final.v:- \
	$(foreach corner,$(HANDOFF_CORNERS),--view $(1):$(2):spef_$(corner):$(3):$(HANDOFF_RUN_$(3))/parasitics/$(HANDOFF_SPEF_$(corner)).spef:-) \
	$(foreach mode,$(HANDOFF_MODES),--made $(1):$(2):sdc_$(mode):$(3):$(HANDOFF_VIEWS)/sdc/$(3)/$(2)_$(mode).sdc:constraints/$(2).sdc) \
	$(if $(handoff_top),--needs $(3):$(HANDOFF_LAYOUT_$(3))/6_final.def --needs $(3):$(HANDOFF_LAYOUT_mts_top)/6_final.odb)

HANDOFF_ARGS = --out $(HANDOFF_DIR) --require-pass $(HANDOFF_REQUIRE_PASS) --merges mts_top=mts_hub,mts_slice \
	$(foreach config,$(HANDOFF_CONFIGS),--run $(config)=$(HANDOFF_RUN_$(config))) \
	$(foreach revision,base eco,$(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(revision),$(level),$(HANDOFF_$(revision)_$(level)))))

.PHONY: handoff handoff-views handoff-always
handoff-always:

handoff-views: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_VIEWS)/sdc/mts_slice/mts_slice_$(mode).sdc \
		$(HANDOFF_VIEWS)/sdc/mts_hub/mts_hub_$(mode).sdc $(HANDOFF_VIEWS)/sdc/mts_top/mts_top_$(mode).sdc \
		$(HANDOFF_VIEWS)/sdc/mts_slice_eco/mts_slice_$(mode).sdc $(HANDOFF_VIEWS)/sdc/mts_top_eco/mts_top_$(mode).sdc) \
	$(HANDOFF_VIEWS)/mts_top/mts_top/abstract.done $(HANDOFF_VIEWS)/mts_top_eco/mts_top/abstract.done

# Sources and verdicts are checked before anything is written, and again as they are gathered.
# The views are written one job at a time, since the hub's SDC session takes about 4 GB.
handoff:
	@python3 scripts/handoff_manifest.py check $(HANDOFF_ARGS)
	@$(MAKE) -j1 --no-print-directory handoff-views
	@python3 scripts/handoff_manifest.py gather $(HANDOFF_ARGS)
