# usage: tclsh scripts/chain_lengths.tcl OUT.txt LIMIT "CLOCKS" scan_chains.txt...
lassign $argv output limit clocks
set files [lrange $argv 3 end]
if {[llength $files] == 0} {
    puts stderr "chain_lengths: give the output, the longest chain, the clocks and the chain lists"
    exit 2
}

set lines [list [format "%-34s %6s %8s" list chains longest][join [lmap clock $clocks {format " %8s" $clock}] ""]]
set failures {}
foreach name $files {
    set chain ""
    set listed {}
    set counted {}
    set domains {}
    set owner {}
    set file [open $name]
    while {[gets $file line] >= 0} {
        if {[regexp {^chain (\d+) (\S+) (\d+) } $line -> chain domain length]} {
            if {[dict exists $listed $chain]} {
                lappend failures "$name: chain $chain is listed twice"
            }
            dict set listed $chain $length
            dict set counted $chain 0
            dict set domains $chain $domain
            if {$domain ni $clocks} {
                lappend failures "$name: chain $chain is on $domain, which is no clock of the block"
            }
        } elseif {[regexp {^\s+(\S+)$} $line -> flop] && $chain ne ""} {
            dict incr counted $chain
            if {[dict exists $owner $flop]} {
                lappend failures "$name: $flop is on chains [dict get $owner $flop] and $chain"
            }
            dict set owner $flop $chain
        } elseif {[string trim $line] ne ""} {
            lappend failures "$name: unread line \"$line\""
        }
    }
    close $file

    if {[dict size $listed] == 0} {
        lappend failures "$name lists no chain"
        continue
    }
    set longest 0
    set per_domain {}
    dict for {chain length} $listed {
        set flops [dict get $counted $chain]
        if {$flops != $length} {
            lappend failures "$name: chain $chain lists $flops flops under a length of $length"
        }
        if {$flops > $limit} {
            lappend failures "$name: chain $chain holds $flops flops, over $limit"
        }
        set longest [expr {max($longest, $flops)}]
        dict incr per_domain [dict get $domains $chain]
    }
    set row [format "%-34s %6d %8d" $name [dict size $listed] $longest]
    foreach clock $clocks {
        append row [format " %8d" [expr {[dict exists $per_domain $clock] ? [dict get $per_domain $clock] : 0}]]
    }
    lappend lines $row
}

foreach failure $failures {
    lappend lines "FAIL $failure"
}
lappend lines "chain lengths: at most $limit flops, one clock each, [expr {[llength $failures] == 0 ? {pass} : {FAIL}}]"
set report [open $output w]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
exit [expr {[llength $failures] > 0}]
