# The flat design as scripts/flat_timing.tcl and scripts/clock_spread.tcl time it. The caller
# sets mode, corner, report_file and out (the open report) and catches the errors.
set ::env(SIGNOFF_MODE) $mode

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
