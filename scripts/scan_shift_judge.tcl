# usage: tclsh scripts/scan_shift_judge.tcl SIM.log TRACE.txt scan_chains.txt REPORT.txt
lassign $argv log_file trace_file chains_file report_file
if {[llength $argv] != 4} {
    puts stderr "scan_shift_judge: give the simulation log, the trace, the chain list and the report"
    exit 2
}

# a shift is only taken as measured over this many compared cycles
set window 32

proc read_lines {name} {
    set file [open $name]
    set lines [split [read $file] \n]
    close $file
    return $lines
}

set chains {}
foreach line [read_lines $chains_file] {
    if {[regexp {^chain (\d+) (\S+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]} $line -> index domain length input output]} {
        dict set chains $index [list domain $domain length $length input $input output $output]
    }
}

set traces {}
foreach line [read_lines $trace_file] {
    if {[regexp {^chain (\d+) \S+ (.*)$} $line -> index text]} {
        dict set traces $index $text
    }
}

# the bench prints the last cycle first
set streams {}
set cycles 0
foreach line [read_lines $log_file] {
    if {[regexp {^SCAN_(IN|OUT) (\d+) ([01xz]+)$} $line -> kind port bits]} {
        dict set streams $kind $port [string reverse $bits]
    }
    regexp {^SCAN_DONE (\d+)} $line -> cycles
}

set failures 0
set rows {}
if {[dict size $chains] == 0} {
    puts "FAIL $chains_file lists no chain"
    incr failures
}
if {$cycles == 0} {
    puts "FAIL the simulation did not finish: no SCAN_DONE in $log_file"
    incr failures
}

# the first shift at which every later output is the input of that many
# cycles before, inverted or not
proc measure {sent seen cycles window} {
    for {set shift 0} {$shift <= $cycles - $window} {incr shift} {
        set first [string index $seen $shift]
        if {$first ni {0 1}} {
            continue
        }
        set polarity [expr {$first ^ [string index $sent 0]}]
        set match 1
        for {set cycle $shift} {$cycle < $cycles} {incr cycle} {
            set bit [string index $seen $cycle]
            if {$bit ni {0 1} || ($bit ^ [string index $sent [expr {$cycle - $shift}]]) != $polarity} {
                set match 0
                break
            }
        }
        if {$match} {
            return [list $shift $polarity]
        }
    }
    return {}
}

dict for {index chain} $chains {
    set length [dict get $chain length]
    set input [dict get $chain input]
    set output [dict get $chain output]
    set problems {}

    set traced -
    set expected -
    set trace [expr {[dict exists $traces $index] ? [dict get $traces $index] : "missing from the trace"}]
    if {[regexp {^flops (\d+) inverters (\d+) from scan_in\[(\d+)\]} $trace -> traced inverters start]} {
        set expected [expr {($traced + $inverters) % 2}]
        if {$start != $input} {
            lappend problems "starts at scan_in\[$start\]"
        }
        if {$traced != $length} {
            lappend problems "$traced flops on the wires"
        }
    } else {
        lappend problems $trace
    }

    set measured -
    set polarity -
    if {$cycles > 0 && [dict exists $streams IN $input] && [dict exists $streams OUT $output]} {
        set result [measure [dict get $streams IN $input] [dict get $streams OUT $output] $cycles $window]
        if {$result eq ""} {
            lappend problems "no shift of its input seen at scan_out\[$output\] in $cycles cycles"
        } else {
            lassign $result measured polarity
            if {$measured != $length} {
                lappend problems "shifts in $measured cycles"
            }
            if {$expected ne "-" && $polarity != $expected} {
                lappend problems "polarity $polarity against $expected"
            }
        }
    } else {
        lappend problems "no simulated stream"
    }

    set verdict [expr {[llength $problems] == 0 ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
        incr failures
    }
    lappend rows [format "%-6s %-9s %7s %7s %9s %9s  %s %s" $index [dict get $chain domain] \
        $length $traced $measured "$polarity/$expected" $verdict [join $problems {; }]]
}

set report [open $report_file w]
set header [format "%-6s %-9s %7s %7s %9s %9s  %s" chain domain listed traced measured inverted result]
foreach line [list $header {*}$rows] {
    puts $line
    puts $report $line
}
set summary "scan shift: [dict size $chains] chains, $failures failed, $cycles cycles"
puts $summary
puts $report $summary
close $report
exit [expr {$failures > 0}]
