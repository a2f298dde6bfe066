set block [ord::get_db_block]
set core [$block getCoreArea]
set core_xlo [ord::dbu_to_microns [$core xMin]]
set core_ylo [ord::dbu_to_microns [$core yMin]]
set core_xhi [ord::dbu_to_microns [$core xMax]]
set core_yhi [ord::dbu_to_microns [$core yMax]]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]

proc instances_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

# hub along the south edge, above a strip of rows that holds the buffers of
# the pipe ports
set hubs [instances_of mts_hub]
if {[llength $hubs] != 1} {
    error "the top needs one hub, found [llength $hubs]"
}
set hub [lindex $hubs 0]

# A partition's pins lie on its own M5 tracks, so every partition stands at
# a multiple of the M5 pitch, which puts them on the top's tracks as well. The
# core starts 1.296 um in, a multiple of both that pitch and the site.
set pitch 0.048
set hub_y [expr {$core_ylo + $south_height}]
place_macro -macro_name $hub -location [list [on_pitch $core_xlo $pitch] $hub_y] -orientation R0 -exact
[$block findInst $hub] setPlacementStatus FIRM
set hub_height [ord::dbu_to_microns [[[$block findInst $hub] getMaster] getHeight]]

# slices in a row above the spine, in ring order from the west, centred over the hub
set slices [instances_of mts_slice]
if {[llength $slices] != 4} {
    error "the top needs four slices, found [llength $slices]"
}
set slice_master [[$block findInst [lindex $slices 0]] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set row_width [expr {4 * $slice_width + 3 * $channel_width}]
set site_width 0.054
set row_x [expr {$core_xlo + $site_width * round(($core_xhi - $core_xlo - $row_width) / 2 / $site_width)}]
set row_y [expr {$hub_y + $hub_height + $spine_height}]
if {$row_y + $slice_height + $north_height > $core_yhi + 0.001} {
    error "hub, spine, slices and north strip are taller than the core"
}
set index 0
foreach slice $slices {
    set x [on_pitch [expr {$row_x + $index * ($slice_width + $channel_width)}] $pitch]
    place_macro -macro_name $slice -location [list $x $row_y] -orientation R0 -exact
    [$block findInst $slice] setPlacementStatus FIRM
    incr index
}

# rows and taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $block_halo -halo_width_y $block_halo

# The top's grid joins the partitions' M6 pins from M7, and M8 and M9 carry
# power alone, fed by the bumps over M9. M7 can be no wider than 0.544 um, so
# the M8 straps cross it every 10.8 um, which keeps the current's way along M7
# short. M9's sheet resistance is as high as M7's, and at 1.6 um every 25 um
# it spread each bump's current too little, so each rail has a 2 um strap
# every 12.5 um.
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 and V8 arrays at pdngen's own pitch break the cut spacing of the kit
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {mts_hub mts_slice} -halo $block_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
pdngen

# pipe ports straight under the hub's own pins
foreach name [ports p*_desc_* p*_hdr_*] {
    set net [[$block findBTerm $name] getNet]
    set hub_pin ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] eq $hub} {
            set hub_pin $iterm
        }
    }
    if {$hub_pin eq ""} {
        error "port $name reaches no hub pin"
    }
    set box [$hub_pin getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
}

# time of day, clocks and resets on the north edge, over the middle channel
set middle [expr {$die_width / 2}]
place_pin_row north [expr {$middle - 2 * $channel_width}] [expr {$middle + 2 * $channel_width}] M5 \
    [ports clk rst_n scan_en test_mode ring_rst_n ring_clk]
place_pin_row north [expr {$middle - 120.0}] [expr {$middle - 2 * $channel_width - 1.0}] M5 [ports tod_load tod_incr*]
place_pin_row north [expr {$middle + 2 * $channel_width + 1.0}] [expr {$middle + 120.0}] M5 [ports tod_sec* tod_ns*]

# ring and scan, in on the west and out on the east, level with the spine,
# since beside the hub and the slices only a 1 um strip reaches the edge
set spine_from [expr {$hub_y + $hub_height + 1.0}]
set spine_to [expr {$row_y - 1.0}]
place_pin_row west $spine_from $spine_to M4 [ports ring_in* scan_in*]
place_pin_row east $spine_from $spine_to M4 [ports ring_out* scan_out*]
