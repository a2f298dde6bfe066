proc bits {bus first last} {
    set names {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend names "$bus\[$i\]"
    }
    return $names
}

proc ports {args} {
    set names {}
    foreach pattern $args {
        set found [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
        if {[llength $found] == 0} {
            error "ports: no port matches $pattern"
        }
        lappend names {*}$found
    }
    return $names
}

# spreads pins evenly along one die edge, between offsets in microns from the
# edge's south or west end, in the order given
proc place_pin_row {edge from to layer names} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set xlo [ord::dbu_to_microns [$die xMin]]
    set ylo [ord::dbu_to_microns [$die yMin]]
    set xhi [ord::dbu_to_microns [$die xMax]]
    set yhi [ord::dbu_to_microns [$die yMax]]
    set count [llength $names]
    set step [expr {($to - $from) / double($count)}]
    set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
    if {$step < 2 * $pitch} {
        error "place_pin_row: $count pins on $edge from $from to $to are closer than two $layer tracks"
    }

    set i 0
    foreach name $names {
        if {[$block findBTerm $name] eq "NULL"} {
            error "place_pin_row: no port $name"
        }
        set offset [expr {$from + ($i + 0.5) * $step}]
        switch $edge {
            south { set location [list [expr {$xlo + $offset}] $ylo] }
            north { set location [list [expr {$xlo + $offset}] $yhi] }
            west  { set location [list $xlo [expr {$ylo + $offset}]] }
            east  { set location [list $xhi [expr {$ylo + $offset}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr i
    }
}

proc unplaced_pins {} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

# largest multiple of the pitch at or below a value, in microns
proc on_pitch {value pitch} {
    return [expr {$pitch * floor($value / $pitch + 1e-6)}]
}

# A fakeregfile's M4 pins are 0.024 um wide at its pin edge, and the router
# reaches them cleanly only at some offsets across the M5 tracks: unturned
# macros routed clean 0.034 um past a multiple of the 0.048 um pitch and
# mirrored ones 0.024 um past it, where other offsets left shorts to the
# macro's own M4 rails. The macro moves by less than one pitch, east or west,
# to the next such place.
proc pin_access_x {x orientation direction} {
    set pitch 0.048
    set offset [expr {$orientation eq "MY" ? 0.024 : 0.034}]
    set steps [expr {($x - $offset) / $pitch}]
    set steps [expr {$direction eq "east" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {round(($offset + $steps * $pitch) * 1000) / 1000.0}]
}
