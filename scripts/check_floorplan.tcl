# usage: LEVEL=mts_slice DEF=placed.def CHAINS=scan_chains.txt SDC=func.sdc openroad -exit scripts/check_floorplan.tcl
set level $::env(LEVEL)
set def $::env(DEF)
set chains_file $::env(CHAINS)
if {![info exists ::env(BUILD_DIR)]} {
    set ::env(BUILD_DIR) build
}
set ::env(DESIGN) $level
source flow/common/platform.tcl
source flow/common/report.tcl
source flow/$level/setup.tcl

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

suppress_message STA 1212
read_physical
read_libraries ss
read_def $def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {value} {
    return [ord::dbu_to_microns $value]
}
set core [$block getCoreArea]
set die [$block getDieArea]

# utilization over the core of the settings, since a DEF's core is only its rows
set used [utilization $core_area]
puts [format "utilization %.2f%%" $used]
if {$utilization_target ne "" && ($used < $utilization_target - 1.0 || $used > $utilization_target + 8.0)} {
    fail [format "utilization %.2f%% against a start of %s%%" $used $utilization_target]
}

# macros: orientation, the keep-out of rows around them, and spacing in a column
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        if {[$inst getOrient] ni {R0 MY}} {
            fail "[$inst getName] is turned to [$inst getOrient]; its M4 supply rails need R0 or MY"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fail "[$inst getName] is not fixed"
        }
    }
}
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
foreach inst $macros {
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set facing [expr {[$inst getOrient] eq "R0" ? "west" : "east"}]
    switch $macro_facing {
        inward {
            set wanted [expr {$middle < $core_middle ? "east" : "west"}]
        }
        apart {
            set position [lsearch -exact [lsort -integer -unique [lmap other $by_x {[$other getBBox] xMin}]] [$box xMin]]
            set wanted [expr {$position % 2 ? "east" : "west"}]
        }
        channels {
            set position [lsearch -exact [lsort -integer -unique [lmap other $by_x {[$other getBBox] xMin}]] [$box xMin]]
            set wanted [expr {$position % 2 ? "west" : "east"}]
        }
        default {
            set wanted $facing
        }
    }
    if {$facing ne $wanted} {
        fail "[$inst getName] has its pins facing $facing, not $wanted"
    }
}

set halo [ord::microns_to_dbu [expr {$macro_halo - 0.01}]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            fail "[$inst getName] stands within $macro_halo um of [$macro getName]"
            break
        }
    }
}

foreach a $macros {
    foreach b $macros {
        set boxa [$a getBBox]
        set boxb [$b getBBox]
        if {$a ne $b && [$boxa xMin] == [$boxb xMin] && [$boxb yMin] >= [$boxa yMax]} {
            set gap [um [expr {[$boxb yMin] - [$boxa yMax]}]]
            if {$gap > 1.0 && $gap < 20.0} {
                fail "[$a getName] and [$b getName] stand $gap um apart in their column"
            }
        }
    }
}

# die shape and the channels between partitions
if {[info exists die_aspect]} {
    set ratio [expr {double([$die dx]) / [$die dy]}]
    if {$ratio < [lindex $die_aspect 0] || $ratio > [lindex $die_aspect 1]} {
        fail [format "die is %.3f wide for its height, outside %s" $ratio $die_aspect]
    }
}
if {[info exists channel_limit]} {
    set row {}
    foreach inst $by_x {
        if {[[$inst getMaster] getName] eq $channel_master} {
            lappend row $inst
        }
    }
    for {set i 1} {$i < [llength $row]} {incr i} {
        set west [[lindex $row [expr {$i - 1}]] getBBox]
        set east [[lindex $row $i] getBBox]
        set gap [um [expr {[$east xMin] - [$west xMax]}]]
        if {$gap > $channel_limit} {
            fail "the channel east of [[lindex $row [expr {$i - 1}]] getName] is $gap um wide, over $channel_limit"
        }
    }
}

# pins: side and layer
set edges [dict create south [$die yMin] north [$die yMax] west [$die xMin] east [$die xMax]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side ""
    foreach {pattern edge} $pin_sides {
        if {[string match $pattern $name]} {
            set side $edge
            break
        }
    }
    if {$side eq ""} {
        fail "pin $name has no side in the settings"
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $pin_layers} {
                fail "pin $name is on $layer"
            }
            set at [dict get $edges $side]
            set touches [switch $side {
                south {expr {[$shape yMin] == $at}}
                north {expr {[$shape yMax] == $at}}
                west {expr {[$shape xMin] == $at}}
                east {expr {[$shape xMax] == $at}}
            }]
            if {!$touches} {
                fail "pin $name is not on the $side edge"
            }
        }
    }
}

# routing layers: signals up to the level's top layer
set highest [[$tech findLayer $top_routing_layer] getRoutingLevel]
foreach range [list $signal_layers $clock_layers] {
    set upper [lindex [split $range -] 1]
    if {[[$tech findLayer $upper] getRoutingLevel] > $highest} {
        fail "routing range $range reaches above $top_routing_layer"
    }
}

# signal wires, read from the DEF's NETS section since the database's wire
# iterators are not reached from this shell
set file [open $def]
set in_nets 0
set too_high {}
while {[gets $file line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        break
    } elseif {$in_nets} {
        foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $line] {
            set found [$tech findLayer $layer]
            if {$found ne "NULL" && [$found getRoutingLevel] > $highest} {
                dict incr too_high $layer
            }
        }
    }
}
close $file
dict for {layer count} $too_high {
    fail "$count signal wires are routed on $layer"
}

# supply pins of a partition on M6
if {$top_routing_layer eq "M6"} {
    foreach supply {VDD VSS} {
        set found 0
        set bterm [$block findBTerm $supply]
        if {$bterm ne "NULL"} {
            foreach pin [$bterm getBPins] {
                foreach shape [$pin getBoxes] {
                    if {[[$shape getTechLayer] getName] eq "M6"} {
                        set found 1
                    }
                }
            }
        }
        if {!$found} {
            fail "$supply has no pin on M6"
        }
    }
}

# scan chains: counts, lengths, one clock each, and no synchronizer's first stage last
read_sdc $::env(SDC)
set domain {}
dict for {clock count} $scan_chains {
    foreach cell [all_registers -clock $clock -cells] {
        dict lappend domain [get_full_name $cell] $clock
    }
}
set chained {}
set counts {}
set file [open $chains_file]
set chain ""
while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> index clock length]} {
        set chain $index
        dict incr counts $clock
        dict set lengths $chain 0
        dict set clocks $chain $clock
        if {$length > $scan_limit} {
            fail "chain $chain holds $length flops, over $scan_limit"
        }
    } elseif {[regexp {^  (\S+)$} $line -> flop]} {
        if {$chain eq ""} {
            fail "unparsed line: $line"
            continue
        }
        set inst [$block findInst $flop]
        if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
            fail "chain $chain: $flop is no scan flop of the layout"
        }
        if {[dict exists $chained $flop]} {
            fail "$flop is on two chains"
        }
        dict set chained $flop $chain
        dict incr lengths $chain
        dict set last $chain $flop
        set name [string map {\\ {}} $flop]
        if {![dict exists $domain $name] || [dict get $domain $name] ne [list [dict get $clocks $chain]]} {
            fail "chain $chain: $flop is not clocked by [dict get $clocks $chain] alone"
        }
    } elseif {$line ne ""} {
        fail "unparsed line: $line"
    }
}
close $file
dict for {clock count} $scan_chains {
    if {![dict exists $counts $clock] || [dict get $counts $clock] != $count} {
        fail "the layout has [expr {[dict exists $counts $clock] ? [dict get $counts $clock] : 0}] chains on $clock, the settings $count"
    }
}
dict for {chain flop} $last {
    if {[string match $scan_last_excluded $flop]} {
        fail "chain $chain ends on $flop"
    }
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
        fail "[$inst getName] is on no chain"
    }
}

if {$failures > 0} {
    puts "check_floorplan $level: $failures failures"
    exit 1
}
puts "check_floorplan $level: pass"
