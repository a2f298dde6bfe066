# usage: DB=in.odb CHAINS=scan_chains.txt CHAIN=3 POSITION=400 OUT=cut.odb openroad -exit scripts/scan_cut.tcl
# Leaves the scan input of one flop open, for the scan shift check's own failure test.
read_db $::env(DB)
set block [ord::get_db_block]

set flop ""
set chain ""
set position 0
set file [open $::env(CHAINS)]
while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> chain]} {
        set position 0
    } elseif {$chain == $::env(CHAIN) && [incr position] == $::env(POSITION)} {
        set flop [string trim $line]
    }
}
close $file

set inst [$block findInst $flop]
if {$flop eq "" || $inst eq "NULL"} {
    error "scan_cut: chain $::env(CHAIN) has no flop $::env(POSITION) in this layout"
}
set input [$inst findITerm SI]
$input disconnect
$input connect [odb::dbNet_create $block scan_cut]
puts "scan_cut: SI of $flop left open"
write_db $::env(OUT)
