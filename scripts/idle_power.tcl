# usage: LEVEL=mts_slice DB=routed.odb SDC=func.sdc READS="RUN VCD SCOPE BEGIN_PS END_PS ..." OUT=power.txt openroad -exit scripts/idle_power.tcl
set ::env(DESIGN) $::env(LEVEL)
set ::env(SIGNOFF_MODE) func
source flow/common/platform.tcl
source flow/$::env(LEVEL)/setup.tcl

read_libraries tt
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# standard cells are the total less the macro and pad groups, so the banks,
# parking memories and hardened blocks are left out
set out [open $::env(OUT) w]
foreach {run vcd scope begin end} $::env(READS) {
    read_vcd -scope $scope -begin_time $begin -end_time $end $vcd
    with_output_to_variable annotation {
        report_activity_annotation
    }
    set pins 0
    set unannotated 0
    foreach line [split $annotation \n] {
        if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
            incr pins $count
            if {$source eq "unannotated"} {
                incr unannotated $count
            }
        }
    }
    if {$pins == 0} {
        error "idle_power: no activity read from $vcd at $scope"
    }
    set report $::env(OUT).$run.[string map {/ .} $scope].rpt
    report_power -digits 6 > $report
    set file [open $report]
    set groups [dict create]
    foreach line [split [read $file] \n] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
            dict set groups $group [expr {$watts * 1e3}]
        }
    }
    close $file
    if {[dict size $groups] != 6} {
        error "idle_power: $report lacks a power group"
    }
    set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
    puts $out [format "%s %s %s total_mw %.4f macro_mw %.4f cell_mw %.4f clock_mw %.4f annotated_pct %.1f" \
        $run $::env(LEVEL) $scope [dict get $groups Total] [dict get $groups Macro] $cells [dict get $groups Clock] \
        [expr {100.0 * ($pins - $unannotated) / $pins}]]
    puts "idle_power: $run at $scope: [format %.4f $cells] mW in standard cells"
}
close $out
