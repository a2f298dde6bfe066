# utilization as sign-off counts it: cells, taps and macros over the core
proc utilization {{core_box {}}} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
            continue
        }
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    if {$core_box eq ""} {
        set core [$block getCoreArea]
        set core_area [expr {[$core dx] * double([$core dy])}]
    } else {
        lassign [lmap value $core_box {ord::microns_to_dbu $value}] xlo ylo xhi yhi
        set core_area [expr {($xhi - $xlo) * double($yhi - $ylo)}]
    }
    return [expr {100.0 * $area / $core_area}]
}

proc report_stage {stage {timing 1} {corners {}}} {
    set out $::env(BUILD_DIR)/$::env(DESIGN)
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set cells 0
    set macros 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            incr macros
        } else {
            incr cells
        }
    }

    set summary [open $out/${stage}_summary.txt w]
    puts $summary "stage $stage"
    puts $summary [format "die_um %.3f %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
    puts $summary [format "core_um %.3f %.3f" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
    puts $summary "cells $cells"
    puts $summary "macros $macros"
    puts $summary [format "utilization_pct %.2f" [utilization]]
    if {$timing} {
        puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
        puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
        puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
        puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
        foreach corner $corners {
            puts $summary [format "setup_wns_${corner}_ps %.1f" [worst_slack -max -corner $corner]]
            puts $summary [format "hold_wns_${corner}_ps %.1f" [worst_slack -min -corner $corner]]
        }
    }
    puts $summary "elapsed_s [elapsed_run_time]"
    close $summary

    if {$timing} {
        report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $out/${stage}_paths.rpt
    }
    report_design_area
    puts [read [set file [open $out/${stage}_summary.txt]]]
    close $file
}
