# clock arrivals of the flat design by level and across the spine, for example
# make clock-spread CLOCK_SPREAD_OFFSETS="u_spine_hub.g_res=40"
CLOCK_SPREAD_TOLERANCE ?= 5
CLOCK_SPREAD_OFFSETS ?=
CLOCK_SPREAD_CORNERS := SS FF
CLOCK_SPREAD_DIR = $(REPORTS_DIR)/clock_spread

.PHONY: clock-spread clock-spread-selftest $(addprefix clock-spread-,$(CLOCK_SPREAD_CORNERS))

# the old report goes first, so that a session that dies leaves no verdict behind
clock_spread_session = rm -f $(2)/$(1).txt; FLAT_CORNER=$(1) SPREAD_REPORT=$(2)/$(1).txt \
	SPREAD_TOLERANCE=$(3) SPREAD_OFFSETS="$(4)" $(5) \
	FLAT_TOP=$(RUN_mts_top) FLAT_HUB=$(RUN_mts_hub) FLAT_SLICE=$(RUN_mts_slice) FLAT_SPEF=$(FLAT_DIR)/stitched_$(1).spef \
	$(REPORT_STA) scripts/clock_spread.tcl > $(2)/$(1).log 2>&1

$(addprefix clock-spread-,$(CLOCK_SPREAD_CORNERS)): clock-spread-%: $(FLAT_DIR)/stitched_%.spef
	@mkdir -p $(CLOCK_SPREAD_DIR)
	-$(call clock_spread_session,$*,$(CLOCK_SPREAD_DIR),$(CLOCK_SPREAD_TOLERANCE),$(CLOCK_SPREAD_OFFSETS))

clock-spread: $(addprefix clock-spread-,$(CLOCK_SPREAD_CORNERS))
	@{ for corner in $(CLOCK_SPREAD_CORNERS); do \
		tail -1 $(CLOCK_SPREAD_DIR)/$$corner.txt 2>/dev/null | grep '^[A-Z]* clock spread ' \
			|| echo "FAIL clock spread func $$corner did not run"; \
	done; \
	for corner in $(CLOCK_SPREAD_CORNERS); do \
		echo; echo "$$corner"; sed -n '/^top_own_mean_ps /,$$p' $(CLOCK_SPREAD_DIR)/$$corner.txt 2>/dev/null | sed '$$d'; \
	done; } > $(REPORTS_DIR)/clock_spread.txt
	cat $(REPORTS_DIR)/clock_spread.txt
	test $$(grep -c '^PASS clock spread ' $(REPORTS_DIR)/clock_spread.txt) -eq $(words $(CLOCK_SPREAD_CORNERS))

# Failure test: u_slice2 is clocked 60 ps later at SS, and the check must name it and no other.
# The tolerance is widened to 30 ps, so that every partition passes before the injection on
# layouts whose partitions sit up to about 25 ps off, and the injection is twice that.
CLOCK_SPREAD_SELFTEST_DIR = $(CLOCK_SPREAD_DIR)/selftest
CLOCK_SPREAD_SELFTEST_TOLERANCE ?= 30

clock-spread-selftest: $(FLAT_DIR)/stitched_SS.spef
	rm -rf $(CLOCK_SPREAD_SELFTEST_DIR) && mkdir -p $(CLOCK_SPREAD_SELFTEST_DIR)
	! { $(call clock_spread_session,SS,$(CLOCK_SPREAD_SELFTEST_DIR),$(CLOCK_SPREAD_SELFTEST_TOLERANCE),,SPREAD_INJECT=u_slice2=60); }
	awk -v tolerance=$(CLOCK_SPREAD_SELFTEST_TOLERANCE) '/before the injection/ { before = 1 } \
		before && $$1 == "u_slice2" && $$2 == "clk" { found = 1; within = ($$9 <= tolerance && $$9 >= -tolerance); exit } \
		END { exit !(found && within) }' $(CLOCK_SPREAD_SELFTEST_DIR)/SS.txt
	grep -q '^injected: mean of u_slice2 on clk moved by +60.00 ps$$' $(CLOCK_SPREAD_SELFTEST_DIR)/SS.txt
	tail -1 $(CLOCK_SPREAD_SELFTEST_DIR)/SS.txt | \
		grep -q '^FAIL clock spread func SS, with 60 ps injected at u_slice2: outside [0-9.]* ps of the top.s own mean: u_slice2 +[0-9.]* ps$$'
	@echo "clock-spread-selftest: the check failed on u_slice2 alone, clocked 60 ps late, as it must"
