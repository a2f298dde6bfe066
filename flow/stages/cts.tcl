source flow/common/platform.tcl
source $::env(PNR_HOOKS)
source flow/common/grid.tcl
source flow/common/clock.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
source flow/$::env(DESIGN)/setup.tcl
set out $::env(BUILD_DIR)/$design

read_corner_libraries {ss ff}
read_db $out/2_place.odb
read_sdc $::env(SDC)
aim_at_signoff
source $platform_dir/setRC.tcl
estimate_by_rules $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/$design/clock.tcl

# chains by clock leaf, now that the leaves stand
file copy -force $out/2_place_chains.txt $out/scan_chains.txt
scan_restitch $out/scan_chains.txt $scan_last_excluded

# port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
aim_at_signoff
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 3_cts 1 {ss ff}
report_clock_skew > $out/3_cts_skew.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $out/3_cts_hold.rpt
write_db $out/3_cts.odb
write_def $out/3_cts.def
