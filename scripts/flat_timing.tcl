# usage: FLAT_MODE=func FLAT_CORNER=SS FLAT_REPORT=func_SS.txt FLAT_TOP=DIR FLAT_HUB=DIR FLAT_SLICE=DIR \
#   FLAT_SPEF=SS.spef sta -no_init -exit scripts/flat_timing.tcl
# each DIR is a level's sign-off output folder, and FLAT_SPEF their parasitics stitched into one
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)
set path_count 10
set ::env(SIGNOFF_MODE) $mode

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

proc progress {text} {
    puts "[clock format [clock seconds] -format %T] $text"
    flush stdout
}

proc readable {file} {
    if {![file readable $file]} {
        error "$file is missing"
    }
    return $file
}

# a partition's cells under each of its instances
proc scoped_cells {instances patterns} {
    set found {}
    foreach instance $instances {
        foreach pattern $patterns {
            set cells [get_cells -quiet $instance/$pattern]
            if {[llength $cells] == 0} {
                error "no cell matches $instance/$pattern"
            }
            lappend found {*}$cells
        }
    }
    return $found
}

if {[catch {
    set partitions [dict create \
        mts_hub [list $::env(FLAT_HUB) constraints/mts_hub.sdc u_hub] \
        mts_slice [list $::env(FLAT_SLICE) constraints/mts_slice.sdc {u_slice0 u_slice1 u_slice2 u_slice3}]]

    set macro_masters {fakeregfile_64x64 fakeregfile_128x64}
    set block_views {}
    source flow/common/platform.tcl
    suppress_msg 1212
    read_libraries [string tolower $corner]

    read_verilog [readable $::env(FLAT_TOP)/layout/final.v]
    dict for {level settings} $partitions {
        read_verilog [readable [lindex $settings 0]/layout/final.v]
    }
    link_design mts_top
    progress "linked mts_top"

    # A name that the reader cannot place only warns, and its capacitance is lost, so every
    # message from the reader fails the session.
    proc read_parasitics {spef} {
        sta::redirect_string_begin
        set failed [catch {read_spef $spef} result]
        set messages [sta::redirect_string_end]
        if {$failed} {
            error "$spef: $result"
        }
        if {[regexp -line {^.*(Warning|Error).*$} $messages line]} {
            error "$spef: $line"
        }
    }
    set spef [readable $::env(FLAT_SPEF)]
    read_parasitics $spef
    progress "read $spef"

    # The top's port budgets count from the register that the top's own sign-off run took for
    # its mean clock arrival. Left to the flat design, the constraints' helper takes the mean
    # over the partitions' registers too, and its choice moved by 20 ps between two runs of the
    # same top and hub, which moved the slack of the pipe inputs with it.
    set effective [readable $::env(FLAT_TOP)/timing/$mode/$corner/effective.sdc]
    set file [open $effective]
    set effective_text [read $file]
    close $file
    set file [open constraints/mts_top.sdc]
    set top_text [read $file]
    close $file
    foreach clock {clk ring_clk} {
        set pattern "-clock \\\[get_clocks \\{$clock\\}\\\] \[^\n\]*-reference_pin \\\[get_pins \\{(\[^\}\]*)\\}\\\]"
        if {![regexp -- $pattern $effective_text -> pin]} {
            error "$effective names no reference pin for $clock"
        }
        set call "\[at_mean_arrival $clock\]"
        if {[string first $call $top_text] < 0} {
            error "constraints/mts_top.sdc has no $call"
        }
        set top_text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $top_text]
        puts $out "reference for $clock: $pin, as in $effective"
    }
    set top_sdc [file rootname $report_file].sdc
    set file [open $top_sdc w]
    puts -nonewline $file $top_text
    close $file

    set ::clock_tree_built 1
    read_sdc $top_sdc
    progress "read the top's constraints"
    set_propagated_clock [all_clocks]

    # the SRAMs inside the partitions have a typical view only, so they take twice the derate,
    # as in the partitions' own constraints
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

    # The partitions' crossing exceptions are taken from their own constraints and put on
    # their instances. Exceptions from a partition's ports are left out, because in the flat
    # design those paths start at the top's ports, which the top's constraints already bound,
    # or at its tie cells.
    dict for {level settings} $partitions {
        lassign $settings folder sdc instances
        set file [open $sdc]
        set text [read $file]
        close $file
        set kept 0
        foreach line [split [string map [list "\\\n" " "] $text] \n] {
            set line [string trim $line]
            if {[regexp {^set (\w+) (\S+)$} $line -> name value] && [string is double $value]} {
                set $name $value
            } elseif {[regexp {^set (\w+) \[get_cells (\{[^\}]*\}|\S+)\]$} $line -> name patterns]} {
                set $name [scoped_cells $instances [lindex $patterns 0]]
            } elseif {[regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path) } $line]} {
                if {[string match {*get_ports*} $line]} {
                    puts $out "left out for $instances: $line"
                    continue
                }
                regsub -all {\[get_cells (\{[^\}]*\}|\S+)\]} $line {[scoped_cells $instances \1]} line
                eval $line
                incr kept
            }
        }
        if {$kept == 0} {
            error "no exception was taken from $sdc"
        }
        puts $out "$kept exceptions of $sdc put on $instances"
    }

    # set_load in the constraints is timed only once the top's parasitics are read again
    read_parasitics $spef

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
