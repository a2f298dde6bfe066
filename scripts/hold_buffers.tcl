# usage: HOLD_DB=6_final.odb HOLD_REPORT=FILE, run in the layout tool
# Sorts the hold buffers of a layout by the path that they delay: the scan
# hop into a flop's SI pin, a port of the level, or a functional path, which
# is named by the module of the cell that launches it.
set report_file $::env(HOLD_REPORT)
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_hold {inst} {
    string match hold* [$inst getName]
}

# repair's own buffers and inverters, which carry no name of the design
proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    expr {[regexp {^(input|rebuffer|split|remap|wire)[0-9]} [$inst getName]] && [regexp {^(BUF|INV)} $master]}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        return [list port $bterm]
    }
    return [list none ""]
}

proc buffer_pins {inst} {
    set in ""
    set out ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set out $iterm
        } elseif {[$iterm isInputSignal]} {
            set in $iterm
        }
    }
    if {$in eq "" || $out eq ""} {
        error "[$inst getName] is not a buffer"
    }
    return [list $in $out]
}

# the cell or port that launches the path, behind hold and input buffers
proc origin {inst} {
    while 1 {
        lassign [buffer_pins $inst] in out
        set net [$in getNet]
        if {$net eq "NULL"} {
            return "unconnected"
        }
        lassign [driver_of $net] kind term
        if {$kind eq "port"} {
            return "port [$term getName]"
        }
        if {$kind eq "none"} {
            return "undriven"
        }
        set driver [$term getInst]
        if {[is_hold $driver] || [is_buffer $driver]} {
            set inst $driver
            continue
        }
        return "cell [$driver getName]"
    }
}

# the pins that the buffer's chain ends at, as pin names or "port"
proc sinks {inst} {
    set found {}
    set queue [list $inst]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        lassign [buffer_pins $current] in out
        set net [$out getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {$iterm eq $out} {
                continue
            }
            set load [$iterm getInst]
            if {[is_hold $load] || [is_buffer $load]} {
                lappend queue $load
            } elseif {[regexp {^_[0-9]+_$} [$load getName]]} {
                lappend found {*}[endpoints $load 6]
            } else {
                lappend found [list [[$iterm getMTerm] getName] [$load getName]]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend found [list port [$bterm getName]]
        }
    }
    return [lsort -unique $found]
}

# the registers, macros and ports that a logic gate's output reaches within a few levels
proc endpoints {inst depth} {
    global endpoints_seen
    set key "[$inst getName] $depth"
    if {[info exists endpoints_seen($key)]} {
        return $endpoints_seen($key)
    }
    set endpoints_seen($key) {}
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {$load eq $iterm} {
                continue
            }
            set next [$load getInst]
            set master [[$next getMaster] getName]
            if {[regexp {^(DFF|SDF|ICG|DHL|DLL|fakeregfile)} $master]} {
                lappend found [list [[$load getMTerm] getName] [$next getName]]
            } elseif {$depth > 0} {
                lappend found {*}[endpoints $next [expr {$depth - 1}]]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend found [list port [$bterm getName]]
        }
    }
    set endpoints_seen($key) [lsort -unique $found]
    return $endpoints_seen($key)
}

proc module_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^_[0-9]+_$} $name]} {
        return "logic"
    }
    regsub {\[[0-9]+\]} [lindex [split $name .] 0] {} head
    return $head
}

set total 0
array set count {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr total
    set from [origin $inst]
    set ends [sinks $inst]
    set to [lsort -unique [lmap end $ends {lindex $end 0}]]
    if {$to eq "SI"} {
        set class "scan hop"
    } elseif {[lindex $from 0] eq "port"} {
        regsub {\[[0-9]+\]$} [lindex $from 1] {} port
        regsub {[0-9]+$} $port {} port
        set class "input port $port"
    } elseif {$to eq "port"} {
        set class "output port"
    } elseif {[lindex $from 0] eq "cell"} {
        set modules [lsort -unique [lmap end $ends {
            if {[lindex $end 0] in {SI port}} continue
            set module [module_of [lindex $end 1]]
            if {[string match *ram* [lindex $end 1]]} {
                set module "SRAM"
            }
            set module
        }]]
        set class "functional into [join $modules {, }]"
        if {"SI" in $to} {
            append class " (also scan)"
        }
    } else {
        set class "other $from"
    }
    incr count($class)
}

set out [open $report_file w]
puts $out [format "hold_buffers %d" $total]
foreach class [lsort [array names count]] {
    puts $out [format "%6d  %s" $count($class) $class]
}
close $out
puts [read [set file [open $report_file]]]
close $file
