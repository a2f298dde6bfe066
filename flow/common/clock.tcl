# The tree builder would put the SRAMs on a macro tree of their own, clocked
# far earlier than the registers beside them. Their clock pins are taken off
# the net before the tree is built and hung on the register tree afterwards.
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
            lappend detached [list [$inst getName] $pin [$net getName]]
            $iterm disconnect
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
proc attach_macro_clocks {detached buffer} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set by_macro {}
    foreach entry $detached {
        lassign $entry name pin net_name
        dict lappend by_macro $name [list $pin $net_name]
    }
    set index 0
    dict for {name pins} $by_macro {
        set inst [$block findInst $name]
        lassign [lindex $pins 0] pin net_name
        lassign [[$inst findITerm $pin] getAvgXY] found x y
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

        set cell [odb::dbInst_create $block $master "clkbuf_macro_$index"]
        set out [odb::dbNet_create $block "clknet_macro_$index"]
        $out setSigType CLOCK
        [$cell findITerm A] connect $parent
        [$cell findITerm Y] connect $out
        foreach entry $pins {
            [$inst findITerm [lindex $entry 0]] connect $out
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        puts [format "attach_macro_clocks: %s on %s from %s, %.1f um from the leaf" $name [$cell getName] \
            [$parent getName] [ord::dbu_to_microns $best_distance]]
        incr index
    }
    connect_supplies
}
