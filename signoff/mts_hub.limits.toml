# mts_hub: the hub partition (ingress, parking, result tables, egress for the four pipes)
kind = "block"
kit = "asap7"
cells = 110000                     # twice the estimate of 55,000

[limits]
ir_drop_pct = 3                    # static drop per rail; the levels' drops add, so the project shares it out

[power]
macro_mw.fakeregfile_64x64 = 1.5     # each SRAM macro, for the drop

[routing]
top_layer = "M6"                   # partitions route on M1 to M6
top_supply_layer = "M6"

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

# outline fixed at RTL freeze: 413.64 x 71.28 um, 64% starting utilization
[[goal]]
figure = "die_area_um2"
min = 29484.2
max = 29484.3
