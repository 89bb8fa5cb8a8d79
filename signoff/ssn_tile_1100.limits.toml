kind = "block"
kit = "asap7"

# the 1.1 GHz speed grade of the tile: same function, outline and pins as the 1.0 GHz tile

# ceiling at twice the planned 52,000 instances
cells = 104000

# 3% at 1.25 times power-virus power is 2.4% at power-virus power
[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power given at 1.0 GHz, scaled to 1.1 GHz
[power]
corner = "SS"
macro_mw.fakeram7_2048x39 = 4.4
macro_mw.fakeregfile_128x64 = 2.2

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets by interface, as shares of the core period: 400, 500, 550 and 450 ps at 1.0 GHz
[[timing.port]]
name = ["gate_*"]
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["coef_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["src_*"]
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# full-size workload, six lanes
[[goal]]
figure = "bench_step_cycles"
max = 256

# the 1.0 GHz tile's outline: 249.912 x 262.710 um
[[goal]]
figure = "die_area_um2"
min = 65650
max = 65660
