source flow/common/platform.tcl
source $::env(PNR_HOOKS)
source flow/common/report.tcl
source flow/$::env(DESIGN)/setup.tcl
set out $::env(BUILD_DIR)/$design

read_corner_libraries {ss ff}
read_db $out/3_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
aim_at_signoff
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
estimate_by_rules $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $route_adjustment {
    set_global_routing_layer_adjustment $layers $share
}

global_route -congestion_report_file $out/4_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 4_grt_first 1 {ss ff}

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage 4_grt 1 {ss ff}
write_db $out/4_grt.odb
write_def $out/4_grt.def
