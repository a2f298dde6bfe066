# mts_slice: the slice partition, one abstract placed four times (FIFOs, merge, lanes, eight banks)
kind = "block"
kit = "asap7"
cells = 124000                     # twice the estimate of 62,000

[limits]
ir_drop_pct = 3                    # static drop per rail; the levels' drops add, so the project shares it out

[power]
macro_mw.fakeregfile_128x64 = 1.5     # each SRAM macro, for the drop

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

# outline fixed at RTL freeze: 94.77 x 94.77 um, 62% starting utilization
[[goal]]
figure = "die_area_um2"
min = 8981.3
max = 8981.4
