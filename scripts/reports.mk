# own figures beside the sign-off: flat timing, the assign loop, the summed static drop,
# utilization and the channels between the slices

REPORTS_DIR = $(BUILD_DIR)/reports
SIGNOFF_RUNS ?= $(BUILD_DIR)/signoff
RUN_mts_top ?= $(SIGNOFF_RUNS)/mts_top
RUN_mts_hub ?= $(SIGNOFF_RUNS)/mts_hub
RUN_mts_slice ?= $(SIGNOFF_RUNS)/mts_slice
REPORT_THREADS ?= 2
REPORT_STA ?= sta -no_init -threads $(REPORT_THREADS) -exit

# each mode and corner in a session of its own; make -j2 runs them in pairs
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
FLAT_DIR = $(REPORTS_DIR)/flat

# the specification's shares of the 3% drop per rail
IR_TOP_PCT ?= 2
IR_PARTITION_PCT ?= 1
IR_RAIL_PCT ?= 3

# starting utilization of the partitions, and the top's placed DEF that the layout check reads
TOP_PLACED_DEF ?= $(BUILD_DIR)/mts_top/2_place.def
UTILIZATION_mts_slice ?= 62
UTILIZATION_mts_hub ?= 64
UTILIZATION_TOLERANCE ?= 1.0

.PHONY: hold-buffers reports flat-timing loop-slack ir-sum floorplan-figures ir-sum-selftest floorplan-figures-selftest flat-timing-selftest $(addprefix flat-timing-,$(FLAT_SESSIONS))
reports: flat-timing loop-slack ir-sum floorplan-figures

# one SPEF per corner, with the partitions' nets merged into the top's across their pins
flat_stitch = python3 scripts/spef_stitch.py --top $(1) --partition u_hub=$(2) \
	$(foreach index,0 1 2 3,--partition u_slice$(index)=$(3)) --out $(4) --report $(basename $(4)).txt

# the stitched file is made again when the content of its inputs changes, whichever runs they come from
.PHONY: flat-inputs-always
$(FLAT_DIR)/stitched_%.key: flat-inputs-always
	@mkdir -p $(FLAT_DIR)
	md5sum $(RUN_mts_top)/parasitics/$*.spef $(RUN_mts_hub)/parasitics/$*.spef $(RUN_mts_slice)/parasitics/$*.spef \
		scripts/spef_stitch.py > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.SECONDARY: $(FLAT_DIR)/stitched_SS.key $(FLAT_DIR)/stitched_FF.key
$(FLAT_DIR)/stitched_%.spef: $(FLAT_DIR)/stitched_%.key
	$(call flat_stitch,$(RUN_mts_top)/parasitics/$*.spef,$(RUN_mts_hub)/parasitics/$*.spef,$(RUN_mts_slice)/parasitics/$*.spef,$(basename $@).partial.spef) || { tail -1 $(basename $@).partial.txt; exit 1; }
	mv $(basename $@).partial.txt $(basename $@).txt
	mv $(basename $@).partial.spef $@

$(foreach session,$(FLAT_SESSIONS),$(eval flat-timing-$(session): $(FLAT_DIR)/stitched_$(word 2,$(subst _, ,$(session))).spef))

# a session that fails leaves its verdict in its file, and the summary judges all four
flat_session = FLAT_MODE=$(word 1,$(subst _, ,$(1))) FLAT_CORNER=$(word 2,$(subst _, ,$(1))) FLAT_REPORT=$(2)/$(1).txt \
	FLAT_TOP=$(RUN_mts_top) FLAT_HUB=$(RUN_mts_hub) FLAT_SLICE=$(RUN_mts_slice) FLAT_SPEF=$(3) \
	$(REPORT_STA) scripts/flat_timing.tcl > $(2)/$(1).log 2>&1

$(addprefix flat-timing-,$(FLAT_SESSIONS)): flat-timing-%:
	@mkdir -p $(FLAT_DIR)
	-$(call flat_session,$*,$(FLAT_DIR),$(FLAT_DIR)/stitched_$(word 2,$(subst _, ,$*)).spef)

flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))
	{ for session in $(FLAT_SESSIONS); do tail -1 $(FLAT_DIR)/$$session.txt 2>/dev/null || echo "FAIL flat timing $$session did not run"; done; \
		for session in $(FLAT_SESSIONS); do echo; cat $(FLAT_DIR)/$$session.txt 2>/dev/null; done; } > $(REPORTS_DIR)/flat_timing.txt
	head -4 $(REPORTS_DIR)/flat_timing.txt
	test $$(head -4 $(REPORTS_DIR)/flat_timing.txt | grep -c '^PASS flat timing') -eq 4

loop-slack:
	@mkdir -p $(REPORTS_DIR)
	LOOP_RUN=$(RUN_mts_slice) LOOP_REPORT=$(REPORTS_DIR)/loop_slack.txt \
		$(REPORT_STA) scripts/loop_slack.tcl > $(REPORTS_DIR)/loop_slack.log 2>&1 || { tail -1 $(REPORTS_DIR)/loop_slack.log; exit 1; }
	head -5 $(REPORTS_DIR)/loop_slack.txt

ir-sum:
	@mkdir -p $(REPORTS_DIR)
	python3 scripts/ir_sum.py --top $(RUN_mts_top)/report.json \
		--partition mts_hub=$(RUN_mts_hub)/report.json --partition mts_slice=$(RUN_mts_slice)/report.json \
		--top-limit $(IR_TOP_PCT) --partition-limit $(IR_PARTITION_PCT) --rail-limit $(IR_RAIL_PCT) \
		--out $(REPORTS_DIR)/ir_sum.txt

# The channels and the die ratio are judged by the layout check on the top's placed DEF, which
# runs here again. The figures add the starting and final utilization and list the channels.
define floorplan_figures
BUILD_DIR=$(BUILD_DIR) LEVEL=mts_top DEF=$(2) CHAINS=$(BUILD_DIR)/mts_top/scan_chains.txt SDC=constraints/mts_top.sdc \
	openroad -no_splash -exit scripts/check_floorplan.tcl > $(1)/layout_check_mts_top.log 2>&1; \
python3 scripts/floorplan_figures.py \
	$(foreach level,mts_slice mts_hub,--partition $(level):$(UTILIZATION_$(level)):$(BUILD_DIR)/$(level)/1_floorplan_summary.txt:$(RUN_$(level))/report.json) \
	--start-tolerance $(UTILIZATION_TOLERANCE) --top-def $(2) --channel-block mts_slice:$(BUILD_DIR)/mts_slice/mts_slice.lef \
	--layout-check $(1)/layout_check_mts_top.log --out $(1)/floorplan_figures.txt
endef

floorplan-figures:
	@mkdir -p $(REPORTS_DIR)
	$(call floorplan_figures,$(REPORTS_DIR),$(TOP_PLACED_DEF))

# failure tests: a slice over its share of the drop, and a slice moved 5 um east
ir-sum-selftest:
	rm -rf $(REPORTS_DIR)/ir_selftest && mkdir -p $(REPORTS_DIR)/ir_selftest
	python3 -c 'import json, sys; [json.dump({"checks": {"ir": {"status": "pass", "items": [{"name": "drop/" + rail, "status": "pass", "text": value + " % (at most 3)"} for rail, value in zip(("VDD", "VSS"), values.split(","))]}}}, open(sys.argv[1] + "/" + level + ".json", "w")) for level, values in (arg.split("=") for arg in sys.argv[2:])]' \
		$(REPORTS_DIR)/ir_selftest mts_top=1.8,1.2 mts_hub=0.9,0.5 mts_slice=1.3,0.6
	! python3 scripts/ir_sum.py --top $(REPORTS_DIR)/ir_selftest/mts_top.json \
		--partition mts_hub=$(REPORTS_DIR)/ir_selftest/mts_hub.json --partition mts_slice=$(REPORTS_DIR)/ir_selftest/mts_slice.json \
		--top-limit $(IR_TOP_PCT) --partition-limit $(IR_PARTITION_PCT) --rail-limit $(IR_RAIL_PCT) \
		--out $(REPORTS_DIR)/ir_selftest/ir_sum.txt
	grep -q '^VDD *mts_top+mts_slice *3.100 .*FAIL$$' $(REPORTS_DIR)/ir_selftest/ir_sum.txt
	@echo "ir-sum-selftest: the sum failed on the slice's drop, as it must"

floorplan-figures-selftest:
	rm -rf $(REPORTS_DIR)/floorplan_selftest && mkdir -p $(REPORTS_DIR)/floorplan_selftest
	awk '$$1 == "-" && $$2 == "u_slice3" && $$3 == "mts_slice" { $$7 += 5000 } { print }' \
		$(TOP_PLACED_DEF) > $(REPORTS_DIR)/floorplan_selftest/mts_top.def
	! { $(call floorplan_figures,$(REPORTS_DIR)/floorplan_selftest,$(REPORTS_DIR)/floorplan_selftest/mts_top.def); }
	grep -q '^FAIL the channel east of u_slice2 ' $(REPORTS_DIR)/floorplan_selftest/floorplan_figures.txt
	@echo "floorplan-figures-selftest: the channel check failed on the moved slice, as it must"

# failure test: the slice's port net of clk is left out, so the slice's clock root has no
# parasitics in u_slice0 to u_slice3
FLAT_SELFTEST_DIR = $(REPORTS_DIR)/flat_selftest

flat-timing-selftest:
	rm -rf $(FLAT_SELFTEST_DIR) && mkdir -p $(FLAT_SELFTEST_DIR)
	awk '/^\*NAME_MAP/ { names = 1 } /^\*PORTS/ { names = 0 } names && $$2 == "clk" { port = $$1 } \
		/^\*D_NET/ { skip = ($$2 == port) } !skip { print } /^\*END/ { skip = 0 }' \
		$(RUN_mts_slice)/parasitics/SS.spef > $(FLAT_SELFTEST_DIR)/mts_slice_SS.spef
	! grep -q '^\*P clk ' $(FLAT_SELFTEST_DIR)/mts_slice_SS.spef
	$(call flat_stitch,$(RUN_mts_top)/parasitics/SS.spef,$(RUN_mts_hub)/parasitics/SS.spef,$(FLAT_SELFTEST_DIR)/mts_slice_SS.spef,$(FLAT_SELFTEST_DIR)/stitched_SS.spef)
	grep -q '^no port net for u_slice0:clk ' $(FLAT_SELFTEST_DIR)/stitched_SS.txt
	-$(call flat_session,func_SS,$(FLAT_SELFTEST_DIR),$(FLAT_SELFTEST_DIR)/stitched_SS.spef)
	tail -1 $(FLAT_SELFTEST_DIR)/func_SS.txt | grep -q '^FAIL flat timing func SS: .*, [1-9][0-9]* drivers not annotated$$'
	@echo "flat-timing-selftest: the session failed on the missing port net, as it must"

# hold buffers of a stage's database at some levels, by the path that they delay, for example
# make hold-buffers HOLD_STAGE=3_cts HOLD_LEVELS=mts_hub. A missing database fails, and so does one
# that is older than its stage's key, which make writes when the stage's inputs change.
HOLD_STAGE ?= 6_final
HOLD_LEVELS ?= mts_slice mts_hub mts_top
HOLD_DIR = $(REPORTS_DIR)/hold_buffers

hold-buffers:
	@mkdir -p $(HOLD_DIR)
	@set -e; for level in $(HOLD_LEVELS); do \
		db=$(BUILD_DIR)/$$level/$(HOLD_STAGE).odb; key=$(BUILD_DIR)/$$level/$(HOLD_STAGE).key; \
		report=$(HOLD_DIR)/$${level}_$(HOLD_STAGE).txt; rm -f $$report; \
		test -f $$db || { echo "FAIL hold buffers: no database $$db"; exit 1; }; \
		if [ -f $$key ] && [ $$key -nt $$db ]; then echo "FAIL hold buffers: $$db is older than its key $$key"; exit 1; fi; \
		HOLD_DB=$$db HOLD_REPORT=$$report $(PNR) scripts/hold_buffers.tcl > $${report%.txt}.log 2>&1 \
			|| { tail -5 $${report%.txt}.log; exit 1; }; \
		test -s $$report || { echo "FAIL hold buffers: no report from $$db"; exit 1; }; \
		echo "$$level $(HOLD_STAGE)"; cat $$report; \
	done
