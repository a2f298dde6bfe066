# Static drop of each supply at TT, on the final layout, as an estimate beside the
# sign-off's: activity is a flat rate on the inputs, not the workload's.
source flow/common/platform.tcl
source flow/$::env(DESIGN)/setup.tcl
set out $::env(BUILD_DIR)/$design
set ::env(SIGNOFF_MODE) func

read_libraries tt
read_physical
read_def $out/6_final.def
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

read_spef $out/6_final.spef

# The drop is solved with the kit's sheet resistances (ohms a square) and cut
# resistances (ohms a cut), which the sign-off takes too; the platform gives
# M8 and M9 none, and its wire values are for timing.
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
        M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

set_power_activity -input -activity $ir_activity -duty 0.5
set results [open $out/6_final_ir.txt w]
set block [ord::get_db_block]

# each SRAM macro takes the specification's 1.5 mW, each partition its own estimate
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $macro_masters} {
        set_pdnsim_inst_power -inst [$inst getName] -power 1.5e-3
    } elseif {$master in $block_views} {
        set file [open $::env(BUILD_DIR)/$master/6_final_ir.txt]
        regexp {power_mw (\S+)} [read $file] -> partition_mw
        close $file
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw * 1e-3}]
    }
}

# the cells' own power; the macros' comes from the settings above
with_output_to_variable text {report_power}
set power_mw 0.0
foreach group {Sequential Combinational Clock} {
    if {![regexp "\n$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts]} {
        error "report_power gave no $group line"
    }
    set power_mw [expr {$power_mw + $watts * 1e3}]
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $macro_masters} {
        set power_mw [expr {$power_mw + 1.5}]
    } elseif {$master in $block_views} {
        set power_mw [expr {$power_mw + $partition_mw}]
    }
}
puts $results [format "power_mw %.3f" $power_mw]

# the libraries' TT corner is at 0.7 V
set supply 0.7

# A partition is fed over its M6 straps. The top is fed by bumps of
# 16 um on a 50 um grid for each rail, the ground's shifted by half a pitch in
# x; under each bump the rail's M9 straps take points every 4 um.
set bump_pitch 50.0
set bump_size 16.0
set bump_step 4.0
foreach net {VDD VSS} {
    if {$ir_feed eq "M9"} {
        set sources [open $out/6_final_${net}_sources.txt w]
        set points {}
        set straps {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                    lappend straps [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
                }
            }
        }
        set straps [lsort -real -index 0 -unique $straps]
        set die [$block getDieArea]
        set die_x [ord::dbu_to_microns [$die xMax]]
        set die_y [ord::dbu_to_microns [$die yMax]]
        set shift [expr {$net eq "VDD" ? 0.0 : $bump_pitch / 2}]
        for {set bump_x [expr {$bump_pitch / 2 + $shift - $bump_pitch}]} {$bump_x < $die_x} {set bump_x [expr {$bump_x + $bump_pitch}]} {
            for {set bump_y [expr {$bump_pitch / 2}]} {$bump_y < $die_y} {set bump_y [expr {$bump_y + $bump_pitch}]} {
                foreach strap $straps {
                    lassign $strap x ylo yhi
                    if {abs($x - $bump_x) > $bump_size / 2} {
                        continue
                    }
                    for {set y [expr {$bump_y - $bump_size / 2 + $bump_step / 2}]} {$y < $bump_y + $bump_size / 2} {set y [expr {$y + $bump_step}]} {
                        if {$y > $ylo && $y < $yhi} {
                            puts $sources [format "%.3f, %.3f, 2.0, %.3f" $x $y [expr {$net eq "VDD" ? $supply : 0.0}]]
                            lappend points [format {["M9", %.3f, %.3f]} $x $y]
                        }
                    }
                }
            }
        }
        close $sources
        if {[llength $points] == 0} {
            error "no M9 strap of $net lies under a bump"
        }
        puts $results "sources.$net = \[[join $points {, }]\]"
        set options [list -vsrc $out/6_final_${net}_sources.txt]
    } else {
        set options {-source_type STRAPS}
    }
    analyze_power_grid -net $net {*}$options -voltage_file $out/6_final_${net}_voltage.csv

    # the worst drop, from every instance pin of the voltage file
    set file [open $out/6_final_${net}_voltage.csv]
    gets $file
    set drop ""
    while {[gets $file line] >= 0} {
        set volts [lindex [split $line ,] end]
        set pin_drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {$drop eq "" || $pin_drop > $drop} {
            set drop $pin_drop
        }
    }
    close $file
    if {$drop eq ""} {
        error "no voltage written for $net"
    }
    puts $results [format "drop_%s_mv %.2f" $net [expr {$drop * 1e3}]]
    puts $results [format "drop_%s_pct %.3f" $net [expr {100.0 * $drop / $supply}]]
}
close $results
puts [read [set file [open $out/6_final_ir.txt]]]
close $file
