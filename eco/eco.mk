# functional eco: a copy of the checkout with every eco/NN-*.patch applied in order

ECO_TREE ?= $(BUILD_DIR)/eco/tree
ECO_PATCHES = $(sort $(wildcard $(CURDIR)/eco/[0-9][0-9]-*.patch))

ECO_TREE_NEW = $(abspath $(ECO_TREE)).new

# The tree is made aside and only changed files are copied in, so that runs reading the tree
# meanwhile see no gap and unchanged files keep their dates; the tree's build folder stays.
.PHONY: eco-tree
eco-tree:
	rm -rf $(ECO_TREE_NEW)
	mkdir -p $(ECO_TREE_NEW) $(ECO_TREE)
	git ls-files -z | tar --null -T - -cf $(ECO_TREE_NEW).tar
	tar -xf $(ECO_TREE_NEW).tar -C $(ECO_TREE_NEW)
	rm $(ECO_TREE_NEW).tar

# no fuzz, so a patch that no longer fits the base stops the target
	@for patch in $(ECO_PATCHES); do \
		echo "eco-tree: $$(basename $$patch)"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_TREE_NEW) -i $$patch || \
			{ echo "eco-tree: $$(basename $$patch) does not apply"; exit 1; }; \
	done
	@cd $(ECO_TREE_NEW) && find . -type f | while read -r file; do \
		cmp -s "$$file" "$(abspath $(ECO_TREE))/$$file" || \
			{ mkdir -p "$$(dirname "$(abspath $(ECO_TREE))/$$file")" && cp "$$file" "$(abspath $(ECO_TREE))/$$file"; }; \
	done
	@cd $(abspath $(ECO_TREE)) && find . -path ./build -prune -o -type f -print | while read -r file; do \
		[ -f "$(ECO_TREE_NEW)/$$file" ] || rm "$$file"; \
	done
	rm -rf $(ECO_TREE_NEW)
	@echo "eco-tree: $(words $(ECO_PATCHES)) patches applied in $(ECO_TREE)"

# own checks of the ECO revision, run in the ECO tree on a folder that holds the ECO slice in the
# base slice's place beside the base hub and top, with the ECO runs of the sign-off
ECO_OWN ?= $(abspath $(BUILD_DIR))/eco/own
ECO_SIGNOFF_RUNS ?= $(abspath $(BUILD_DIR))/signoff
ECO_OWN_CHECKS = scan-shift chain-lengths slvt-share idle-power loop-slack flat-timing ir-sum
ECO_SLICE_VIEWS = 6_final.odb 6_final.def 6_final.spef 6_final.gds mts_slice.lef abstract.done \
	$(foreach corner,ss tt ff,mts_slice_$(corner).lib mts_slice_$(corner)_latency.txt)

.PHONY: eco-own-levels eco-own-checks
eco-own-levels: eco-tree
	rm -rf $(ECO_OWN) && mkdir -p $(ECO_OWN)/mts_slice
	ln -s $(abspath $(BUILD_DIR))/mts_hub $(ECO_OWN)/mts_hub
	ln -s $(abspath $(BUILD_DIR))/mts_top $(ECO_OWN)/mts_top
	$(foreach file,$(ECO_SLICE_VIEWS),ln -s $(abspath $(ECO_LEVEL))/$(file) $(ECO_OWN)/mts_slice/$(file) &&) true
	ln -s $(abspath $(BUILD_DIR))/mts_slice/1_floorplan_summary.txt $(ECO_OWN)/mts_slice/
	python3 scripts/eco_chains.py $(BUILD_DIR)/mts_slice/scan_chains.txt $(ECO_LEVEL)/eco_report.txt \
		> $(ECO_OWN)/mts_slice/scan_chains.txt

# idle power twice, with the new bit clear and set in every slice; every check runs, and the
# target fails if any did
eco-own-checks: eco-own-levels
	cd $(ECO_TREE) && status=0; \
	export BUILD_DIR=$(ECO_OWN) RUN_mts_slice=$(ECO_SIGNOFF_RUNS)/mts_slice_eco \
		RUN_mts_hub=$(ECO_SIGNOFF_RUNS)/mts_hub RUN_mts_top=$(ECO_SIGNOFF_RUNS)/mts_top_eco; \
	CI_LOG_DIR=$(ECO_OWN)/checks scripts/ci.sh $(ECO_OWN_CHECKS) || status=1; \
	POWER_DIR=$(ECO_OWN)/power_numbering POWER_PLUSARGS=+drop_numbering \
		CI_LOG_DIR=$(ECO_OWN)/checks_numbering scripts/ci.sh idle-power || status=1; \
	exit $$status

# The ECO leaves the hub and the top as they are: the top's DEF is the base's, and the top's and
# the hub's cells are drawn alike in both GDS files, with the slice left out of the comparison.
# The same comparison of the two slices must find the change.
.PHONY: eco-unchanged eco-unchanged-selftest
eco-unchanged: $(BUILD_DIR)/mts_top_eco/6_final.gds
	cmp $(BUILD_DIR)/mts_top/6_final.def $(ECO_TOP)/6_final.def
	$(PYTHON_EXE) scripts/gds_cells_equal.py $(BUILD_DIR)/mts_top/6_final.gds $(ECO_TOP)/6_final.gds \
		--cell mts_top --skip mts_slice

eco-unchanged-selftest: $(BUILD_DIR)/mts_slice/6_final.gds $(BUILD_DIR)/mts_slice_eco/6_final.gds
	! $(PYTHON_EXE) scripts/gds_cells_equal.py $(BUILD_DIR)/mts_slice/6_final.gds $(ECO_LEVEL)/6_final.gds \
		--cell mts_slice > $(ECO_LEVEL)/unchanged_selftest.txt
	grep -q '^FAIL mts_slice: the placed cells differ' $(ECO_LEVEL)/unchanged_selftest.txt
	@echo "eco-unchanged-selftest: the comparison found the ECO slice's change, as it must"

# the ECO tree's bench: every base run in lockstep with the reference that make lockstep gives it
# (the new bit stays clear in them), then the ECO runs
.PHONY: eco-bench
eco-bench: eco-tree
	cd $(ECO_TREE) && GIT_DIR=$(CURDIR)/.git CI_LOG_DIR=$(abspath $(BUILD_DIR))/eco/bench \
		scripts/ci.sh lockstep eco-bench-sim

# The ECO top's layout is a copy of the base top's, which the sign-off refuses as a frozen start,
# so its start is the base top's final netlist, written here from the DEF. The ECO top's run then
# needs no base top run beside it.
eco-top: $(BUILD_DIR)/mts_top_eco/base_top.v

$(BUILD_DIR)/mts_top_eco/base_top.v: $(BUILD_DIR)/mts_top/6_final.def scripts/write_netlist.tcl
	@mkdir -p $(@D)
	BUILD_DIR=$(BUILD_DIR) DESIGN=mts_top DEF=$< NETLIST=$@ \
		$(LAYOUT_CHECK) scripts/write_netlist.tcl > $(@D)/base_top.log 2>&1
