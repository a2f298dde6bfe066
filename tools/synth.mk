# synthesis of each level with gatesyn (tools/synth.tcl)

GATESYN ?= gatesyn
SYNTH_THREADS ?= 4
BUILD_DIR ?= build

# the slice is mapped at high effort, best of four draws, so that it starts within a point of
# its 62% utilization in the outline that was fixed before the idle-power clock gates were added
SYNTH_OPTIONS_mts_slice ?= -effort high -tries 4

COMMON_RTL := $(sort $(wildcard rtl/common/*.v))
HUB_RTL := $(sort $(wildcard rtl/hub/*.v))
SLICE_RTL := $(sort $(wildcard rtl/slice/*.v))
TOP_RTL := $(sort $(wildcard rtl/top/*.v))

# the top sees the partitions as black boxes, so only their port lists are read
PARTITION_TOPS := rtl/hub/mts_hub.v rtl/slice/mts_slice.v

# timing views of the hardened partitions: the top is synthesized only once the partitions'
# layouts have written them, so that a clean build and a later one give the same netlist
PARTITION_VIEWS := $(BUILD_DIR)/mts_hub/abstract.done $(BUILD_DIR)/mts_slice/abstract.done
PARTITION_LIBS := $(BUILD_DIR)/mts_hub/mts_hub_ss.lib $(BUILD_DIR)/mts_slice/mts_slice_ss.lib

.PHONY: synth synth-hub synth-slice synth-top synth-slice-lanes2 FORCE
FORCE:

synth: synth-hub synth-slice synth-top
synth-hub: $(BUILD_DIR)/mts_hub/synth/mts_hub.v
synth-slice: $(BUILD_DIR)/mts_slice/synth/mts_slice.v
synth-top: $(BUILD_DIR)/mts_top/synth/mts_top.v
synth-slice-lanes2: $(BUILD_DIR)/mts_slice/synth_lanes2/mts_slice.v

# $(call synth_inputs,FILES,SETTINGS) writes the hash of the files' contents and the settings,
# and touches the stamp only when that hash changes, so a netlist is rebuilt only on a real change
define synth_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1) tools/synth.tcl /opt/signoff/sdc.tcl; echo '$(2)'; $(GATESYN) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run_synth,TOP,FILES,SDC,PARAMS,BLACKBOX,LIBS)
define run_synth
	@echo "synthesis of $(1) $(4)"
	@rm -rf $(@D)/stages
	@SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(@D)' \
	SYNTH_PARAMS='$(4)' SYNTH_BLACKBOX='$(5)' SYNTH_BLOCK_LIBS='$(6)' SYNTH_THREADS='$(SYNTH_THREADS)' \
	SYNTH_OPTIONS='$(SYNTH_OPTIONS_$(1))' \
	$(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -o 'FLOW-04[012]\] .*' $(@D)/synth.log | sed 's/^/estimate      /' >> $(@D)/$(1).summary.txt
	@cat $(@D)/$(1).summary.txt
endef

HUB_FILES := $(COMMON_RTL) $(HUB_RTL)
SLICE_FILES := $(COMMON_RTL) $(SLICE_RTL)
TOP_FILES := $(COMMON_RTL) $(TOP_RTL) $(PARTITION_TOPS)

$(BUILD_DIR)/mts_hub/synth/inputs.sha256: FORCE
	$(call synth_inputs,$(HUB_FILES) constraints/mts_hub.sdc,hub)

$(BUILD_DIR)/mts_hub/synth/mts_hub.v: $(BUILD_DIR)/mts_hub/synth/inputs.sha256
	$(call run_synth,mts_hub,$(HUB_FILES),constraints/mts_hub.sdc,,,)

$(BUILD_DIR)/mts_slice/synth/inputs.sha256: FORCE
	$(call synth_inputs,$(SLICE_FILES) constraints/mts_slice.sdc,slice $(SYNTH_OPTIONS_mts_slice))

$(BUILD_DIR)/mts_slice/synth/mts_slice.v: $(BUILD_DIR)/mts_slice/synth/inputs.sha256
	$(call run_synth,mts_slice,$(SLICE_FILES),constraints/mts_slice.sdc,,,)

# the smallest sizing of the slice, for its cell count only
$(BUILD_DIR)/mts_slice/synth_lanes2/inputs.sha256: FORCE
	$(call synth_inputs,$(SLICE_FILES) constraints/mts_slice.sdc,slice LANES=2 $(SYNTH_OPTIONS_mts_slice))

$(BUILD_DIR)/mts_slice/synth_lanes2/mts_slice.v: $(BUILD_DIR)/mts_slice/synth_lanes2/inputs.sha256
	$(call run_synth,mts_slice,$(SLICE_FILES),constraints/mts_slice.sdc,LANES=2,,)

$(BUILD_DIR)/mts_top/synth/inputs.sha256: FORCE $(PARTITION_VIEWS)
	$(call synth_inputs,$(TOP_FILES) constraints/mts_top.sdc $(PARTITION_LIBS),top)

$(BUILD_DIR)/mts_top/synth/mts_top.v: $(BUILD_DIR)/mts_top/synth/inputs.sha256
	$(call run_synth,mts_top,$(TOP_FILES),constraints/mts_top.sdc,,mts_hub mts_slice,$(PARTITION_LIBS))
