name = "ssn_tile_1100"
include = ["signoff/ssn_tile_1100.limits.toml", "signoff/bumps.toml", "signoff/shared.toml"]
# the patched copy of the sources (make sat-source), with the grade's clock (make grade-source)
design = "build/ssn_tile_1100/design.json"
patience = 4

# the grade's build folder, and the 1.0 GHz tile's final layout, whose outline and pins it keeps
[vars]
build = "build/ssn_tile_1100"
start = "build/ssn_tile/final.odb"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# the virus run of the patched bench, which reads the copy's cases
[power]
workload = "+test=virus +cases=build/ssn_tile_sat/src/tests/cases/"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"

# a drop-in for the 1.0 GHz tile: the same ports, pin shapes, pin order and
# outline as release 1.0.1's final layout; the bump map is signoff/bumps.toml,
# the tile's, and the keep-out's place is held by make check-floorplan
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade replaces the 1.0 GHz tile at the top without any change there"

[[mode]]
name = "func"
sdc = ["constraints/1100/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1100/shift.sdc"]

# shift mode keeps the grade's functional budgets (40, 50, 55 and 45% of 908 ps) at its 10 ns period
[[timing.port]]
name = ["gate_*"]
modes = ["shift"]
input_ns = [0.0, 0.3632]

[[timing.port]]
name = ["coef_*"]
modes = ["shift"]
input_ns = [0.0, 0.454]
output_ns = [0.0, 0.454]

[[timing.port]]
name = ["src_*"]
modes = ["shift"]
input_ns = [0.0, 0.4994]
output_ns = [0.0, 0.4994]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
input_ns = [0.0, 0.4086]
output_ns = [0.0, 0.4086]

# core scan ports in functional mode: 30% of the core clock, as in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# the grade's views, beside the tile's and the ECO's and out of reach of their globs
[[rebuilt]]
committed = "views/1100/ssn_tile.lef"
built = "$build/../handoff-1100/ssn_tile.lef"

[[rebuilt]]
committed = "views/1100/ssn_tile_*.lib"
built = "$build/../handoff-1100/ssn_tile_*.lib"
