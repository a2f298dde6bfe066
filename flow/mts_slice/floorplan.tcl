set block [ord::get_db_block]
set core [$block getCoreArea]
set core_xlo [ord::dbu_to_microns [$core xMin]]
set core_ylo [ord::dbu_to_microns [$core yMin]]
set core_xhi [ord::dbu_to_microns [$core xMax]]
set core_yhi [ord::dbu_to_microns [$core yMax]]
set site_width 0.054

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

# Four columns of two banks from the north edge down: one at each side edge
# and a back-to-back pair in the middle, each bank's pins facing the lane
# channel beside it. A bank brings its supplies up on M4 rails, so it is only
# ever mirrored, never turned.
set channel [expr {$site_width * floor(($core_xhi - $core_xlo - 4 * $bank_width) / 2 / $site_width)}]
set west_x [pin_access_x $core_xlo MY east]
set pair_x [pin_access_x [expr {$core_xlo + $bank_width + $channel}] R0 east]
set pair_east_x [pin_access_x [expr {$pair_x + $bank_width + 0.05}] MY east]
set east_x [pin_access_x [expr {$core_xhi - $bank_width}] R0 west]
set columns [list [list $west_x MY] [list $pair_x R0] [list $pair_east_x MY] [list $east_x R0]]

# A bank's M4 pins lie on the M4 tracks only when its origin is on the M4
# pitch, so the columns start just below the core's north edge.
set column_top [expr {[on_pitch [expr {$core_yhi - 2 * $bank_height}] 0.048] + 2 * $bank_height}]
set index 0
foreach name $banks {
    lassign [lindex $columns [expr {$index / 2}]] x orientation
    set y [expr {$column_top - ($index % 2 + 1) * $bank_height}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    incr index
}

# rows and taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

partition_grid

# spine pins on the south edge, one group a pipe in pipe order from the west,
# between the ring and scan inputs at the west end and their outputs at the
# east end, all facing the top's spine
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set end_width 7.0
place_pin_row south 2.0 [expr {2.0 + $end_width}] M5 [ports ring_in* scan_in*]
place_pin_row south [expr {$die_width - 2.0 - $end_width}] [expr {$die_width - 2.0}] M5 [ports ring_out* scan_out*]
set spine_from [expr {2.5 + $end_width}]
set quarter [expr {($die_width - 2 * $spine_from) / 4}]
for {set pipe 0} {$pipe < 4} {incr pipe} {
    set names [list "key_valid\[$pipe\]"]
    lappend names {*}[bits key_data [expr {45 * $pipe}] [expr {45 * $pipe + 44}]]
    lappend names "credit\[$pipe\]" "res_valid\[$pipe\]"
    lappend names {*}[bits res_data [expr {64 * $pipe}] [expr {64 * $pipe + 63}]]
    if {$pipe == 3} {
        lappend names init_done
    }
    set from [expr {$spine_from + $pipe * $quarter}]
    place_pin_row south $from [expr {$from + $quarter}] M5 $names
}

# clocks, resets and modes on the north edge over the west lane channel
set channel_from [expr {$core_xlo + $bank_width + $macro_halo + 2.0}]
set channel_to [expr {$core_xlo + $bank_width + $channel - $macro_halo - 2.0}]
place_pin_row north $channel_from $channel_to M5 \
    [ports clk rst_n scan_en test_mode slice_id* ring_rst_n ring_clk]
