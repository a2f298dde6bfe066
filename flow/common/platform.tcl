set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# each threshold voltage fills its own gaps; the fill goes in after routing,
# so the decaps, whose M1 can break spacing to wires, are left out
set filler_masters {}
set gds_files {}
foreach vt {L R SL} {
    foreach fill {FILLERxp5 FILLER} {
        lappend filler_masters ${fill}_ASAP7_75t_$vt
    }
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# scan flops carry only QN, as do the plain flops that they replace, and
# every flop becomes LVT
set scan_swaps {}
foreach vt {L R SL} {
    foreach drive {1 2 3} {
        dict set scan_swaps DFFHQNx${drive}_ASAP7_75t_$vt SDFHx${drive}_ASAP7_75t_L
    }
}

# the platform keeps its small-drive cells out of the rows to ease congestion
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICGx*DC* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*}

# flops and clock gates stay LVT when they are resized
lappend dont_use_cells SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL

set corner_tags {ss SS ff FF tt TT}

proc read_libraries {corner} {
    global lib_dir corner_tags macro_masters block_views
    set tag [dict get $corner_tags $corner]
    foreach vt {L R SL} {
        foreach group {AO INVBUF OA SIMPLE} {
            set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib.gz
        }
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }

    # the fakeregfile views come in one corner only
    foreach macro $macro_masters {
        read_liberty $lib_dir/$macro.lib
    }
    foreach block $block_views {
        read_liberty $::env(BUILD_DIR)/$block/${block}_$corner.lib
    }
}

# setup and hold are repaired at both corners in one session
proc read_corner_libraries {corners} {
    global lib_dir corner_tags macro_masters block_views
    define_corners {*}$corners
    foreach corner $corners {
        set tag [dict get $corner_tags $corner]
        foreach vt {L R SL} {
            foreach group {AO INVBUF OA SIMPLE} {
                set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib.gz
            }
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
        }
        foreach macro $macro_masters {
            read_liberty -corner $corner $lib_dir/$macro.lib
        }
        foreach block $block_views {
            read_liberty -corner $corner $::env(BUILD_DIR)/$block/${block}_$corner.lib
        }
    }
}

proc read_physical {} {
    global tech_lef cell_lefs lef_dir macro_masters block_views
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach macro $macro_masters {
        read_lef $lef_dir/$macro.lef
    }
    foreach block $block_views {
        read_lef $::env(BUILD_DIR)/$block/$block.lef
    }
}
