source flow/common/platform.tcl
source flow/$::env(LEVEL)/setup.tcl
set run $::env(RUN)

if {[catch {
    # all three corners in one session, so that each budget's reference register is the one
    # nearest the mean clock arrival at every corner
    set corners {ss tt ff}
    read_corner_libraries $corners
    read_verilog $run/layout/final.v
    link_design $design
    foreach corner $corners {
        read_spef -corner $corner $run/parasitics/[string toupper $corner].spef
    }

    set ::clock_tree_built 1
    read_sdc constraints/$design.sdc
    write_sdc -no_timestamp $::env(SDC_OUT)
} message]} {
    puts $message
    exit 1
}
