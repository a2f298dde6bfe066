source flow/common/platform.tcl
source flow/$::env(DESIGN)/setup.tcl
set out $::env(BUILD_DIR)/$design
set corner $::env(CORNER)

read_libraries $corner
read_db $out/2_place.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
