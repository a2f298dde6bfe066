proc scan_swap {} {
    global scan_swaps
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]

    set flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $scan_swaps $master]} {
            lappend flops $inst
        } elseif {[string match DFF* $master] || [string match SDFL* $master]} {
            error "scan_swap: [$inst getName] is a $master, which has no scan twin here"
        }
    }

    foreach inst $flops {
        set name [$inst getName]
        set master [$db findMaster [dict get $scan_swaps [[$inst getMaster] getName]]]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
    }
    puts "scan_swap: [llength $flops] flops replaced by scan flops"
    return [llength $flops]
}

# Each clock's flops are cut into bands by height, one chain a band from the
# south, and each band is walked in an odd number of lanes, so that a chain
# starts at the west edge and ends at the east edge.
proc scan_stitch {chains first limit last_excluded file} {
    set block [ord::get_db_block]
    set domains {}
    set index $first
    set report [open $file w]

    dict for {clock count} $chains {
        set flops {}
        foreach cell [all_registers -clock $clock -cells] {
            set inst [$block findInst [get_full_name $cell]]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                if {[dict exists $domains [$inst getName]]} {
                    error "scan_stitch: [$inst getName] is clocked by both [dict get $domains [$inst getName]] and $clock"
                }
                dict set domains [$inst getName] $clock
                lappend flops [list $inst {*}[$inst getLocation]]
            }
        }
        set flops [lsort -integer -index 2 $flops]
        set total [llength $flops]
        if {$total > $count * $limit} {
            error "scan_stitch: $total flops on $clock need more than $count chains of $limit"
        }

        for {set band 0} {$band < $count} {incr band} {
            set first [expr {$band * $total / $count}]
            set next [expr {($band + 1) * $total / $count}]
            set members [lrange $flops $first [expr {$next - 1}]]
            set chain [scan_walk $members $last_excluded]
            scan_connect $chain $index
            puts $report "chain $index $clock [llength $chain] scan_in\[$index\] scan_out\[$index\]"
            foreach inst $chain {
                puts $report "  [$inst getName]"
            }
            incr index
        }
    }

    set unchained 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domains [$inst getName]]} {
            puts "scan_stitch: [$inst getName] is on no chain: no clock reaches it"
            incr unchained
        }
    }
    close $report
    if {$unchained > 0} {
        error "scan_stitch: $unchained scan flops are on no clock"
    }
    puts "scan_stitch: [expr {$index - $first}] chains, [dict size $domains] flops"
}

proc scan_walk {members last_excluded} {
    set ys [lmap member $members {lindex $member 2}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set lanes [expr {2 * int($height / 2 / [ord::microns_to_dbu 6.0]) + 1}]
    set total [llength $members]
    set chain {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set part [lrange $members [expr {$lane * $total / $lanes}] [expr {($lane + 1) * $total / $lanes - 1}]]
        set part [lsort -integer -index 1 $part]
        if {$lane % 2} {
            set part [lreverse $part]
        }
        foreach member $part {
            lappend chain [lindex $member 0]
        }
    }

    # a chain must not end on the first stage of a synchronizer
    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [string match $last_excluded [[lindex $chain end] getName]]} {
        set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
        incr last -1
    }
    return $chain
}

proc scan_connect {chain index} {
    set block [ord::get_db_block]
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        error "scan_connect: the design has no scan_in\[$index\] or scan_out\[$index\]"
    }

    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $input connect $net
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [scan_output_net $inst]
    }

    # the RTL ties each scan output low until the chains are stitched
    set tied [$output getNet]
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$driver getMaster] getName]]} {
                set used 0
                foreach other [$driver getITerms] {
                    if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
                        set used 1
                    }
                }
                if {!$used} {
                    odb::dbInst_destroy $driver
                }
            }
        }
    }
    $output connect $net
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
    }
}

proc scan_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc leaf_middle {members axis} {
    set sum 0.0
    foreach member $members {
        set sum [expr {$sum + [lindex $member $axis]}]
    }
    return [expr {$sum / [llength $members]}]
}

# After the tree, the chains are stitched again by clock leaf: the flops of a
# leaf follow one another, so that a hop crosses leaves only at the ends of a
# leaf and needs no hold padding against the skew between leaves. Each chain
# keeps its clock, its ports and its length, and its port buffers stay.
proc scan_restitch {file last_excluded} {
    set block [ord::get_db_block]

    # the chains as stitched at placement
    set chains {}
    set read [open $file]
    foreach line [split [read $read] \n] {
        if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> index clock]} {
            dict set chains $index clock $clock
            dict set chains $index flops {}
        } elseif {[string trim $line] ne ""} {
            set inst [$block findInst [string trim $line]]
            if {$inst eq "NULL"} {
                error "scan_restitch: [string trim $line] is not in the layout"
            }
            dict with chains $index {
                lappend flops $inst
            }
        }
    }
    close $read

    # the net behind each scan_in buffer, and the pin that feeds each scan_out
    set heads {}
    set tails {}
    dict for {index chain} $chains {
        set first [lindex [dict get $chain flops] 0]
        dict set heads $index [[$first findITerm SI] getNet]

        # The port's own buffer is fed from the new last flop. Repair keeps
        # the logic of every net it buffers, so the port carries the last
        # flop's QN whatever buffers and inverter pairs stand between them.
        set tail [$block findBTerm "scan_out\[$index\]"]
        foreach iterm [[$tail getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set tail [[$iterm getInst] findITerm A]
            }
        }
        dict set tails $index $tail
    }

    set report [open $file w]
    foreach clock [lsort -unique [lmap {index chain} $chains {dict get $chain clock}]] {
        set indexes {}
        dict for {index chain} $chains {
            if {[dict get $chain clock] eq $clock} {
                lappend indexes $index
            }
        }

        # flops by leaf net, the leaves from the south by their middles
        set leaves {}
        foreach index $indexes {
            foreach inst [dict get $chains $index flops] {
                dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst {*}[$inst getLocation]]
            }
        }
        set by_height {}
        dict for {leaf members} $leaves {
            lappend by_height [list $leaf [leaf_middle $members 2]]
        }
        set order {}
        foreach entry [lsort -real -index 1 $by_height] {
            lappend order {*}[lmap member [dict get $leaves [lindex $entry 0]] {list {*}$member [lindex $entry 0]}]
        }

        # Each chain takes an even share of them, a band from the south, and
        # walks its leaves from west to east, so that it starts by its input
        # port and ends by its output port. A leaf cut between two bands costs
        # one more hop.
        set total [llength $order]
        set count [llength $indexes]
        set hops 0
        for {set part 0} {$part < $count} {incr part} {
            set index [lindex $indexes $part]
            set band {}
            foreach member [lrange $order [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]] {
                dict lappend band [lindex $member 3] $member
            }
            set by_x {}
            dict for {leaf members} $band {
                lappend by_x [list $leaf [leaf_middle $members 1]]
            }
            set chain {}
            set x 0
            set y 0
            foreach entry [lsort -real -index 1 $by_x] {
                set members [dict get $band [lindex $entry 0]]
                while {[llength $members] > 0} {
                    set best 0
                    set best_distance -1
                    set i 0
                    foreach member $members {
                        set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
                        if {$best_distance < 0 || $distance < $best_distance} {
                            set best $i
                            set best_distance $distance
                        }
                        incr i
                    }
                    lassign [lindex $members $best] inst x y
                    lappend chain $inst
                    set members [lreplace $members $best $best]
                }
            }

            # a chain must not end on the first stage of a synchronizer
            set last [expr {[llength $chain] - 1}]
            while {$last > 0 && [string match $last_excluded [[lindex $chain $last] getName]]} {
                incr last -1
            }
            set chain [list {*}[lreplace $chain $last $last] [lindex $chain $last]]

            set net [dict get $heads $index]
            foreach inst $chain {
                set si [$inst findITerm SI]
                $si disconnect
                $si connect $net
                set net [scan_output_net $inst]
            }
            set tail [dict get $tails $index]
            $tail disconnect
            $tail connect $net

            set leaf ""
            foreach inst $chain {
                set clock_net [[$inst findITerm CLK] getNet]
                if {$leaf ne "" && $clock_net ne $leaf} {
                    incr hops
                }
                set leaf $clock_net
            }
            puts $report "chain $index $clock [llength $chain] scan_in\[$index\] scan_out\[$index\]"
            foreach inst $chain {
                puts $report "  [$inst getName]"
            }
        }
        puts "scan_restitch: $total flops on $clock in $count chains, $hops hops between leaves"
    }
    close $report

    # buffers and inverters that served only the old hops, and scan nets left without loads
    set removed 0
    set again 1
    while {$again} {
        set again 0
        set candidates {}
        foreach inst [$block getInsts] {
            if {[string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]]} {
                lappend candidates $inst
            }
        }
        foreach inst $candidates {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} {
                continue
            }
            if {[$inst getPlacementStatus] eq "FIRM"} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$out ne "NULL"} {
                odb::dbNet_destroy $out
            }
            incr removed
            set again 1
        }
    }
    set unloaded {}
    foreach net [$block getNets] {
        if {[string match *_scan [$net getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            lappend unloaded $net
        }
    }
    foreach net $unloaded {
        [lindex [$net getITerms] 0] disconnect
        odb::dbNet_destroy $net
    }
    puts "scan_restitch: $removed buffers of the old hops removed"
}
