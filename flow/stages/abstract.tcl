source flow/common/platform.tcl
source flow/$::env(DESIGN)/setup.tcl
set out $::env(BUILD_DIR)/$design
set corner $::env(CORNER)

read_libraries $corner
read_db $out/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $out/6_final.spef

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
