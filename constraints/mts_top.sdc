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

# scan_en and test_mode are static in each mode of the sign-off
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# pipe ports, which pass straight to the hub
set pipe_inputs [get_ports {p*_desc_valid p*_desc_data* p*_hdr_ready}]
set pipe_outputs [get_ports {p*_desc_ready p*_hdr_valid p*_hdr_data* p*_hdr_desc*}]
set_input_delay {*}$core -max 300 $pipe_inputs
set_input_delay {*}$core -min 0 $pipe_inputs
set_output_delay {*}$core -max 330 $pipe_outputs
set_output_delay {*}$core -min 0 $pipe_outputs

# time of day, north edge
set tod_inputs [get_ports {tod_load tod_sec* tod_ns* tod_incr*}]
set_input_delay {*}$core -max 370 $tod_inputs
set_input_delay {*}$core -min 0 $tod_inputs

# In the flat design the budgets count from the mean clock arrival of every register, the
# partitions' too, and the time-of-day inputs read 11 ps short of hold at FF against it where
# the top's own run met them; the flow pads them against 15 ps less, and the sign-off keeps 0.
if {$mode eq "flow"} {
    set_input_delay {*}$core -min -15 $tod_inputs
}

# the hub ties each header's ts_ns[31:30], pipe number and reserved bits; a timing view has
# no arc for a tied output, so the tie is restated on the hub's pins
set tied_zero {}
for {set pipe 0} {$pipe < 4} {incr pipe} {
    lappend tied_zero u_hub/p${pipe}_hdr_data[30] u_hub/p${pipe}_hdr_data[31]
    for {set bit 159} {$bit < 256} {incr bit} {
        lappend tied_zero u_hub/p${pipe}_hdr_data[$bit]
    }
}
# reserved header bits and ts_ns[31:30], tied to 0 in the hub
set_case_analysis 0 [get_pins $tied_zero]
# pipe number, bit 0
set_case_analysis 0 [get_pins {u_hub/p0_hdr_data[156] u_hub/p2_hdr_data[156]}]
# pipe number, bit 0
set_case_analysis 1 [get_pins {u_hub/p1_hdr_data[156] u_hub/p3_hdr_data[156]}]
# pipe number, bit 1
set_case_analysis 0 [get_pins {u_hub/p0_hdr_data[157] u_hub/p1_hdr_data[157]}]
# pipe number, bit 1
set_case_analysis 1 [get_pins {u_hub/p2_hdr_data[157] u_hub/p3_hdr_data[157]}]

# register ring
set_input_delay {*}$ring -max 3600 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max 3600 [get_ports ring_out*]

# The flat design reads the ring inputs up to 2 ps nearer hold at the top's own node than the
# top's run does, so the flow pads them against 5 ps less; the sign-off keeps the budget of 0.
if {$mode eq "flow"} {
    set_input_delay {*}$ring -min -5 [get_ports ring_in*]
}
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# scan chains: the hub's 0 to 39, then 7 for each slice and the top's own 68 to 73, the last
# chain of each level on ring_clk; outside shift they carry no data and leave most of the
# cycle to the wire
if {$mode eq "shift"} {
    set scan_delay 4000
} else {
    set scan_delay 100
}
set ring_chain_numbers {39 46 53 60 67 73}
set core_chains {}
set core_chain_outputs {}
set ring_chains {}
set ring_chain_outputs {}
for {set chain 0} {$chain < 74} {incr chain} {
    if {$chain in $ring_chain_numbers} {
        lappend ring_chains [get_ports scan_in[$chain]]
        lappend ring_chain_outputs [get_ports scan_out[$chain]]
    } else {
        lappend core_chains [get_ports scan_in[$chain]]
        lappend core_chain_outputs [get_ports scan_out[$chain]]
    }
}
set_input_delay {*}$core -max $scan_delay $core_chains
set_input_delay {*}$core -min 0 $core_chains
set_output_delay {*}$core -max $scan_delay $core_chain_outputs
set_output_delay {*}$core -min 0 $core_chain_outputs
set_input_delay {*}$ring -max $scan_delay $ring_chains
set_input_delay {*}$ring -min 0 $ring_chains
set_output_delay {*}$ring -max $scan_delay $ring_chain_outputs
set_output_delay {*}$ring -min 0 $ring_chain_outputs

# crossings, each bounded to one core cycle
set crossing_bound 740.7

# resets are asynchronous and go only to the two-flop reset synchronizers, the top's and the partitions'
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n ring_rst_n}]
# no hold check across an asynchronous boundary, where the bound above holds
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
