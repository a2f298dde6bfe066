source flow/common/platform.tcl
source $::env(PNR_HOOKS)
source flow/common/report.tcl
source flow/$::env(DESIGN)/setup.tcl
set out $::env(BUILD_DIR)/$design
set rules $platform_dir/rcx_patterns.rules

read_corner_libraries {ss ff}
read_db $out/4_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
aim_at_signoff
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
estimate_by_rules $rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $out/5_route_first_drc.rpt -verbose 1
repair_routed $hold_margin $rules
puts "route violations [count_route_violations $out/5_route_drc.rpt]"
check_antennas -report_file $out/5_route_antenna.rpt

# the database and DEF are written before extraction, which drops the router's patches
write_db $out/5_route.odb
write_def $out/5_route.def

extract_exact $rules
report_stage 5_route 1 {ss ff}
