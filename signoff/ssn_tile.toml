include = ["signoff/ssn_tile.limits.toml", "signoff/bumps.toml", "signoff/shared.toml", "signoff/ssn_tile.common.toml"]
design = "design.json"
patience = 4

# the flow's build folder: make signoff passes its BUILD
[vars]
build = "build/ssn_tile"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[power]
workload = "test=virus"
# power over the steps alone, since the load before them and the checks after them take a third of the run
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"

# committed abstract and timing views against the ones that make handoff
# writes beside the build folder
[[rebuilt]]
committed = "views/ssn_tile.lef"
built = "$build/../handoff/ssn_tile.lef"

[[rebuilt]]
committed = "views/ssn_tile_*.lib"
built = "$build/../handoff/ssn_tile_*.lib"
