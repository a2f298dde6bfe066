source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/report.tcl
source flow/$::env(DESIGN)/setup.tcl
set out $::env(BUILD_DIR)/$design

read_libraries ss
read_db $out/1_floorplan.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

# chains follow the first placement, so their wires stay short
scan_stitch $scan_chains $scan_first $scan_limit $scan_last_excluded $out/scan_chains.txt

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 2_place
write_db $out/2_place.odb
write_def $out/2_place.def
