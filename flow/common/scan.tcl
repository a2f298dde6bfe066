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
