proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# partitions end their grid on M6, whose straps become the pins that the top joins
proc partition_grid {} {
    connect_supplies
    set_voltage_domain -name CORE -power VDD -ground VSS

    define_pdn_grid -name core -voltage_domains CORE -pins M6
    add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    # The fakeregfiles bring their supplies up on M4 rails. Over them the M5 straps
    # stand five times as dense, because at the core's pitch one or two straps fed
    # each macro's 1.5 mW and the drop at the macros took the partition over its share.
    # The macro's grid ends at its edge, so that the rows beside it keep their vias.
    define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 0
    add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
    add_pdn_connect -grid macros -layers {M4 M5}
    add_pdn_connect -grid macros -layers {M5 M6}

    pdngen
    split_supply_pins M6 5.4
}

# The top's drop analysis takes a partition's current at the middle of each of
# its supply pin shapes. Straps published whole would put it all on one line
# across the partition, so each strap is published in pieces of one M5 pitch.
proc split_supply_pins {layer_name piece} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set step [ord::microns_to_dbu $piece]
    foreach name {VDD VSS} {
        set bterm [$block findBTerm $name]
        set straps {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $bpin
        }
        set pieces 0
        foreach strap $straps {
            lassign $strap xlo ylo xhi yhi
            set horizontal [expr {$xhi - $xlo > $yhi - $ylo}]
            set from [expr {$horizontal ? $xlo : $ylo}]
            set to [expr {$horizontal ? $xhi : $yhi}]
            set count [expr {max(1, ($to - $from) / $step)}]
            for {set index 0} {$index < $count} {incr index} {
                set lo [expr {$from + ($to - $from) * $index / $count}]
                set hi [expr {$from + ($to - $from) * ($index + 1) / $count}]
                set bpin [odb::dbBPin_create $bterm]
                if {$horizontal} {
                    odb::dbBox_create $bpin $layer $lo $ylo $hi $yhi
                } else {
                    odb::dbBox_create $bpin $layer $xlo $lo $xhi $hi
                }
                $bpin setPlacementStatus FIRM
                incr pieces
            }
        }
        puts "split_supply_pins: $name, [llength $straps] straps in $pieces pins"
    }
}

