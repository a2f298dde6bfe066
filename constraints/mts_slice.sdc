source /opt/signoff/sdc.tcl

# mode: func or shift from the sign-off, else the flow's own, which leaves the test ports free
# so that the shift paths get hold repair
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}

# clocks
if {$mode eq "shift"} {
    set clk_period 10000
    set ring_period 10000
} else {
    set clk_period 740.7
    set ring_period 8000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the bank macros have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# scan_en and test_mode are static in each mode of the sign-off
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# drivers and loads
# a partition's timing views are written without the driver, which would count into every arc
if {![info exists ::env(MTS_TIMING_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# spine, against the top's K2 registers
# every spine input leaves a register of the top, at least a clock-to-output after the edge
set spine_input_min 10
set spine_inputs [get_ports {key_valid* key_data*}]
set spine_outputs [get_ports {res_valid* res_data* credit* init_done}]
set_input_delay {*}$core -max 250 $spine_inputs
set_input_delay {*}$core -min $spine_input_min $spine_inputs
set_output_delay {*}$core -max 250 $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# register ring
set_input_delay {*}$ring -max 4400 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max 4400 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# scan chains 0 to 5 on clk, 6 on ring_clk; outside shift they carry no data, and the top's
# wire to the ports takes most of the cycle
if {$mode eq "shift"} {
    set scan_delay 4500
} else {
    set scan_delay 400
}
set core_chains {}
set core_chain_outputs {}
for {set chain 0} {$chain < 6} {incr chain} {
    lappend core_chains [get_ports scan_in[$chain]]
    lappend core_chain_outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$core -max $scan_delay $core_chains
set_input_delay {*}$core -min 0 $core_chains
set_output_delay {*}$core -max $scan_delay $core_chain_outputs
set_output_delay {*}$core -min 0 $core_chain_outputs
set_input_delay {*}$ring -max $scan_delay [get_ports {scan_in[6]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$ring -max $scan_delay [get_ports {scan_out[6]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[6]}]

# crossings, each bounded to one core cycle
set crossing_bound 740.7

# resets are asynchronous and go only to the two-flop reset synchronizers
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n ring_rst_n}]
# no hold check across an asynchronous boundary, where the bound above holds
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# slice_id is tied by the top and never changes
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports slice_id*]
# no hold check across an asynchronous boundary, where the bound above holds
set_false_path -hold -from [get_ports slice_id*]

set core_synchronizers [get_cells {*u_config.u_req_sync.stage1* *u_events.u_ack_sync.stage1*}]
set ring_synchronizers [get_cells {*u_config.u_active_sync.stage1* *u_config.u_ack_sync.stage1* *u_events.u_req_sync.stage1*}]

# handshake requests, acknowledges and the core-active level enter two-flop synchronizers;
# the first stages are named because their own domain's reset reaches them too
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to $core_synchronizers
# no hold check across an asynchronous boundary, where the bound above holds
set_false_path -hold -from [get_clocks ring_clk] -to $core_synchronizers
# the same bound in the other direction, for the same reason
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $ring_synchronizers
# no hold check across an asynchronous boundary, where the bound above holds
set_false_path -hold -from [get_clocks clk] -to $ring_synchronizers

# CTRL writes are refused while a transfer is open, so CTRL holds still while the core captures it
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells *u_control.ctrl*] -to [get_clocks clk]
# no hold check across an asynchronous boundary, where the bound above holds
set_false_path -hold -from [get_cells *u_control.ctrl*] -to [get_clocks clk]

# the event count's shadow holds still from the rising request until the acknowledge returns
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells *u_events.shadow*] -to [get_clocks ring_clk]
# no hold check across an asynchronous boundary, where the bound above holds
set_false_path -hold -from [get_cells *u_events.shadow*] -to [get_clocks ring_clk]
