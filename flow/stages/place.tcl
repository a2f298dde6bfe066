source flow/common/platform.tcl
source $::env(PNR_HOOKS)
source flow/common/scan.tcl
source flow/common/report.tcl
source flow/$::env(DESIGN)/setup.tcl
set out $::env(BUILD_DIR)/$design

read_libraries ss
read_db $out/1_floorplan.odb
read_sdc $::env(SDC)
aim_at_signoff
source $platform_dir/setRC.tcl
estimate_by_rules $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

# chains follow the first placement, so their wires stay short; the tree
# stage stitches them again by clock leaf
scan_stitch $scan_chains $scan_first $scan_limit $scan_last_excluded $out/2_place_chains.txt
file copy -force $out/2_place_chains.txt $out/scan_chains.txt

# every switching port gets a buffer of its own, which keeps inner loads off
# the port nets that the timing views describe
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 2_place
write_db $out/2_place.odb
write_def $out/2_place.def
