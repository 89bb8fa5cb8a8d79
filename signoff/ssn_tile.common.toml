# the 1.0 GHz modes and port budgets, shared by revision 1.0 (ssn_tile) and revision 1.1 (ssn_tile-sat)

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# shift mode keeps the 1 GHz functional budgets at its 10 ns period
[[timing.port]]
name = ["gate_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["coef_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["src_*"]
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# core scan ports in functional mode: 30% of the 1 ns core clock, as in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
