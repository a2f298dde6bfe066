# the project's own checks of the SLVT share and the chain lengths, and the failure
# tests of these and of the idle power figure

CHECKS_DIR = $(BUILD_DIR)/checks
CHECK_LEVELS := mts_slice mts_hub mts_top
SLVT_LIMIT_PCT ?= 32
CHAIN_LIMIT ?= 950
CHAIN_CLOCKS := clk ring_clk

.PHONY: slvt-share chain-lengths slvt-share-selftest chain-lengths-selftest idle-power-selftest

# the netlists of each level's latest layout, as the scan shift check writes them
slvt-share: scan-netlist-slice scan-netlist-hub scan-netlist-top
	@mkdir -p $(CHECKS_DIR)
	tclsh scripts/slvt_share.tcl $(CHECKS_DIR)/slvt_share.txt $(SLVT_LIMIT_PCT) \
		$(foreach level,$(CHECK_LEVELS),$(BUILD_DIR)/scan/$(level)/netlist.v)

chain-lengths:
	@mkdir -p $(CHECKS_DIR)
	tclsh scripts/chain_lengths.tcl $(CHECKS_DIR)/chain_lengths.txt $(CHAIN_LIMIT) "$(CHAIN_CLOCKS)" \
		$(foreach level,$(CHECK_LEVELS),$(BUILD_DIR)/$(level)/scan_chains.txt)

# a slice netlist with every LVT cell renamed to SLVT must fail
slvt-share-selftest: scan-netlist-slice
	rm -rf $(CHECKS_DIR)/slvt_selftest && mkdir -p $(CHECKS_DIR)/slvt_selftest
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(BUILD_DIR)/scan/mts_slice/netlist.v > $(CHECKS_DIR)/slvt_selftest/mts_slice.v
	! tclsh scripts/slvt_share.tcl $(CHECKS_DIR)/slvt_selftest/slvt_share.txt $(SLVT_LIMIT_PCT) $(CHECKS_DIR)/slvt_selftest/mts_slice.v
	grep -q '^mts_slice .* FAIL$$' $(CHECKS_DIR)/slvt_selftest/slvt_share.txt
	@echo "slvt-share-selftest: the check failed on the renamed netlist, as it must"

# the slice's chains 0 and 1 joined into one chain over the limit must fail
chain-lengths-selftest:
	rm -rf $(CHECKS_DIR)/chain_selftest && mkdir -p $(CHECKS_DIR)/chain_selftest
	awk 'NR == FNR { if ($$1 == "chain" && $$2 <= 1) total += $$4; next } \
		/^chain 1 / { next } /^chain 0 / { $$4 = total } { print }' \
		$(BUILD_DIR)/mts_slice/scan_chains.txt $(BUILD_DIR)/mts_slice/scan_chains.txt > $(CHECKS_DIR)/chain_selftest/scan_chains.txt
	! tclsh scripts/chain_lengths.tcl $(CHECKS_DIR)/chain_selftest/chain_lengths.txt $(CHAIN_LIMIT) "$(CHAIN_CLOCKS)" \
		$(CHECKS_DIR)/chain_selftest/scan_chains.txt
	grep -q '^FAIL .*chain 0 holds [0-9]* flops, over $(CHAIN_LIMIT)' $(CHECKS_DIR)/chain_selftest/chain_lengths.txt
	@echo "chain-lengths-selftest: the check failed on the joined chain, as it must"

# the figures of the last idle power run without the workload of one slice copy must fail
idle-power-selftest:
	rm -rf $(CHECKS_DIR)/power_selftest && mkdir -p $(CHECKS_DIR)/power_selftest
	$(foreach level,$(CHECK_LEVELS),grep -v '^workload .*/u_slice3 ' $(BUILD_DIR)/power/$(level).txt \
		> $(CHECKS_DIR)/power_selftest/$(level).txt;) true
	! tclsh scripts/idle_ratio.tcl $(CHECKS_DIR)/power_selftest/idle_ratio.txt 100 \
		$(foreach level,$(CHECK_LEVELS),$(CHECKS_DIR)/power_selftest/$(level).txt)
	grep -q '^FAIL mts_slice mts_tb/dut/u_slice3 lacks a run' $(CHECKS_DIR)/power_selftest/idle_ratio.txt
	@echo "idle-power-selftest: the check failed on the missing copy, as it must"

# the slice's placed layout with one bank mirrored, so that its pins face the wrong way, must fail
.PHONY: check-layout-selftest
check-layout-selftest:
	rm -rf $(CHECKS_DIR)/layout_selftest && mkdir -p $(CHECKS_DIR)/layout_selftest
	sed 's/^\(    - u_banks.g_bank\\\[2\\\].u_ram.u_ram fakeregfile_128x64 + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FN ;/' \
		$(BUILD_DIR)/mts_slice/2_place.def > $(CHECKS_DIR)/layout_selftest/2_place.def
	! cmp -s $(BUILD_DIR)/mts_slice/2_place.def $(CHECKS_DIR)/layout_selftest/2_place.def
	! BUILD_DIR=$(BUILD_DIR) LEVEL=mts_slice DEF=$(CHECKS_DIR)/layout_selftest/2_place.def \
		CHAINS=$(BUILD_DIR)/mts_slice/scan_chains.txt SDC=constraints/mts_slice.sdc \
		openroad -no_splash -exit scripts/check_floorplan.tcl > $(CHECKS_DIR)/layout_selftest/check.log 2>&1
	grep -q 'FAIL u_banks.g_bank.*2.*u_ram.u_ram has its pins facing' $(CHECKS_DIR)/layout_selftest/check.log
	@echo "check-layout-selftest: the check failed on the mirrored bank, as it must"
