# Nordend-SR sign-off limits, from the specification's targets
kind = "block"
kit = "asap7"

# about 48,000 instances planned
cells = 48000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3 mW assumed for each line store macro
[power.macro_mw]
fakeram_256x128 = 3.0

# functional clocks: 1.0625 GHz core, 531.25 MHz register clock
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 1.882352
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = ["core_clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# pixel streams, against core_clk
[[timing.port]]
name = ["in_valid", "in_data*", "in_sof", "in_eol", "out_ready"]
modes = ["func"]
input_ns = [0.0, 0.423]

[[timing.port]]
name = ["in_ready", "out_valid", "out_data*", "out_sof", "out_eol"]
modes = ["func"]
output_ns = [0.0, 0.376]

# AXI4-Lite, against reg_clk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.035]
output_ns = [0.0, 1.035]

# throughput: cycles per output line in the sustained workload, within the 8K60 line time
[[goal]]
figure = "bench_line_cycles"
max = 4024

# outline fixed at RTL freeze: 53% over the area left by the macros, their halos and the
# monitor keep-out, 1.3 wide to 1 tall (196.56 x 151.20 um die)
[[goal]]
figure = "die_area_um2"
min = 29700
max = 29720
