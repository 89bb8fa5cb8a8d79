name = "ssn_tile-sat"
include = ["signoff/ssn_tile.limits.toml", "signoff/bumps.toml", "signoff/shared.toml", "signoff/ssn_tile.common.toml", "signoff/ssn_tile_sat.frozen.toml"]
# the patched copy of the sources, from make sat-source
design = "build/ssn_tile_sat/design.json"
patience = 4

# the variant's build folder, and the frozen layout it starts from
[vars]
build = "build/ssn_tile_sat"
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

# The ECO's own targets, set from the patch's synthesized cone (902 cells for
# 17 changed and 21 new registers, counted by eco/sat_cells.py on the
# resynthesized netlist) and an allowance of one scan or hold buffer for each
# of those 38 registers. Nets rerouted are estimated at 19.3 for each added
# cell, the larger ratio of the base ECO stage (896 nets for 52 cells in the
# fourth whole run, 1,197 for 62 in run A of release 1.0.1).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1880

[[goal]]
figure = "nets_rerouted"
max = 36284

# the variant's views, beside the release's and out of reach of their globs
[[rebuilt]]
committed = "views/sat/ssn_tile.lef"
built = "$build/../handoff-sat/ssn_tile.lef"

[[rebuilt]]
committed = "views/sat/ssn_tile_*.lib"
built = "$build/../handoff-sat/ssn_tile_*.lib"
