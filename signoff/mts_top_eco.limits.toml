# mts_top_eco: the top after the functional ECO, held to the limits of the base top
# (with mts_hub and four copies of mts_slice_eco as hardened partitions)
kind = "block"
kit = "asap7"
cells = 50000                      # the top's own cells: twice the estimate of 25,000

[limits]
ir_drop_pct = 3                    # static drop per rail; the levels' drops add, so the project shares it out

[routing]
top_layer = "M7"                   # M8 and M9 carry only the power grid

# clocks: the first entry that matches a clock and a mode binds
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407                 # 1.35 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.022]    # hold, setup

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 8.0                    # 125 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.022]

# port budgets, against the mean clock arrival at the registers
[[timing.port]]
name = ["p*_desc_*", "p*_hdr_*"]   # the four pipes' descriptor and stamp-header interfaces
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["tod_*"]                   # time of day, north edge
modes = ["func"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = ["ring_in*", "ring_out*"]   # register ring, west in and east out, on ring_clk
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# throughput and latency, from the top-level testbench's FIGURE lines
[[goal]]
figure = "bench_copies_per_cycle"        # sustained workload: all four pipes offer every cycle, random sessions
min = 3.9                                # four copies per cycle less bank conflicts

[[goal]]
figure = "bench_peak_copies_per_cycle"   # all four pipes offer every cycle, sessions chosen with no bank conflict
min = 3.99

[[goal]]
figure = "bench_peak_latency_cycles"     # longest descriptor-in to header-out, no backpressure, no bank conflict
max = 24

# outline fixed at RTL freeze: 416.232 x 209.52 um, about 2:1
[[goal]]
figure = "die_area_um2"
min = 87208.9
max = 87209.0
