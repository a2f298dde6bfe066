# usage: LOOP_RUN=signoff/mts_slice LOOP_REPORT=loop_slack.txt sta -no_init -exit scripts/loop_slack.tcl
set run $::env(LOOP_RUN)
set report_file $::env(LOOP_REPORT)
set corner SS
set ::env(SIGNOFF_MODE) func

# the result registers of S7 that the loop leaves from and returns to
set loop_starts {u_lanes.s7_*}
set loop_ends {u_lanes.s7_seq* u_lanes.s7_gap* u_lanes.s7_state_gap*}

set out [open $report_file w]
# the libraries set the time unit, so slack is turned into ns
proc ns {value} {
    expr {[sta::time_ui_sta $value] * 1e9}
}

proc finish {verdict text} {
    global out
    puts $out "$verdict $text"
    close $out
    puts "$verdict $text"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {[catch {
    set netlist $run/layout/final.v
    set spef $run/parasitics/$corner.spef
    foreach file [list $netlist $spef] {
        if {![file readable $file]} {
            error "$file is missing"
        }
    }

    set macro_masters {fakeregfile_128x64}
    set block_views {}
    source flow/common/platform.tcl
    suppress_msg 1212
    read_libraries [string tolower $corner]
    read_verilog $netlist
    link_design mts_slice
    read_spef $spef

    set ::clock_tree_built 1
    read_sdc constraints/mts_slice.sdc
    set_propagated_clock [all_clocks]
    # set_load in the constraints is timed only once the parasitics are read again
    read_spef $spef

    set from [get_cells -quiet $loop_starts]
    set to [get_cells -quiet $loop_ends]
    if {[llength $from] == 0 || [llength $to] == 0} {
        error "no register matches $loop_starts or $loop_ends"
    }
    set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
    if {[llength $paths] == 0} {
        error "no timed path runs from $loop_starts to $loop_ends"
    }
    set path [lindex $paths 0]
    set slack [ns [get_property $path slack]]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
} message]} {
    finish FAIL "loop slack cannot be measured: $message"
}

puts $out "run $run"
puts $out "registers [llength $from] from, [llength $to] endpoints to"
puts $out [format "design_setup_wns_ns %.4f" [ns [worst_slack -max]]]
puts $out [format "loop_setup_slack_ns %.4f" $slack]
puts $out "loop_path $start -> $end"
puts $out ""
with_output_to_variable text [list report_checks -path_delay max -from $from -to $to -format full_clock_expanded -fields {fanout capacitance slew} -digits 4]
puts $out $text
if {$slack < 0} {
    finish FAIL [format "loop slack %.4f ns at SS in func, from %s" $slack $start]
}
finish PASS [format "loop slack %.4f ns at SS in func, from %s" $slack $start]
