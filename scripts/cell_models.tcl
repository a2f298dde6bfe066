# usage: tclsh scripts/cell_models.tcl OUT.v NETLIST... -- LIBERTY...
# The kit's own Verilog models cover the RVT cells alone, so the models of the
# cells that the netlists use are written here from their Liberty functions.
lassign $argv output
set split [lsearch -exact $argv --]
if {$split < 2} {
    puts stderr "cell_models: give the output, the netlists, -- and the Liberty files"
    exit 2
}
set netlists [lrange $argv 1 [expr {$split - 1}]]
set libraries [lrange $argv [expr {$split + 1}] end]

# cells that the netlists instantiate
set used {}
foreach netlist $netlists {
    set file [open $netlist]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(\w+_ASAP7_75t_\w+)\s} $line -> master]} {
            dict set used $master 1
        }
    }
    close $file
}

# pins, flops and latches of each used cell
set cells {}
foreach library $libraries {
    set file [open $library]
    if {[file extension $library] eq ".gz"} {
        zlib push gunzip $file
    }
    set depth 0
    set cell ""
    set group ""
    set pin ""
    while {[gets $file line] >= 0} {
        if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
            set cell [expr {[dict exists $used $name] ? $name : ""}]
            if {$cell ne ""} {
                dict set cells $cell pins {}
                dict set cells $cell state {}
            }
        } elseif {$cell ne "" && $depth == 2} {
            if {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
                set group pin
                dict set cells $cell pins $pin {}
            } elseif {[regexp {^\s*(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)} $line -> kind true false]} {
                set group $kind
                dict set cells $cell state [list kind $kind true $true false $false]
            } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
                dict set cells $cell gate 1
            } elseif {[regexp {^\s*\w+\s*\(} $line]} {
                set group ""
            }
        } elseif {$cell ne "" && $depth == 3 && [regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
            if {$group eq "pin" && $key in {direction function} && $value ne "internal"} {
                dict set cells $cell pins $pin $key $value
            } elseif {$group in {ff latch}} {
                dict set cells $cell state $key $value
            }
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    }
    close $file
}

set missing {}
foreach master [dict keys $used] {
    if {![dict exists $cells $master]} {
        lappend missing $master
    }
}
if {[llength $missing] > 0} {
    puts stderr "cell_models: no Liberty cell for [join $missing {, }]"
    exit 1
}

# Liberty's not, and, or in Verilog; the kit writes every and as *
proc expression {text} {
    if {[regexp {['\[]} $text]} {
        error "cell_models: unsupported function \"$text\""
    }
    set text [string map {! ~ * & + |} [string trim $text]]
    return [regsub -all {\m([01])\M} $text {1'b\1}]
}

set out [open $output w]
puts $out "`timescale 1ns/1ps"
dict for {cell data} $cells {
    set pins [dict filter [dict get $data pins] script {pin info} {dict exists $info direction}]
    puts $out "\nmodule $cell ([join [dict keys $pins] {, }]);"
    dict for {pin info} $pins {
        puts $out "    [dict get $info direction] $pin;"
    }

    # the clock gate latches its enables while the clock is low
    if {[dict exists $data gate]} {
        puts $out "    reg enabled;"
        puts $out "    always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;"
        puts $out "    assign GCLK = CLK & enabled;"
        puts $out "endmodule"
        continue
    }

    set state [dict get $data state]
    if {[dict size $state] > 0} {
        set true [dict get $state true]
        puts $out "    reg $true;"
        puts $out "    wire [dict get $state false] = ~$true;"
        set events {}
        set branches {}
        foreach {key value} {clear 1'b0 preset 1'b1} {
            if {[dict exists $state $key]} {
                puts $out "    wire $key = [expression [dict get $state $key]];"
                lappend events "posedge $key"
                lappend branches "if ($key) $true <= $value;"
            }
        }
        if {[dict get $state kind] eq "ff"} {
            set clock [dict get $state clocked_on]
            if {[regexp {^\w+$} $clock]} {
                set events [linsert $events 0 "posedge $clock"]
            } elseif {[regexp {^!\s*(\w+)$} $clock -> clock]} {
                set events [linsert $events 0 "negedge $clock"]
            } else {
                error "cell_models: $cell is clocked on \"$clock\""
            }
            lappend branches "$true <= [expression [dict get $state next_state]];"
            puts $out "    always @([join $events { or }])"
        } else {
            lappend branches "if ([expression [dict get $state enable]]) $true = [expression [dict get $state data_in]];"
            set branches [string map {<= =} $branches]
            puts $out "    always @*"
        }
        puts $out "        [join $branches "\n        else "]"
    }
    dict for {pin info} $pins {
        if {[dict get $info direction] eq "output"} {
            if {![dict exists $info function]} {
                error "cell_models: $cell.$pin has no function"
            }
            puts $out "    assign $pin = [expression [dict get $info function]];"
        }
    }
    puts $out "endmodule"
}
close $out
puts "cell_models: [dict size $cells] cells in $output"
