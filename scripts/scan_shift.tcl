# usage: LEVEL=mts_slice DB=layout.odb NETLIST=out.v [CHAINS=scan_chains.txt TRACE=out.txt] openroad -exit scripts/scan_shift.tcl
set netlist $::env(NETLIST)

# a DEF needs the libraries' views first
set layout $::env(DB)
if {[file extension $layout] eq ".def"} {
    set ::env(DESIGN) $::env(LEVEL)
    source flow/common/platform.tcl
    source flow/$::env(LEVEL)/setup.tcl
    read_physical
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]

# fill and taps carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $netlist
if {![info exists ::env(CHAINS)]} {
    exit
}

proc signal_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

# a hardened block's own chains, from the trace of its level
set block_chains {}
if {[info exists ::env(BLOCK_TRACES)]} {
    foreach {master file} [string map {= " "} $::env(BLOCK_TRACES)] {
        set handle [open $file]
        while {[gets $handle line] >= 0} {
            if {[regexp {^chain \d+ (\S+) flops (\d+) inverters (\d+) from (\S+)} $line -> output flops inverters input]} {
                dict set block_chains $master $output [list $flops $inverters $input]
            }
        }
        close $handle
    }
}

# Walk back from the scan output through flops, buffers, inverters and
# hardened blocks to a scan input. The simulation measures the shift, and this
# walk gives the polarity that it should see.
proc trace_chain {output} {
    global block_chains
    set block [ord::get_db_block]
    set bterm [$block findBTerm $output]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return "broken at $output: no such connected port"
    }
    set net [$bterm getNet]
    set flops 0
    set inverters 0
    set steps 0
    while {[incr steps] < 100000} {
        set driver [signal_driver $net]
        if {$driver eq ""} {
            set port [input_port $net]
            if {[regexp {^scan_in\[\d+\]$} $port]} {
                return "flops $flops inverters $inverters from $port"
            }
            return "broken at net [$net getName]: driven by [expr {$port eq {} ? {nothing} : $port}] after $flops flops"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            incr flops
            set next [$inst findITerm SI]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            incr inverters
            set next [$inst findITerm A]
        } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
            set next [$inst findITerm A]
        } elseif {[dict exists $block_chains $master [[$driver getMTerm] getName]]} {
            lassign [dict get $block_chains $master [[$driver getMTerm] getName]] inside inverted input
            incr flops $inside
            incr inverters $inverted
            set next [$inst findITerm $input]
        } else {
            return "broken at [$inst getName]: a $master drives the chain after $flops flops"
        }
        set net [$next getNet]
        if {$net eq "NULL"} {
            return "broken at [$inst getName]: [[$next getMTerm] getName] is open after $flops flops"
        }
    }
    return "broken at $output: no scan input within $steps steps"
}

set trace [open $::env(TRACE) w]
set file [open $::env(CHAINS)]
while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) \S+ \d+ \S+ (\S+)} $line -> index output]} {
        puts $trace "chain $index $output [trace_chain $output]"
    }
}
close $file
close $trace
