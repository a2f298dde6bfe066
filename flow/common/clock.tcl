# The tree builder would put the SRAMs on a macro tree of their own, clocked
# far earlier than the registers beside them. Their clock pins are taken off
# the net before the tree is built and hung on the register tree afterwards.
# A macro clock pin behind a gate of its own keeps the gate, whose clock pin
# is taken off instead. Each entry is {macro pin net gate}.
proc detach_macro_clocks {masters pins} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} {
            continue
        }
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "detach_macro_clocks: [$inst getName]/$pin is on no net"
            }
            set gate ""
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                    set gate [$driver getInst]
                }
            }
            if {$gate eq ""} {
                lappend detached [list [$inst getName] $pin [$net getName] ""]
                $iterm disconnect
                continue
            }
            set gate_clock [$gate findITerm CLK]
            if {[$gate_clock getNet] eq "NULL"} {
                error "detach_macro_clocks: [$gate getName] is on no clock net"
            }
            lappend detached [list [$inst getName] $pin [[$gate_clock getNet] getName] [$gate getName]]
            $gate_clock disconnect
        }
    }
    puts "detach_macro_clocks: [llength $detached] pins"
    return $detached
}

# leaf nets of a tree, each with its depth in buffers: those behind its
# buffers, from the source net down, that reach register clock pins; gates
# are not passed, so a macro keeps the ungated clock that it had
proc tree_leaves {net} {
    set leaves {}
    set queue [list [list $net 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry current depth
        set registers 0
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend queue [list $out [expr {$depth + 1}]]
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        if {$registers > 0} {
            lappend leaves [list $current $depth]
        }
    }
    return $leaves
}

# Each macro gets a buffer of its own beside its clock pins, driven from the
# net that feeds the nearest register leaf, so the macro sits at the depth of
# the registers; its clock pins load a leaf buffer too heavily to share one.
# A macro behind its own gates would then be clocked a gate's delay after its
# registers, which costs hold buffers on all its inputs, since the macro also
# asks 50 ps of hold. Its buffer is fed from gate_levels further up, and the
# gate is moved beside the clock pins and sized for them.
proc attach_macro_clocks {detached buffer gate_cell gate_levels} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set gate_master [[ord::get_db] findMaster $gate_cell]
    set by_macro {}
    foreach entry $detached {
        lassign $entry name pin net_name gate
        dict lappend by_macro $name [list $pin $net_name $gate]
    }
    set index 0
    dict for {name pins} $by_macro {
        set inst [$block findInst $name]
        lassign [lindex $pins 0] pin net_name
        lassign [[$inst findITerm $pin] getAvgXY] found x y
        set gated [expr {[lsearch -exact -index 2 -not $pins ""] >= 0}]

        # the depth that most register leaves have, so the macro is clocked
        # with the registers around it
        set leaves [tree_leaves [$block findNet $net_name]]
        set depths {}
        foreach entry $leaves {
            dict incr depths [lindex $entry 1]
        }
        set depth [lindex [lsort -stride 2 -index 1 -integer -decreasing $depths] 0]
        set best ""
        set best_distance 0
        foreach entry $leaves {
            lassign $entry leaf leaf_depth
            if {$leaf_depth != $depth} {
                continue
            }
            foreach driver [$leaf getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                lassign [$driver getAvgXY] found dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $driver
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            error "attach_macro_clocks: $net_name has no register leaf for $name"
        }
        set parent [[[$best getInst] findITerm A] getNet]
        if {$gated} {
            for {set level 0} {$level < $gate_levels} {incr level} {
                foreach driver [$parent getITerms] {
                    if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                        set parent [[[$driver getInst] findITerm A] getNet]
                    }
                }
            }
        }

        set cell [odb::dbInst_create $block $master "clkbuf_macro_$index"]
        set out [odb::dbNet_create $block "clknet_macro_$index"]
        $out setSigType CLOCK
        [$cell findITerm A] connect $parent
        [$cell findITerm Y] connect $out
        foreach entry $pins {
            lassign $entry pin net_name gate
            if {$gate eq ""} {
                [$inst findITerm $pin] connect $out
                continue
            }
            set gate_inst [$block findInst $gate]
            $gate_inst swapMaster $gate_master
            [$gate_inst findITerm CLK] connect $out
            $gate_inst setLocation $x $y
            $gate_inst setPlacementStatus PLACED
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        puts [format "attach_macro_clocks: %s on %s from %s, %.1f um from the leaf%s" $name [$cell getName] \
            [$parent getName] [ord::dbu_to_microns $best_distance] [expr {$gated ? ", gated, $gate_levels levels up" : ""}]]
        incr index
    }
    connect_supplies
}

# A gate whose enable comes from a port is copied, one copy for each group of
# up to size registers, each beside its group and strong enough to drive it,
# so that the tree hangs every copy at the depth of the leaf buffers. A single
# gate ahead of a subtree of its own is clocked a subtree earlier than its
# registers, and that time is lost on the port's path to the enable.
proc split_leaf_gates {pattern size cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
            lappend gates $inst
        }
    }
    if {[llength $gates] == 0} {
        error "split_leaf_gates: no clock gate matches $pattern"
    }

    set copies 0
    foreach gate $gates {
        set name [$gate getName]
        set gated [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gated getITerms] {
            if {![$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend sinks [list $iterm $x $y]
            }
        }
        set groups [expr {([llength $sinks] + $size - 1) / $size}]
        $gate swapMaster $master

        # groups in strips across the registers' spread, each of even size
        set sinks [lsort -integer -index 1 $sinks]
        set total [llength $sinks]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $sinks [expr {$group * $total / $groups}] [expr {($group + 1) * $total / $groups - 1}]]
            set x 0
            set y 0
            foreach member $members {
                incr x [lindex $member 1]
                incr y [lindex $member 2]
            }
            set x [expr {$x / [llength $members]}]
            set y [expr {$y / [llength $members]}]
            if {$group == 0} {
                $gate setLocation $x $y
                continue
            }
            set copy [odb::dbInst_create $block $master "${name}_copy$group"]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated getName]_copy$group"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $net
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr copies
        }
    }
    connect_supplies
    puts "split_leaf_gates: [llength $gates] gates matching $pattern, $copies copies"
}

# The tree builder balances a partition by the earliest sink of its timing
# view. Each partition's clock pin then gets a chain of delay buffers ahead of
# the tree's buffer that drives the pin alone, so that the pin keeps a strong
# driver and the clock slew at it stays what the tree gave. The chain puts the
# partition's registers, at their own mean latency behind the pin and moved by
# the partition's aim, between a quarter of a stage late and three quarters
# early against the top's registers, and trim_blocks closes the rest. A
# partition that the tree clocks late is reported, since a chain can only
# delay it.
proc balance_blocks {blocks delay_buffer aims {routed 0}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $delay_buffer]
    set top_registers [top_register_pins $blocks]
    # a BUFx4 driving its twin at SS, until a chain is measured
    set stage_delay 18.0

    foreach round {1 2 3} {
        if {!$routed} {
            estimate_parasitics -placement
        }
        set mean [mean_arrival $top_registers]
        set changed 0

        dict for {name latency} $blocks {
            set aim [block_aim $aims $name]
            set end [block_chain_end $name]
            set pin_time [get_property [get_pins $name/clk] arrival_max_rise]
            set gap [expr {$mean + $aim - $latency - $pin_time}]
            set chain [block_chain $name]
            set chain_delay 0.0
            if {[llength $chain] > 0} {
                set chain_delay [expr {[iterm_arrival $end] - [get_property [get_pins [[lindex $chain 0] getName]/A] arrival_max_rise]}]
                set stage_delay [expr {$chain_delay / [llength $chain]}]
            }
            set stages [expr {max(0, int(floor(($chain_delay + $gap) / $stage_delay + 0.25)))}]
            puts [format "balance_blocks: round %d, %s registers at %.1f ps, the top's at %.1f ps, aim %+.1f ps, %d delay buffers of %.1f ps" \
                $round $name [expr {$pin_time + $latency}] $mean $aim $stages $stage_delay]
            if {$stages == [llength $chain]} {
                continue
            }
            set changed 1

            # the chain is built anew between the tree's net and the chain's end
            set source [$end getNet]
            if {[llength $chain] > 0} {
                set source [[[lindex $chain 0] findITerm A] getNet]
                foreach stage $chain {
                    set out [[$stage findITerm Y] getNet]
                    odb::dbInst_destroy $stage
                    odb::dbNet_destroy $out
                }
            }
            if {[$end getNet] ne "NULL"} {
                $end disconnect
            }
            if {$routed && [$source getWire] ne "NULL"} {
                odb::dbWire_destroy [$source getWire]
            }
            lassign [$end getAvgXY] found x y
            set net $source
            for {set stage 0} {$stage < $stages} {incr stage} {
                set cell [odb::dbInst_create $block $master clkbuf_block_${name}_$stage]
                [$cell findITerm A] connect $net
                set net [odb::dbNet_create $block clknet_block_${name}_$stage]
                $net setSigType CLOCK
                [$cell findITerm Y] connect $net
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            $end connect $net
        }
        if {!$changed} {
            break
        }
        connect_supplies
        detailed_placement
    }

    # On the routed tree the leaf buffer takes the size that brings the registers nearest the
    # aim, from sizes strong enough to keep the slew at the pin that the views assume.
    if {$routed} {
        set mean [mean_arrival $top_registers]
        dict for {name latency} $blocks {
            set leaf [block_leaf $name]
            if {$leaf eq ""} {
                continue
            }
            set aim [block_aim $aims $name]
            set vt [regsub {^.*_ASAP7_75t_} [[$leaf getMaster] getName] {}]
            set best ""
            set best_miss inf
            foreach size {BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f} {
                set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
                $leaf swapMaster $master
                set miss [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $latency - $mean - $aim}]
                if {abs($miss) < abs($best_miss)} {
                    set best $master
                    set best_miss $miss
                }
            }
            $leaf swapMaster $best
            puts [format "balance_blocks: %s leaf %s, registers %+.1f ps from the aim" $name [$best getName] $best_miss]
        }
        detailed_placement
    }

    if {!$routed} {
        estimate_parasitics -placement
    }
    set mean [mean_arrival $top_registers]
    dict for {name latency} $blocks {
        set offset [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $latency - $mean}]
        if {$offset > 30.0} {
            puts [format "balance_blocks: %s registers clocked %.1f ps after the top's; the tree must reach its pin earlier" $name $offset]
        }
    }
}

# Each partition's leaf buffer and delay buffers take the threshold voltage,
# of the three, that brings its registers nearest the aim. The flavours share
# a footprint and pins, so the routed wires and the extraction still hold.
proc trim_blocks {blocks aims} {
    set mean [mean_arrival [top_register_pins $blocks]]
    dict for {name latency} $blocks {
        set aim [block_aim $aims $name]
        set cells [block_chain $name]
        set leaf [block_leaf $name]
        if {$leaf ne ""} {
            lappend cells $leaf
        }
        set flavours {}
        foreach cell $cells {
            set base [regsub {_ASAP7_75t_(L|R|SL)$} [[$cell getMaster] getName] {}]
            set options {}
            foreach vt {L R SL} {
                set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
                if {$master ne "NULL"} {
                    lappend options $master
                }
            }
            lappend flavours $options
        }
        set best {}
        set best_miss inf
        set choice [lrepeat [llength $cells] 0]
        while 1 {
            foreach cell $cells index $choice options $flavours {
                $cell swapMaster [lindex $options $index]
            }
            set miss [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $latency - $mean - $aim}]
            if {abs($miss) < abs($best_miss)} {
                set best_miss $miss
                set best $choice
            }
            # next choice, each cell counting through its flavours
            set position 0
            while {$position < [llength $choice] && [lindex $choice $position] == [llength [lindex $flavours $position]] - 1} {
                lset choice $position 0
                incr position
            }
            if {$position == [llength $choice]} {
                break
            }
            lset choice $position [expr {[lindex $choice $position] + 1}]
        }
        foreach cell $cells index $best options $flavours {
            $cell swapMaster [lindex $options $index]
        }
        puts [format "trim_blocks: %s registers %+.1f ps from the aim of %+.1f ps, with %s" $name $best_miss $aim \
            [join [lmap cell $cells {[$cell getMaster] getName}] " "]]
    }
}

proc top_register_pins {blocks} {
    set block_pins [lmap name [dict keys $blocks] {string cat $name /clk}]
    set pins {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[get_full_name $pin] ni $block_pins} {
            lappend pins $pin
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc iterm_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc block_aim {aims name} {
    dict for {pattern aim} $aims {
        if {[string match $pattern $name]} {
            return $aim
        }
    }
    return 0.0
}

proc block_chain {name} {
    set block [ord::get_db_block]
    set chain {}
    for {set stage 0} {[set inst [$block findInst clkbuf_block_${name}_$stage]] ne "NULL"} {incr stage} {
        lappend chain $inst
    }
    return $chain
}

# the tree's buffer that drives the partition's clock pin and nothing else
proc block_leaf {name} {
    set iterm [[[ord::get_db_block] findInst $name] findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
        return ""
    }
    foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[$other isOutputSignal] && [string match clkbuf_leaf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    return ""
}

# a chain stands ahead of the partition's leaf buffer where it has one of its own, else at the pin
proc block_chain_end {name} {
    set leaf [block_leaf $name]
    if {$leaf ne ""} {
        return [$leaf findITerm A]
    }
    return [[[ord::get_db_block] findInst $name] findITerm clk]
}

# partition instance and the mean register latency that its views were written with, at SS
proc block_latencies {views} {
    set latencies {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $views} {
            set file [open $::env(BUILD_DIR)/$master/${master}_ss_latency.txt]
            dict set latencies [$inst getName] [lindex [read $file] 1]
            close $file
        }
    }
    return $latencies
}
