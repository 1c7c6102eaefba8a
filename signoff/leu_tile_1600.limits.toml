# Speed grade 1600 MHz of leu_tile: the same tile, function, outline and pins
# as release 1.2, with the main clock at 625 ps. The PHY keeps its own 440 ps
# (its Liberty), so 185 ps are left for the flop, its wire and the skew to the
# PHY clock pin. The chip's share of each tile port stays the same fraction of
# the period as at 680 ps, and macro supply currents scale with frequency
# (x 680/625 = 1.088).
kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 2

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.625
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

# 310 ps of 680
[[timing.port]]
name = "ld_*"
modes = ["func"]
input_pct = [0.0, 45.6]
output_pct = [0.0, 45.6]

# 340 ps of 680
[[timing.port]]
name = "sync_*"
modes = ["func"]
input_pct = [0.0, 50.0]

# 270 ps of 680
[[timing.port]]
name = "trace_*"
modes = ["func"]
output_pct = [0.0, 39.8]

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
macro_mw.fakeram_256x128 = 1.714
macro_mw.fakeregfile_128x64 = 1.371
macro_mw.fakeram_256x64 = 1.029
macro_mw.link_phy = 30.845

[[goal]]
figure = "bench_sop_per_cycle"
min = 16

# Outline and pins of release 1.1, so the grade drops into the same place
[[goal]]
figure = "die_area_um2"
min = 108700
max = 110920
