set block [ord::get_db_block]
set core [$block getCoreArea]
set core_xlo [ord::dbu_to_microns [$core xMin]]
set core_ylo [ord::dbu_to_microns [$core yMin]]
set core_xhi [ord::dbu_to_microns [$core xMax]]
set core_yhi [ord::dbu_to_microns [$core yMax]]

# banks
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend banks [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
    error "the slice needs eight banks, found [llength $banks]"
}
set bank_width 8.36
set bank_height 33.6

# two columns of four banks, abutted from the north edge down, with their
# pins facing the lanes between them
set index 0
foreach name $banks {
    set row [expr {$index % 4}]
    set y [expr {$core_yhi - ($row + 1) * $bank_height}]
    if {$index < 4} {
        place_macro -macro_name $name -location [list $core_xlo $y] -orientation MY -exact
    } else {
        place_macro -macro_name $name -location [list [expr {$core_xhi - $bank_width}] $y] -orientation R0 -exact
    }
    [$block findInst $name] setPlacementStatus FIRM
    incr index
}
set column_bottom [expr {$core_yhi - 4 * $bank_height}]

# rows and taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

partition_grid [list $macro_halo $macro_halo $macro_halo $macro_halo]

# spine pins on the south edge, one group a pipe in pipe order from the west
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set quarter [expr {($die_width - 4.0) / 4}]
for {set pipe 0} {$pipe < 4} {incr pipe} {
    set names [list "key_valid\[$pipe\]"]
    lappend names {*}[bits key_data [expr {45 * $pipe}] [expr {45 * $pipe + 44}]]
    lappend names "credit\[$pipe\]" "res_valid\[$pipe\]"
    lappend names {*}[bits res_data [expr {64 * $pipe}] [expr {64 * $pipe + 63}]]
    if {$pipe == 3} {
        lappend names init_done
    }
    set from [expr {2.0 + $pipe * $quarter}]
    place_pin_row south $from [expr {$from + $quarter}] M5 $names
}

# clocks, resets and modes on the north edge, between the bank columns
set middle_from [expr {$core_xlo + $bank_width + $macro_halo + 2.0}]
set middle_to [expr {$core_xhi - $bank_width - $macro_halo - 2.0}]
place_pin_row north $middle_from $middle_to M5 \
    [ports clk rst_n scan_en test_mode slice_id* ring_rst_n ring_clk]

# ring and scan on the west and east edges, below the bank columns
set strip_to [expr {$column_bottom - $macro_halo - 0.5}]
place_pin_row west 1.5 $strip_to M4 [ports ring_in* scan_in*]
place_pin_row east 1.5 $strip_to M4 [ports ring_out* scan_out*]
