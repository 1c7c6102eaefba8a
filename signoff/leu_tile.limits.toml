kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 2

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.68
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0

[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "sync_*"
modes = ["func"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = "trace_*"
modes = ["func"]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 1.575
macro_mw.fakeregfile_128x64 = 1.26
macro_mw.fakeram_256x64 = 0.945
macro_mw.link_phy = 28.35

[[goal]]
figure = "bench_sop_per_cycle"
min = 16

# Outline fixed at RTL freeze: 368.064 x 298.350 um at 56% starting utilization
[[goal]]
figure = "die_area_um2"
min = 108700
max = 110920
