# usage: tclsh scripts/idle_ratio.tcl OUT.txt LIMIT_PCT LEVEL_POWER.txt...
lassign $argv output limit
set inputs [lrange $argv 2 end]
if {[llength $inputs] == 0} {
    puts stderr "idle_ratio: give the output, the limit in percent and the power of each level"
    exit 2
}

# the activity of a copy counts only where the dump covers most of its pins
set coverage 95.0

set power {}
set failures {}
foreach input $inputs {
    set file [open $input]
    set lines 0
    while {[gets $file line] >= 0} {
        if {![regexp {^(idle|workload) (\S+) (\S+) total_mw \S+ macro_mw \S+ cell_mw (\S+) clock_mw \S+ annotated_pct (\S+)$} \
                $line -> run level scope cells annotated]} {
            lappend failures "unread line in $input: $line"
            continue
        }
        incr lines
        dict set power "$level $scope" $run $cells
        if {$annotated < $coverage} {
            lappend failures "$run at $scope: activity on $annotated% of the pins, under $coverage%"
        }
    }
    close $file
    if {$lines == 0} {
        lappend failures "$input holds no figures"
    }
}

set rows {}
set idle 0.0
set workload 0.0
dict for {copy runs} $power {
    if {![dict exists $runs idle] || ![dict exists $runs workload]} {
        lappend failures "$copy lacks a run"
        continue
    }
    set idle [expr {$idle + [dict get $runs idle]}]
    set workload [expr {$workload + [dict get $runs workload]}]
    lappend rows [format "%-10s %-22s %10.3f %10.3f %8.1f" {*}$copy [dict get $runs idle] [dict get $runs workload] \
        [expr {100.0 * [dict get $runs idle] / [dict get $runs workload]}]]
}

set report [open $output w]
set lines [list [format "%-10s %-22s %10s %10s %8s" level instance idle_mw work_mw ratio_pct] {*}$rows]
if {$workload > 0} {
    set ratio [expr {100.0 * $idle / $workload}]
    lappend lines [format "%-33s %10.3f %10.3f %8.1f" "block, standard cells" $idle $workload $ratio]
    lappend lines [format "idle_ratio_pct %.1f limit %s" $ratio $limit]
    if {$ratio > $limit} {
        lappend failures [format "idle power is %.1f%% of the workload's, over %s%%" $ratio $limit]
    }
} else {
    lappend failures "no workload power"
}
foreach failure $failures {
    lappend lines "FAIL $failure"
}
lappend lines "idle power: [expr {[llength $failures] == 0 ? {pass} : {FAIL}}]"
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
exit [expr {[llength $failures] > 0}]
