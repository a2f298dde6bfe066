source flow/common/platform.tcl
# an ECO level (DESIGN) takes the settings and the cell name of its base (BASE)
set level $::env(DESIGN)
if {[info exists ::env(BASE)]} {
    source flow/$::env(BASE)/setup.tcl
} else {
    source flow/$level/setup.tcl
}
set out $::env(BUILD_DIR)/$level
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

# The registers' mean late clock latency behind the clock pin, by which the top
# hangs the pin on its tree; the top compares it with the late arrival at its own
# registers, so both carry the late derate.
set sum 0.0
set pins [all_registers -clock clk -clock_pins]
foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
}
set file [open $out/${design}_${corner}_latency.txt w]
puts $file [format "clk %.1f" [expr {$sum / [llength $pins]}]]
close $file
