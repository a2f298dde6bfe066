source flow/common/platform.tcl
source $::env(PNR_HOOKS)
source flow/common/pins.tcl
source flow/common/grid.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
source flow/$::env(DESIGN)/setup.tcl
set out $::env(BUILD_DIR)/$design

read_physical
read_libraries ss
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
estimate_by_rules $platform_dir/rcx_patterns.rules

initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

suppress_message PPL 70
source flow/$design/floorplan.tcl

set unplaced [unplaced_pins]
if {[llength $unplaced] > 0} {
    error "the floorplan leaves [llength $unplaced] pins unplaced: [lrange $unplaced 0 9]"
}

scan_swap
connect_supplies

report_stage 1_floorplan 0
write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
