# usage: tclsh scripts/slvt_share.tcl OUT.txt LIMIT_PCT NETLIST...
lassign $argv output limit
set netlists [lrange $argv 2 end]
if {[llength $netlists] == 0} {
    puts stderr "slvt_share: give the output, the limit in percent and the netlists"
    exit 2
}

# kit cells only: macros and hardened blocks are not counted, and the
# netlists carry no fill or taps
set lines [list [format "%-10s %8s %8s %9s  %s" level cells slvt share_pct layout]]
set failures 0
foreach netlist $netlists {
    set level ""
    set cells 0
    set slvt 0
    set file [open $netlist]
    while {[gets $file line] >= 0} {
        if {$level eq "" && [regexp {^module (\w+)} $line -> level]} {
            continue
        }
        if {[regexp {^\s*\w+_ASAP7_75t_(L|R|SL)\s} $line -> vt]} {
            incr cells
            if {$vt eq "SL"} {
                incr slvt
            }
        }
    }
    close $file
    if {$cells == 0} {
        lappend lines "FAIL $netlist holds no kit cell"
        incr failures
        continue
    }
    set share [expr {100.0 * $slvt / $cells}]
    set verdict [expr {$share <= $limit ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
        incr failures
    }
    # the layout that the netlist was written from, where the writer left its name
    set source $netlist
    set named [file join [file dirname $netlist] layout.txt]
    if {[file exists $named]} {
        set handle [open $named]
        set source [string trim [read $handle]]
        close $handle
    }
    lappend lines [format "%-10s %8d %8d %9.1f  %s %s" $level $cells $slvt $share $source $verdict]
}
lappend lines "slvt share: limit $limit%, [expr {$failures == 0 ? {pass} : {FAIL}}]"

set report [open $output w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
exit [expr {$failures > 0}]
