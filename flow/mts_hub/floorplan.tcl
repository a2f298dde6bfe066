set block [ord::get_db_block]
set core [$block getCoreArea]
set core_xlo [ord::dbu_to_microns [$core xMin]]
set core_xhi [ord::dbu_to_microns [$core xMax]]
set core_yhi [ord::dbu_to_microns [$core yMax]]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set section [expr {($core_xhi - $core_xlo) / 4}]

# parking macros, a back-to-back pair at the north edge of each pipe's
# section, with the low half's pins facing west and the high half's east;
# the origin stays on the M4 pitch, which puts the M4 pins on tracks, and the
# pair stands 0.05 to 0.1 um apart where the pins route clean
set macro_width 8.36
set macro_height 28.0
set found 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
        continue
    }
    set name [$inst getName]
    if {![regexp {g_pipe\\?\[([0-3])\\?\]\.u_park\.u_ram_(low|high)} $name -> pipe half]} {
        error "parking macro $name names no pipe"
    }
    set middle [expr {$core_xlo + ($pipe + 0.5) * $section}]
    set y [on_pitch [expr {$core_yhi - $macro_height}] 0.048]
    set low_x [pin_access_x [expr {$middle - $macro_width}] R0 west]
    if {$half eq "low"} {
        place_macro -macro_name $name -location [list $low_x $y] -orientation R0 -exact
    } else {
        set x [pin_access_x [expr {$low_x + $macro_width + 0.05}] MY east]
        place_macro -macro_name $name -location [list $x $y] -orientation MY -exact
    }
    $inst setPlacementStatus FIRM
    incr found
}
if {$found != 8} {
    error "the hub needs eight parking macros, found $found"
}

# rows and taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

partition_grid

# pipe ports on the south edge, under their sections in pipe order
for {set pipe 0} {$pipe < 4} {incr pipe} {
    set names [ports p${pipe}_desc_valid p${pipe}_desc_data* p${pipe}_desc_ready \
        p${pipe}_hdr_valid p${pipe}_hdr_ready p${pipe}_hdr_data* p${pipe}_hdr_desc*]
    set from [expr {$core_xlo + $pipe * $section + 1.0}]
    place_pin_row south $from [expr {$from + $section - 2.0}] M5 $names
}

# ring and scan at the two ends of the north edge, in at the west and out at
# the east, where the top's spine rows meet them; on the side edges only a
# strip of 1 um would lead them out
set end_width 9.0
place_pin_row north 2.0 [expr {2.0 + $end_width}] M5 [ports ring_in* scan_in*]
place_pin_row north [expr {$die_width - 2.0 - $end_width}] [expr {$die_width - 2.0}] M5 [ports ring_out* scan_out*]

# spine pins on the north edge, each pipe's keys, results and credits over its
# section on both sides of its macros, and the shared pins in the middle
set shared_width 20.0
set middle [expr {$die_width / 2}]
for {set pipe 0} {$pipe < 4} {incr pipe} {
    set names [list "key_valid\[$pipe\]"]
    lappend names {*}[bits key_data [expr {45 * $pipe}] [expr {45 * $pipe + 44}]]
    for {set slice 0} {$slice < 4} {incr slice} {
        set entry [expr {4 * $slice + $pipe}]
        lappend names "credit\[$entry\]" "res_valid\[$entry\]"
        lappend names {*}[bits res_data [expr {64 * $entry}] [expr {64 * $entry + 63}]]
    }
    set west_from [expr {$core_xlo + $pipe * $section + 1.0}]
    set east_to [expr {$core_xlo + ($pipe + 1) * $section - 1.0}]
    if {$pipe == 0} {
        set west_from [expr {$end_width + 2.5}]
    } elseif {$pipe == 3} {
        set east_to [expr {$die_width - $end_width - 2.5}]
    } elseif {$pipe == 1} {
        set east_to [expr {$middle - $shared_width / 2}]
    } elseif {$pipe == 2} {
        set west_from [expr {$middle + $shared_width / 2}]
    }
    set pair_middle [expr {$core_xlo + ($pipe + 0.5) * $section}]
    set west_to [expr {$pair_middle - $macro_width - $macro_halo - 1.0}]
    set east_from [expr {$pair_middle + $macro_width + $macro_halo + 1.0}]
    set west_count [expr {int([llength $names] * ($west_to - $west_from) / ($west_to - $west_from + $east_to - $east_from))}]
    place_pin_row north $west_from $west_to M5 [lrange $names 0 [expr {$west_count - 1}]]
    place_pin_row north $east_from $east_to M5 [lrange $names $west_count end]
}
place_pin_row north [expr {$middle - $shared_width / 2}] [expr {$middle + $shared_width / 2}] M5 \
    [ports clk rst_n scan_en test_mode tod_step tod_sec* tod_ns* slice_ready* ring_rst_n ring_clk]
