# usage: FLAT_CORNER=SS SPREAD_REPORT=SS.txt SPREAD_TOLERANCE=5 SPREAD_OFFSETS="u_spine_hub.g_res=40" \
#   FLAT_TOP=DIR FLAT_HUB=DIR FLAT_SLICE=DIR FLAT_SPEF=SS.spef sta -no_init -exit scripts/clock_spread.tcl
# SPREAD_INJECT=u_slice2=20 makes that partition's clock later, for the failure test only
set mode func
set corner $::env(FLAT_CORNER)
set report_file $::env(SPREAD_REPORT)

set out [open $report_file w]
proc finish {verdict text} {
    global out
    puts $out "$verdict $text"
    close $out
    puts "$verdict $text"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set partition_instances {u_hub u_slice0 u_slice1 u_slice2 u_slice3}
set top_groups {u_spine_hub.g_res u_spine_hub.g_key}
foreach slice {0 1 2 3} {
    lappend top_groups u_spine_slice$slice.key u_spine_slice$slice.result
}
lappend top_groups u_tod u_node0 rest

# settings first, so that a mistyped one fails before the design is read
if {[catch {
    set tolerance $::env(SPREAD_TOLERANCE)
    if {![string is double -strict $tolerance] || $tolerance < 0} {
        error "tolerance '$tolerance' is not a number of ps"
    }
    set offsets [dict create]
    foreach item $::env(SPREAD_OFFSETS) {
        if {![regexp {^([^=]+)=([-+]?[0-9.]+)$} $item -> group offset] || ![string is double -strict $offset]} {
            error "offset '$item' is not GROUP=PS"
        }
        if {$group ni [concat $partition_instances $top_groups]} {
            error "offset '$item' names no group of the check"
        }
        dict set offsets $group $offset
    }
    set inject ""
    if {[info exists ::env(SPREAD_INJECT)]} {
        set inject $::env(SPREAD_INJECT)
    }
    if {$inject ne "" && ![regexp {^(u_hub|u_slice[0-3])=([0-9.]+)$} $inject -> injected shift]} {
        error "injection '$inject' is not PARTITION=PS"
    }

    source scripts/flat_design.tcl
} message]} {
    finish FAIL "clock spread $mode $corner cannot run: $message"
}

# the libraries set the time unit
proc ps {value} {
    if {![string is double -strict $value]} {
        error "arrival '$value' is not a number"
    }
    expr {[sta::time_ui_sta $value] * 1e12}
}

proc figures {values} {
    set count [llength $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / $count}]
    set squares 0.0
    foreach value $values {
        set squares [expr {$squares + ($value - $mean) ** 2}]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list $count $mean $low $high [expr {$high - $low}] [expr {sqrt($squares / $count)}]]
}

proc mean {values} {
    lindex [figures $values] 1
}

proc level_of {name} {
    if {[regexp {^(u_hub|u_slice[0-3])/} $name -> level]} {
        return $level
    }
    return top
}

proc top_group {name} {
    if {[regexp {^u_spine_hub\.(g_res|g_key)\[} $name -> group]} {
        return u_spine_hub.$group
    }
    if {[regexp {^(u_spine_slice[0-3])\.g_pipe\[\d+\]\.(key|result)\[} $name -> slice group]} {
        return $slice.$group
    }
    if {[regexp {^(u_tod|u_node0)\.} $name -> group]} {
        return $group
    }
    return rest
}

# late rise arrivals by group and clock, clk flops by name, and the cells of the top's groups
proc measure {} {
    global arrivals registers members
    set arrivals [dict create]
    set registers [dict create]
    set members [dict create]
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![string match fakeregfile_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    foreach cell [get_cells -hierarchical * -filter "ref_name=~fakeregfile_*"] {
        foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
            if {[get_property $pin is_clock]} {
                lappend pins $pin
            }
        }
    }
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            error "[get_full_name $pin] is reached by [llength $clocks] clocks"
        }
        set clock [get_name $clocks]
        set arrival [ps [get_property $pin arrival_max_rise]]
        set level [level_of $name]
        if {[string match fakeregfile_* [get_property $cell ref_name]]} {
            dict lappend arrivals [list "$level [get_property $pin lib_pin_name]" $clock] $arrival
            continue
        }
        dict lappend arrivals [list $level $clock] $arrival
        if {$level eq "top"} {
            set group [top_group $name]
            dict lappend arrivals [list $group $clock] $arrival
            if {$clock eq "clk"} {
                dict lappend members $group $cell
            }
        }
        if {$clock eq "clk"} {
            if {[dict exists $registers $name]} {
                error "$name has two clock pins"
            }
            dict set registers $name $arrival
        }
    }
}

proc values_of {group clock} {
    global arrivals
    if {![dict exists $arrivals [list $group $clock]]} {
        error "no register of $group on $clock"
    }
    dict get $arrivals [list $group $clock]
}

proc members_of {group} {
    global members
    if {![dict exists $members $group]} {
        error "no clk flop in $group"
    }
    dict get $members $group
}

proc heading {text} {
    global out
    puts $out ""
    puts $out $text
    puts $out [format "%-26s %-8s %6s %8s %8s %8s %7s %6s %8s" \
        group clock count mean min max spread sd offset]
}

proc row {group clock reference} {
    global out
    lassign [figures [values_of $group $clock]] count mean low high spread deviation
    puts $out [format "%-26s %-8s %6d %8.2f %8.2f %8.2f %7.2f %6.2f %+8.2f" \
        $group $clock $count $mean $low $high $spread $deviation [expr {$mean - $reference}]]
}

proc level_table {title} {
    global partition_instances
    heading $title
    foreach clock {clk ring_clk} {
        set reference [mean [values_of top $clock]]
        foreach level [list top {*}$partition_instances] {
            row $level $clock $reference
        }
    }
}

# registers of a scope that capture a group, by fanout through D
proc fanout_registers {cells scope} {
    global registers
    set outputs [get_pins -of_objects $cells -filter "direction==output"]
    set found {}
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        if {[regexp {^(.*)/D$} [get_full_name $pin] -> name]
            && [regexp $scope $name] && [dict exists $registers $name]} {
            lappend found $name
        }
    }
    return [lsort -unique $found]
}

# registers of a scope that launch into a group's D pins, by fanin
proc fanin_registers {cells scope} {
    global registers
    set inputs {}
    foreach pin [get_pins -of_objects $cells] {
        if {[string match */D [get_full_name $pin]]} {
            lappend inputs $pin
        }
    }
    set found {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {[regexp {^(.*)/[^/]+$} [get_full_name $pin] -> name]
            && [regexp $scope $name] && [dict exists $registers $name]} {
            lappend found $name
        }
    }
    return [lsort -unique $found]
}

if {[catch {
    puts $out "clock spread $mode $corner"
    puts $out "arrival: late rise arrival of the clock at each clock pin (arrival_max_rise), with propagated"
    puts $out "clocks, the stitched sign-off parasitics and the top's constraints and derates"
    foreach {level folder} [list mts_top $::env(FLAT_TOP) mts_hub $::env(FLAT_HUB) mts_slice $::env(FLAT_SLICE)] {
        puts $out "input $level $folder"
    }
    puts $out [format "tolerance_ps %.2f" $tolerance]
    puts $out "intended offsets: [expr {[dict size $offsets] ? $offsets : "none"}]"

    progress "clock arrivals"
    measure

    # For the failure test the cells at the partition's clk pin are derated, each so that it
    # adds exactly the given time to the late rise arrival behind it.
    if {$inject ne ""} {
        level_table "clk and ring_clk flops by level before the injection (ps)"
        set before [mean [values_of $injected clk]]
        set entries [get_pins -of_objects [get_nets $injected/clk] -filter "direction==input"]
        if {[llength $entries] == 0} {
            error "no cell at the clk pin of $injected"
        }
        foreach entry $entries {
            set cell [get_cells -of_objects $entry]
            set output [get_pins -of_objects $cell -filter "direction==output"]
            set delay [expr {[ps [get_property $output arrival_max_rise]] - [ps [get_property $entry arrival_max_rise]]}]
            set_timing_derate -late -clock -cell_delay 1.0 $cell
            set plain [expr {[ps [get_property $output arrival_max_rise]] - [ps [get_property $entry arrival_max_rise]]}]
            set factor [expr {($delay + $shift) / $plain}]
            set_timing_derate -late -clock -cell_delay $factor $cell
            puts $out [format "injected: %s late clock derate %.4f, %.2f ps instead of %.2f ps" \
                [get_full_name $cell] $factor [expr {$plain * $factor}] $delay]
        }
        measure
        puts $out [format "injected: mean of %s on clk moved by %+.2f ps" $injected [expr {[mean [values_of $injected clk]] - $before}]]
    }

    # clock nets without parasitics would read early, so an unannotated driver in a clock
    # network fails the session
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set drivers {}
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            lappend drivers $name
        } elseif {[regexp {^  \S+$} $line] || [string trim $line] eq ""} {
        } else {
            error "unparsed annotation line: $line"
        }
    }
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    set clock_drivers {}
    foreach name $drivers {
        if {$name in $sources} {
            lappend clock_drivers $name
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            if {[llength [get_ports -quiet $name]] == 1} {
                continue
            }
            error "the annotation report names $name, which is not found"
        }
        if {[llength [get_property $pin clocks]] > 0} {
            lappend clock_drivers $name
        }
    }
    puts $out "drivers not fully annotated: [llength $drivers], in a clock network: [llength $clock_drivers]"
    if {[llength $clock_drivers] > 0} {
        error "clock drivers without parasitics: [lrange $clock_drivers 0 9]"
    }

    level_table "clk and ring_clk flops by level (ps)"

    heading "the top's groups (ps)"
    foreach clock {clk ring_clk} {
        set reference [mean [values_of top $clock]]
        foreach group $top_groups {
            if {[dict exists $arrivals [list $group $clock]]} {
                row $group $clock $reference
            }
        }
    }

    heading "SRAM clock pins, against the top's clk flops (ps)"
    set reference [mean [values_of top clk]]
    foreach level $partition_instances {
        foreach pin {rclk wclk} {
            row "$level $pin" clk $reference
        }
    }

    progress "crossings"
    set crossings {}
    lappend crossings [list u_spine_hub.g_res named [members_of u_spine_hub.g_res] \
        u_hub fanout {^u_hub/}]
    lappend crossings [list u_hub fanin {^u_hub/} \
        u_spine_hub.g_key named [members_of u_spine_hub.g_key]]
    foreach slice {0 1 2 3} {
        lappend crossings [list u_spine_hub.g_key named [members_of u_spine_hub.g_key] \
            u_spine_slice$slice.key fanout [format {^u_spine_slice%d\.g_pipe\[\d+\]\.key\[} $slice]]
    }
    foreach slice {0 1 2 3} {
        lappend crossings [list u_spine_slice$slice.key named [members_of u_spine_slice$slice.key] \
            u_slice$slice fanout "^u_slice$slice/"]
    }
    foreach slice {0 1 2 3} {
        lappend crossings [list u_slice$slice fanin "^u_slice$slice/" \
            u_spine_slice$slice.result named [members_of u_spine_slice$slice.result]]
    }
    foreach slice {0 1 2 3} {
        lappend crossings [list u_spine_slice$slice.result named [members_of u_spine_slice$slice.result] \
            u_spine_hub.g_res fanout {^u_spine_hub\.g_res\[}]
    }

    puts $out ""
    puts $out "crossings: mean clk arrival of the capturing registers less that of the launching ones (ps)"
    puts $out [format "%-22s %-6s %6s %8s   %-22s %-6s %6s %8s %8s" \
        launch found count mean capture found count mean offset]
    foreach crossing $crossings {
        lassign $crossing launch launch_how launch_set capture capture_how capture_set
        if {$launch_how eq "fanin"} {
            set launch_set [fanin_registers $capture_set $launch_set]
        } elseif {$capture_how eq "fanout"} {
            set capture_set [fanout_registers $launch_set $capture_set]
        }
        set sides {}
        foreach how [list $launch_how $capture_how] side [list $launch_set $capture_set] {
            if {$how eq "named"} {
                set side [lmap cell $side {get_full_name $cell}]
            }
            if {[llength $side] == 0} {
                error "no register found on a side of $launch -> $capture"
            }
            lappend sides [lmap register $side {dict get $registers $register}]
        }
        lassign $sides launch_values capture_values
        puts $out [format "%-22s %-6s %6d %8.2f   %-22s %-6s %6d %8.2f %+8.2f" \
            $launch $launch_how [llength $launch_values] [mean $launch_values] \
            $capture $capture_how [llength $capture_values] [mean $capture_values] \
            [expr {[mean $capture_values] - [mean $launch_values]}]]
    }

    # verdict on clk: the partitions and the groups with an intended offset, against the mean
    # of the top's own flops without those groups
    set top_mean [mean [values_of top clk]]
    set kept {}
    dict for {name arrival} $registers {
        if {[level_of $name] eq "top" && ![dict exists $offsets [top_group $name]]} {
            lappend kept $arrival
        }
    }
    if {[llength $kept] == 0} {
        error "no flop of the top is left for its mean"
    }
    set reference [mean $kept]
    puts $out ""
    puts $out [format "top_own_mean_ps %.2f over %d flops" $top_mean [llength [values_of top clk]]]
    puts $out [format "reference_mean_ps %.2f over %d flops, without the groups with an intended offset" \
        $reference [llength $kept]]
    puts $out "judged on clk: each partition and each group with an intended offset (ring_clk and the SRAM pins are not judged)"
    puts $out [format "%-26s %6s %8s %7s %8s %8s %s" group count mean spread offset intended result]
    set misses {}
    set judged $partition_instances
    foreach group [dict keys $offsets] {
        if {$group ni $judged} {
            lappend judged $group
        }
    }
    foreach group $judged {
        set intended 0.0
        if {[dict exists $offsets $group]} {
            set intended [dict get $offsets $group]
        }
        lassign [figures [values_of $group clk]] count group_mean low high spread
        set offset [expr {$group_mean - $reference}]
        set result ok
        if {abs($offset - $intended) > $tolerance} {
            set result miss
            set miss [format "%s %+.2f ps" $group $offset]
            if {[dict exists $offsets $group]} {
                append miss [format " (intended %+.1f)" $intended]
            }
            lappend misses $miss
        }
        puts $out [format "%-26s %6d %8.2f %7.2f %+8.2f %+8.1f %s" \
            $group $count $group_mean $spread $offset $intended $result]
    }
} message]} {
    puts $::errorInfo
    finish FAIL "clock spread $mode $corner cannot run: $message"
}

set injected_text ""
if {$inject ne ""} {
    set injected_text ", with $shift ps injected at $injected"
}
if {[llength $misses] > 0} {
    finish FAIL [format "clock spread %s %s%s: outside %.1f ps of the top's own mean: %s" \
        $mode $corner $injected_text $tolerance [join $misses ", "]]
}
finish PASS [format "clock spread %s %s%s: every partition within %.1f ps of the top's own mean" \
    $mode $corner $injected_text $tolerance]
