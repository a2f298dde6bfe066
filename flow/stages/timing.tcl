# Judges a saved stage in the functional mode: the flow reads the constraints
# with the test ports free, the sign-off with scan_en and test_mode at 0.
source flow/common/platform.tcl
source $::env(PNR_HOOKS)
source flow/common/report.tcl
source flow/$::env(DESIGN)/setup.tcl
set out $::env(BUILD_DIR)/$design
set stage $::env(STAGE)
set ::env(SIGNOFF_MODE) func

if {[string match 2_place* $stage]} {
    read_libraries ss
} else {
    read_corner_libraries {ss ff}
}
read_db $out/$stage.odb
if {![string match 2_place* $stage]} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
aim_at_signoff
source $platform_dir/setRC.tcl
estimate_by_rules $platform_dir/rcx_patterns.rules
if {[string match 2_place* $stage]} {
    estimate_parasitics -placement
} elseif {[string match 3_cts* $stage]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
} elseif {[string match 5_route* $stage] || [string match 6_final* $stage]} {
    set_propagated_clock [all_clocks]
    foreach corner {ss ff} {
        read_spef -corner $corner $out/$stage.spef
    }
} else {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
}

# the scan ports carry no data in this mode, so their paths are also judged apart
set results [open $out/${stage}_func.txt w]
foreach check {max min} {
    with_output_to_variable summary {
        report_checks -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -format summary -digits 1
    }
    set worst ""
    set worst_other ""
    foreach line [split $summary \n] {
        if {![regexp {^(\S+) \([^)]*\)\s+(\S+) \([^)]*\)\s+(-?[0-9.]+)$} $line -> from to slack]} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {![string match scan_* $from] && ![string match scan_* $to] && ($worst_other eq "" || $slack < $worst_other)} {
            set worst_other $slack
        }
    }
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    puts $results "${kind}_wns_ps $worst"
    puts $results "${kind}_wns_without_scan_ports_ps $worst_other"
    puts $results [format "${kind}_tns_ps %.1f" [total_negative_slack -$check]]
}
close $results
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format summary -digits 1 > $out/${stage}_func_paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $out/${stage}_func_paths.rpt
