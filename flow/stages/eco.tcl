source flow/common/platform.tcl
source $::env(PNR_HOOKS)
source flow/common/report.tcl
source flow/common/scan.tcl
source flow/$::env(BASE)/setup.tcl
set base $::env(BUILD_DIR)/$design
set out $::env(BUILD_DIR)/$::env(DESIGN)
set rules $platform_dir/rcx_patterns.rules
file mkdir $out

read_corner_libraries {ss ff}
read_db $base/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
aim_at_signoff
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
estimate_by_rules $rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {ss ff} {
    read_spef -corner $corner $base/6_final.spef
}
set block [ord::get_db_block]

# the assign loop, from the S7 registers back to them
proc loop_slack {} {
    set from [get_cells {u_lanes.s7_*}]
    set to [get_cells {u_lanes.s7_seq* u_lanes.s7_gap* u_lanes.s7_state_gap*}]
    set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -corner ss]
    if {[llength $paths] == 0} {
        error "eco: no timed path through the assign loop"
    }
    return [get_property [lindex $paths 0] slack]
}

proc timing_figures {} {
    set figures [list loop_slack_ps [format %.1f [loop_slack]]]
    foreach corner {ss ff} {
        lappend figures setup_wns_${corner}_ps [format %.1f [worst_slack -max -corner $corner]]
        lappend figures hold_wns_${corner}_ps [format %.1f [worst_slack -min -corner $corner]]
    }
    return $figures
}

# timing takes the new extraction only through a SPEF
proc extract_for_timing {file} {
    extract_exact $::rules
    write_spef $file
    foreach corner {ss ff} {
        read_spef -corner $corner $file
    }
}

proc is_filler {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_filler $inst]} {
            dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        }
    }
    return $state
}

# the base timed on the same extraction as the ECO will be
extract_for_timing $out/eco_base.spef
set before_timing [timing_figures]
set before_cells [cell_state]

# registers whose cones differ between the two synthesized netlists
# A base net serves the new cones only with the setup slack that their logic after it needs,
# because the cones are copied from the patched netlist, which synthesis timed from registers.
# The drop-numbering cones of the S4 terms add up to 280 ps after the base net that they tap.
set eco_reuse_slack 280
set late {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $eco_reuse_slack} {
        foreach net [get_nets -quiet -of_objects $pin] {
            dict set late [string map {\\ {}} [get_full_name $net]] 1
        }
    }
}
set layout_nets $out/eco_layout_nets.txt
set file [open $layout_nets w]
foreach net [$block getNets] {
    puts $file [string map {\\ {}} [$net getName]]
}
close $file
set late_nets $out/eco_late_nets.txt
set file [open $late_nets w]
puts $file [join [dict keys $late] \n]
close $file
puts "eco: [dict size $late] base nets with less than $eco_reuse_slack ps of setup slack are not reused"

set patch $out/eco_patch.txt
puts [exec python3 scripts/eco_cones.py $::env(BASE_NETLIST) $::env(NETLIST) \
    $lef_dir $lib_dir $layout_nets $late_nets $patch]

set changed {}
set new_registers {}
set new_cells {}
set connections {}
set file [open $patch]
foreach line [split [read $file] \n] {
    switch -- [lindex $line 0] {
        changed { lappend changed [lindex $line 1] }
        new { lappend new_registers [lrange $line 1 end] }
        cell { lappend new_cells [lrange $line 1 end] }
        connect { lappend connections [lrange $line 1 end] }
        "" {}
        default { error "eco: unread line in the patch: $line" }
    }
}
close $file

global_route -start_incremental

set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
}

proc find_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: $name is not in the layout"
    }
    return $inst
}

proc new_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet eco$name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco$name]
    }
    return $net
}

# the layout's net for a reference of the patch
proc resolve {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch -- $kind {
        new {
            return [new_net $name]
        }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco: net $name is not in the layout"
            }
            return $net
        }
        pin {
            set iterm [[find_instance $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${name}_$pin"]
                $iterm connect $net
            }
            return $net
        }
        port {
            return [[$block findBTerm $name] getNet]
        }
        default {
            error "eco: a $kind reference is not handled: $reference"
        }
    }
}

# new registers as scan flops, on the clock leaf of their sibling
set db [ord::get_db]
set added {}
foreach entry $new_registers {
    lassign $entry name master sibling
    if {$sibling eq ""} {
        error "eco: $name has no register on its clock gate in the layout"
    }
    set sibling [find_instance $sibling]
    set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_swaps $master]] $name]
    foreach pin {CLK SE} {
        set net [[$sibling findITerm $pin] getNet]
        [$flop findITerm $pin] connect $net
        touch $net
    }
    lappend added [list $flop $sibling]
}

# new gates, named with a prefix because both netlists number their cells alike
foreach entry $new_cells {
    lassign $entry name master pins
    if {[$block findInst eco$name] ne "NULL"} {
        error "eco: eco$name is in the layout already"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] eco$name]
    dict for {pin reference} $pins {
        set net [resolve $reference]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend added [list $inst {}]
}

# data pins of the changed and new registers
set orphans {}
foreach entry $connections {
    lassign $entry name pin reference
    set iterm [[find_instance $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        touch $old
        lappend orphans [$old getName]
    }
    set net [resolve $reference]
    $iterm connect $net
    touch $net
}

# gates left without loads by the old cones
set removed_gates 0
while {[llength $orphans] > 0} {
    set net [$block findNet [lindex $orphans 0]]
    set orphans [lrange $orphans 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set drivers {}
    set loaded 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            set loaded 1
        }
    }
    if {$loaded || [llength $drivers] != 1} {
        continue
    }
    set driver [lindex $drivers 0]
    set master [$driver getMaster]
    if {[$driver getPlacementStatus] eq "FIRM" || [$master isSequential] || [$master isBlock]} {
        continue
    }
    set busy 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            set busy 1
        }
    }
    if {$busy} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
            $iterm disconnect
            touch $input
            lappend orphans [$input getName]
        }
    }
    dict unset touched [$net getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed_gates
}
puts "eco: [llength $added] cells added, $removed_gates gates left dead removed"

# each new flop follows its sibling on its scan chain
proc scan_successor {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {([string match BUF* $master] || [string match HB* $master] || [string match INV* $master])} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL" && [scan_successor $next] ne ""} {
                    return $iterm
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return $bterm
        }
    }
    return ""
}

# scan chains, walked from their inputs
proc chain_walk {} {
    set block [ord::get_db_block]
    set chains {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [string map {\\ {}} [$bterm getName]] -> index]} {
            continue
        }
        set flops {}
        set net [$bterm getNet]
        while {$net ne "NULL"} {
            set step [scan_successor $net]
            if {$step eq ""} {
                error "eco: the chain from scan_in\[$index\] stops after [llength $flops] flops"
            }
            if {[string match *BTerm* $step]} {
                break
            }
            set inst [$step getInst]
            if {[[$step getMTerm] getName] eq "SI"} {
                lappend flops [$inst getName]
                set net [[$inst findITerm QN] getNet]
            } else {
                set net [[$inst findITerm Y] getNet]
            }
        }
        dict set chains $index $flops
    }
    return $chains
}

set chains_before [chain_walk]
foreach entry $added {
    lassign $entry flop sibling
    if {$sibling eq ""} {
        continue
    }
    set tap [scan_output_net $sibling]
    set next [scan_successor $tap]
    if {$next eq ""} {
        error "eco: no scan path leaves [$sibling getName]"
    }
    [$flop findITerm SI] connect $tap
    set chained [scan_output_net $flop]
    $next disconnect
    $next connect $chained
    touch $tap
    touch $chained
}


# A new flop goes beside its sibling, so that the clock leaf grows by a
# short wire. New gates go between their drivers and their loads, and a few
# passes place the gates that are fed only by new gates. A new flop does not
# pull its gates, because its value changes only on a configuration write.
set seeds {}
set new_flops [lmap entry $added {expr {[lindex $entry 1] ne "" ? [lindex $entry 0] : [continue]}}]
foreach pass {1 2 3 4} {
    foreach entry $added {
        lassign $entry inst sibling
        if {$sibling ne ""} {
            dict set seeds [$inst getName] [$sibling getLocation]
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE}} {
                continue
            }
            set output [$iterm isOutputSignal]
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || ($output == [$other isOutputSignal]) || $peer in $new_flops} {
                    continue
                }
                if {[dict exists $seeds [$peer getName]]} {
                    lassign [dict get $seeds [$peer getName]] x y
                } elseif {[lsearch -exact -index 0 $added $peer] < 0} {
                    lassign [$peer getLocation] x y
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] > 0} {
            dict set seeds [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}
foreach entry $added {
    set inst [lindex $entry 0]
    if {![dict exists $seeds [$inst getName]]} {
        error "eco: [$inst getName] has no placed neighbor"
    }
    $inst setLocation {*}[dict get $seeds [$inst getName]]
    $inst setPlacementStatus PLACED
}

# fill is taken out around the new cells and put back after routing
set reach_x [ord::microns_to_dbu 3.0]
set reach_y [ord::microns_to_dbu 1.1]
set fillers {}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        lappend fillers $inst
    }
}
set cleared 0
foreach inst $fillers {
    set box [$inst getBBox]
    foreach {x y} [concat {*}[dict values $seeds]] {
        if {[$box xMax] > $x - $reach_x && [$box xMin] < $x + $reach_x + $reach_x &&
            [$box yMax] > $y - $reach_y && [$box yMin] < $y + $reach_y + $reach_y} {
            odb::dbInst_destroy $inst
            incr cleared
            break
        }
    }
}
puts "eco: $cleared fill cells cleared around the new cells"

# Every other cell is locked while the new ones are legalized, so that
# detailed placement moves nothing of the base.
proc place_only {movable} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movable $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement
}
place_only [lmap entry $added {lindex $entry 0}]

# A base gate whose net gained loads of new gates drives them through a
# buffer among them, so that the base paths through it keep their load.
set new_names [lmap entry $added {[lindex $entry 0] getName}]
set splits 0
set hops 0
foreach net [dict values $touched] {
    if {[$net getSigType] ne "SIGNAL" || [string match clknet* [$net getName]] || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver ""
    set base_loads 0
    set new_loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[lsearch -exact $new_names [$inst getName]] >= 0} {
            lappend new_loads $iterm
        } else {
            incr base_loads
        }
    }
    if {$driver eq "" || [lsearch -exact $new_names [$driver getName]] >= 0 || [[$driver getMaster] isSequential] ||
        $base_loads == 0 || [llength $new_loads] == 0} {
        continue
    }

    # where the base net feeds only a buffer that the layout inserted, the new
    # loads take the buffer's output, which carries the same value
    set hop $net
    while {1} {
        set loads [lmap iterm [$hop getITerms] {expr {[$iterm isInputSignal] && [lsearch -exact $new_loads $iterm] < 0 ? $iterm : [continue]}}]
        if {[llength $loads] != 1 || [llength [$hop getBTerms]] > 0} {
            break
        }
        set buffer [[lindex $loads 0] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            break
        }
        set output [[$buffer findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
            break
        }
        set hop $output
    }
    if {$hop ne $net} {
        foreach iterm $new_loads {
            $iterm disconnect
            $iterm connect $hop
        }
        touch $hop
        incr hops
        continue
    }
    set xs {}
    set ys {}
    foreach iterm $new_loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set x [ord::dbu_to_microns [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]]
    set y [ord::dbu_to_microns [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    set pins [lmap iterm $new_loads {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pins] -location [list $x $y] \
        -buffer_name eco_split -net_name eco_split]
    set inst [$block findInst [get_full_name $buffer]]
    lappend added [list $inst {}]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    incr splits
}
puts "eco: $hops base nets hand their new loads to the buffer after them, $splits drive them through a new buffer"
place_only [lmap entry $added {lindex $entry 0}]

# the nets whose pins changed are routed again
proc reroute {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::out/eco_route_drc.rpt -verbose 1
}
reroute [dict values $touched]

extract_for_timing $out/eco_routed.spef
set routed_timing [timing_figures]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out/eco_routed_paths.rpt
puts "eco: after routing $routed_timing"

# Repair runs only on a miss. It may size and buffer only the new cells, the
# nets whose pins changed and their drivers, so that the rest of the base
# stays as it was routed.
set round 0
while {([worst_slack -max] < 0 || [worst_slack -min] < 0) && $round < 3} {
    incr round
    global_route -start_incremental
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set free_nets [lmap net [dict values $touched] {
        expr {[$net getSigType] eq "SIGNAL" && ![string match clknet* [$net getName]] ? $net : [continue]}
    }]
    set free_cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $before_cells [$inst getName]] && ![is_filler $inst]} {
            lappend free_cells $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend free_nets [$iterm getNet]
                }
            }
        }
    }
    foreach net $free_nets {
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal] && ![$master isSequential] && ![$master isBlock]} {
                lappend free_cells [$iterm getInst]
            }
        }
    }

    # a free cell sized up loads the cells that drive it, so they may be sized too
    foreach inst [lsort -unique $free_cells] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clknet* [$net getName]]} {
                continue
            }
            foreach driver [$net getITerms] {
                set master [[$driver getInst] getMaster]
                if {[$driver isOutputSignal] && ![$master isSequential] && ![$master isBlock]} {
                    lappend free_cells [$driver getInst]
                    lappend free_nets $net
                }
            }
        }
    }
    set_dont_touch [get_cells *]
    set_dont_touch [get_nets *]
    foreach inst [lsort -unique $free_cells] {
        unset_dont_touch [get_cells [$inst getName]]
    }
    foreach net [lsort -unique $free_nets] {
        unset_dont_touch [get_nets [$net getName]]
    }

    # Repair legalizes each cell that it sizes and pushed base cells aside
    # for it, so every cell that it may not size is held FIRM meanwhile.
    set held {}
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {$status in {PLACED LOCKED} && [lsearch -exact $free_cells $inst] < 0} {
            $inst setPlacementStatus FIRM
            lappend held $inst $status
        }
    }
    repair_freely
    repair_design
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin 0
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]
    set movable [lmap entry $added {lindex $entry 0}]
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[is_filler $inst]} {
            continue
        }
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend movable $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }
    foreach filler [$block getInsts] {
        if {[is_filler $filler]} {
            foreach inst $movable {
                set a [$filler getBBox]
                set b [$inst getBBox]
                if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                    odb::dbInst_destroy $filler
                    break
                }
            }
        }
    }
    place_only $movable
    reroute [lsort -unique $nets]
    extract_for_timing $out/eco_repaired.spef
    puts "eco: repair round $round [timing_figures]"
}

filler_placement $filler_masters
global_connect
check_placement
puts "route violations [count_route_violations $out/6_final_drc.rpt]"
check_antennas -report_file $out/6_final_antenna.rpt

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

set after_timing [timing_figures]
report_stage 6_final 1 {ss ff}

# what changed against the base
set after_cells [cell_state]
set cells_added [lsort [lmap name [dict keys $after_cells] {expr {[dict exists $before_cells $name] ? [continue] : $name}}]]
set cells_removed [lsort [lmap name [dict keys $before_cells] {expr {[dict exists $after_cells $name] ? [continue] : $name}}]]
set cells_moved {}
set cells_resized {}
dict for {name state} $after_cells {
    if {![dict exists $before_cells $name]} {
        continue
    }
    set old [dict get $before_cells $name]
    if {[lrange $old 1 2] ne [lrange $state 1 2]} {
        lappend cells_moved $name
    }
    if {[lindex $old 0] ne [lindex $state 0]} {
        lappend cells_resized $name
    }
}

set report [open $out/eco_report.txt w]
puts $report "registers_changed [llength $changed]"
puts $report "registers_added [llength $new_registers]"
foreach figure {cells_added cells_removed cells_moved cells_resized} {
    puts $report "$figure [llength [set $figure]]"
}
puts $report "cells_added_and_moved [expr {[llength $cells_added] + [llength $cells_moved]}]"
dict for {index flops} [chain_walk] {
    foreach entry $added {
        set flop [lindex $entry 0]
        if {[lindex $entry 1] ne "" && [lsearch -exact $flops [$flop getName]] >= 0} {
            set length [llength [dict get $chains_before $index]]
            puts $report "chain $index from $length to [llength $flops] flops, [$flop getName] after [[lindex $entry 1] getName]"
            if {[llength $flops] > $scan_limit} {
                close $report
                error "eco: chain $index has [llength $flops] flops, over $scan_limit"
            }
        }
    }
}
dict for {figure value} $before_timing {
    puts $report "before_$figure $value"
}
dict for {figure value} $after_timing {
    puts $report "after_$figure $value"
}
puts $report "\nadded\n  [join $cells_added "\n  "]"
puts $report "removed\n  [join $cells_removed "\n  "]"
puts $report "moved\n  [join $cells_moved "\n  "]"
puts $report "resized\n  [join $cells_resized "\n  "]"
close $report
puts [exec head -20 $out/eco_report.txt]
