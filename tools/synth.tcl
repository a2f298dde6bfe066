proc setting {name {default ""}} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
set sdc [setting SYNTH_SDC]
set rtl_files [setting SYNTH_FILES]
if {$top eq "" || $out eq "" || $sdc eq "" || $rtl_files eq ""} {
    error "synth.tcl needs SYNTH_TOP, SYNTH_OUT, SYNTH_SDC and SYNTH_FILES"
}
file mkdir $out

set_thread_count [setting SYNTH_THREADS 4]

# libraries: slow corner, LVT first; flops and clock gates come from LVT alone, as the scan swap expects
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# hardened partitions, once the layout has written their views
foreach lib [setting SYNTH_BLOCK_LIBS] {
    read_liberty $lib
}

# macros last, because their Liberty is in ns and pF and the first file sets the units
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# every flop must have a scan twin for the swap after the floorplan
set_dont_use {
    *DFFHQx4_ASAP7*
    *DFFLQx4_ASAP7*
    *DFFASRHQN*_ASAP7*
    *DHLx*_ASAP7*
    *DLLx*_ASAP7*
    *SDFH*_ASAP7*
    *SDFL*_ASAP7*
}

# sources
set rtl_options [list -top $top]
foreach parameter [setting SYNTH_PARAMS] {
    lappend rtl_options -parameter $parameter
}
foreach module [setting SYNTH_BLACKBOX] {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$rtl_files

# registers pair by name with the RTL for the sign-off's register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints of the functional mode
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $sdc

# port budgets count from the registers' mean clock arrival, so the tree's
# depth must not be added to the port paths as gatesyn does by default
foreach clock [all_clocks] {
    set_clock_latency 0 $clock
}

# the wrapper's clock gates stay as instantiated, also those tied open
set gates [get_cells -hierarchical -quiet *u_icg*]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out/stages {*}[setting SYNTH_OPTIONS]

report_results > $out/$top.results.txt
report_cell_usage > $out/$top.cells.txt
report_estimate > $out/$top.estimate.txt
report_checks -path_count 20 > $out/$top.paths.txt
write_netlist $out/$top.v

# summary of the level's own cells: logic cells leave out buffers and ties
set counts [dict create cells 0 logic 0 flops 0 gates 0 macros 0 partitions 0 slvt 0]
set area 0.0
foreach line [split [read [set channel [open $out/$top.cells.txt]]] \n] {
    if {[regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> number cell_area cell] && $cell ne "cells"} {
        if {[regexp {^mts_} $cell]} {
            dict incr counts partitions $number
            continue
        }
        dict incr counts cells $number
        set area [expr {$area + $cell_area}]
        if {![regexp {^(BUF|TIE|HB)} $cell]} { dict incr counts logic $number }
        if {[regexp {^(DFF|SDF)} $cell]} { dict incr counts flops $number }
        if {[regexp {^ICG} $cell]} { dict incr counts gates $number }
        if {[regexp {^fakeregfile} $cell]} { dict incr counts macros $number }
        if {[regexp {_SL$} $cell]} { dict incr counts slvt $number }
    }
}
close $channel
set summary [open $out/$top.summary.txt w]
puts $summary [format "level         %s %s" $top [setting SYNTH_PARAMS]]
puts $summary [format "cells         %d" [dict get $counts cells]]
puts $summary [format "logic cells   %d" [dict get $counts logic]]
puts $summary [format "flops         %d" [dict get $counts flops]]
puts $summary [format "clock gates   %d" [dict get $counts gates]]
puts $summary [format "macros        %d" [dict get $counts macros]]
puts $summary [format "partitions    %d" [dict get $counts partitions]]
puts $summary [format "area um2      %.1f" $area]
puts $summary [format "slvt share    %.1f%%" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
puts $summary [format "slack, unbuffered nets, ideal clocks  %.1f ps" [worst_slack -max]]
close $summary
