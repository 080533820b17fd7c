# Orangite-MUD limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the planned 31,000 placed cells
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 115 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

# APB clock, 50 MHz
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift, 25 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# sample stream from the receive front end
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.5]

# soft symbols to the modem controller
[[timing.port]]
name = "sym_*"
modes = ["func"]
output_ns = [0.0, 3.9]

# APB3 slave and interrupt
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# one user's search at six lanes: 2,774 read cycles (43 passes, 22 of them 65 cycles long) and 32 cycles of fill
[[goal]]
figure = "bench_search_cycles"
max = 2806

# frozen outline: a die of 3,600.48 by 1,047.06 um, from the six-lane synthesis at 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3770000
