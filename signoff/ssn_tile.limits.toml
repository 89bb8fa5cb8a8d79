kind = "block"
kit = "asap7"

# ceiling at twice the planned 52,000 instances
cells = 104000

# 3% at 1.25 times power-virus power is 2.4% at power-virus power
[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram7_2048x39 = 4.0
macro_mw.fakeregfile_128x64 = 2.0

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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

# port budgets by interface
[[timing.port]]
name = ["gate_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["coef_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["src_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# full-size workload, six lanes
[[goal]]
figure = "bench_step_cycles"
max = 256

# outline fixed at RTL freeze: 249.912 x 262.710 um at 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 65650
max = 65660
