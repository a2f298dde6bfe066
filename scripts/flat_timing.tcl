# usage: FLAT_MODE=func FLAT_CORNER=SS FLAT_REPORT=func_SS.txt FLAT_TOP=DIR FLAT_HUB=DIR FLAT_SLICE=DIR \
#   FLAT_SPEF=SS.spef sta -no_init -exit scripts/flat_timing.tcl
# each DIR is a level's sign-off output folder, and FLAT_SPEF their parasitics stitched into one
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)
set path_count 10

set out [open $report_file w]
proc finish {verdict text} {
    global out
    puts $out "$verdict $text"
    close $out
    puts "$verdict $text"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# the libraries set the time unit, so slack is turned into ns
proc ns {value} {
    expr {[sta::time_ui_sta $value] * 1e9}
}

if {[catch {
    source scripts/flat_design.tcl

    progress "timing"
    set setup_wns [ns [worst_slack -max]]
    set setup_tns [ns [total_negative_slack -max]]
    set hold_wns [ns [worst_slack -min]]
    set hold_tns [ns [total_negative_slack -min]]
} message]} {
    finish FAIL "flat timing $mode $corner cannot run: $message"
}

puts $out "mode $mode"
puts $out "corner $corner"
foreach {level folder} [list mts_top $::env(FLAT_TOP) mts_hub $::env(FLAT_HUB) mts_slice $::env(FLAT_SLICE)] {
    puts $out "input $level $folder"
}
puts $out [format "setup_wns_ns %.4f" $setup_wns]
puts $out [format "setup_tns_ns %.4f" $setup_tns]
puts $out [format "hold_wns_ns %.4f" $hold_wns]
puts $out [format "hold_tns_ns %.4f" $hold_tns]

# annotation
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set file [open [file rootname $report_file].annotation w]
puts $file $text
close $file
set unannotated {}
set partial {}
set section ""
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated_count]} {
        set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial_count]} {
        set section partial
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> pin]} {
        lappend unannotated $pin
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> pin]} {
        lappend partial $pin
    } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
    } elseif {[string trim $line] ne ""} {
        finish FAIL "flat timing $mode $corner: unparsed annotation line: $line"
    }
}
if {![info exists unannotated_count] || ![info exists partial_count]
    || $unannotated_count != [llength $unannotated] || $partial_count != [llength $partial]} {
    finish FAIL "flat timing $mode $corner: the annotation report does not add up"
}

# A driver with no net on its output, or whose net reaches no other pin, has no wire to
# annotate, so it is counted and passed. The levels hold both kinds (HB1 cells fed by a TIELO
# cell with their output open, and in the ECO slice the unused outputs of three full adders).
# Every other unannotated driver fails the session.
set open_outputs 0
set unloaded_outputs 0
set unexplained {}
foreach name $unannotated {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        lappend unexplained $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {{} NULL}} {
        incr open_outputs
    } elseif {[llength [get_pins -quiet -of_objects $net]] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0} {
        incr unloaded_outputs
    } else {
        lappend unexplained $name
    }
}
puts $out "drivers with an open output: $open_outputs"
puts $out "drivers whose net has no load: $unloaded_outputs"
puts $out "other unannotated drivers: [llength $unexplained] [lrange $unexplained 0 9]"
puts $out "partially unannotated drivers: [llength $partial] [lrange $partial 0 9]"
set missing [expr {[llength $unexplained] + [llength $partial]}]

foreach {side name} {max setup min hold} {
    puts $out "worst $name endpoints"
    with_output_to_variable text [list report_checks -path_delay $side -group_path_count $path_count -format end -digits 4]
    puts $out $text
}
foreach side {max min} {
    with_output_to_variable text [list report_checks -path_delay $side -format full_clock_expanded -fields {fanout capacitance slew} -digits 4]
    puts $out $text
}

set verdict [format "flat timing %s %s: setup %.4f ns, hold %.4f ns, %d drivers not annotated" \
    $mode $corner $setup_wns $hold_wns $missing]
if {$setup_wns < 0 || $hold_wns < 0 || $missing > 0} {
    finish FAIL $verdict
}
finish PASS $verdict
