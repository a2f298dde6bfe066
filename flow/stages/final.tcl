# The routed design is timed on the parasitics of the sign-off's extractor and
# repaired in place, because the router's own extraction read about a third of
# their capacitance and left setup misses of up to 30 ps unseen.
source flow/common/platform.tcl
source $::env(PNR_HOOKS)
source flow/common/report.tcl
source flow/common/grid.tcl
source flow/common/clock.tcl
source flow/$::env(DESIGN)/setup.tcl
set out $::env(BUILD_DIR)/$design
set rules $platform_dir/rcx_patterns.rules

read_corner_libraries {ss ff}
read_db $out/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
aim_at_signoff
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
estimate_by_rules $rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {ss ff} {
    read_spef -corner $corner $out/5_route.spef
}
report_stage 6_final_before 1 {ss ff}

global_route -start_incremental

# the partitions' delay chains once more, on the routed tree, whose extracted wires are
# quicker than the estimates that the chains were first sized on
if {[llength $block_views] > 0} {
    balance_blocks [block_latencies $block_views] BUFx4_ASAP7_75t_L $block_aims 1
}

# An input port that a repair of an earlier stage left driving several cells, or a cell that is
# no buffer or inverter, gets a buffer of its own again, because the sign-off wants one between
# every port and its logic. The repairs below then size it and its net is routed again.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        continue
    }
    set master [[[[lindex $loads 0] getInst] getMaster] getName]
    if {[llength $loads] == 1 && ([string match BUF* $master] || [string match INV* $master])} {
        continue
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
        -buffer_name port_input -net_name port_input
    puts "port buffer inserted at [$bterm getName]"
}

# the exact extraction after routing reads setup a few ps worse than the route's parasitics
if {![info exists final_setup_margin]} {
    set final_setup_margin 0
}
repair_timing -setup -setup_margin $final_setup_margin

# Hold buffers that an earlier stage put on a path that now misses setup are
# taken out where the path keeps 15 ps of hold slack at every corner beyond
# the buffer, since the repair does not remove them by itself.
set spare {}
foreach path [find_timing_paths -path_delay max -group_path_count 500 -slack_max $final_setup_margin] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [get_property $pin instance]
        if {$inst eq "" || ![string match hold* [get_full_name $inst]]} {
            continue
        }
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        if {[get_property $pin slack_min] > $hold_margin + 15.0} {
            lappend spare [get_full_name $inst]
        }
    }
}
set spare [lsort -unique $spare]
puts "spare hold buffers on late paths: [llength $spare]"
if {[llength $spare] > 0} {
    remove_buffers {*}$spare
    repair_timing -setup -setup_margin $final_setup_margin
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out/6_final_route_drc.rpt -verbose 1

filler_placement $filler_masters
global_connect
check_placement
puts "route violations [count_route_violations $out/6_final_drc.rpt]"

write_db $out/6_final.odb
write_def $out/6_final.def

extract_exact $rules
if {[llength $block_views] > 0} {
    # the trim is timed on this extraction, which timing takes only through a SPEF
    write_spef $out/6_final_trim.spef
    foreach corner {ss ff} {
        read_spef -corner $corner $out/6_final_trim.spef
    }
    trim_blocks [block_latencies $block_views] $block_aims
    write_db $out/6_final.odb
    write_def $out/6_final.def
}
report_stage 6_final 1 {ss ff}
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $out/6_final_hold.rpt
