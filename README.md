# Pebble-SSN tile

`ssn_tile` is the state-space nodal solver tile of a power-electronics
hardware-in-the-loop chip. Each step it samples the gate signals of up to
eight switching converters, looks up their switching states, and runs the
injection, nodal and state-update matrix products on six multiply-accumulate
lanes, each with its own 2048x39 coefficient bank, against two 128x64
vector stores. It is one flat block in ASAP7 at 1.0 GHz. The specification is
`doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the
review findings with their tests are in `doc/design_review.rst`.

![Placed tile](doc/images/placed.png)

The picture is the placed tile of commit 56e5cd5 (`make place` and
`flow/place_image.tcl`, scaled with ImageMagick): six banks along the south
edge, lanes in the channels between their pin edges, the two stores in the
north strip and the empty keep-out for the thermal monitor in the middle
channel.

## Status

The design is **not signed off**. RTL, model, testbench, constraints and the
flow through global routing exist and run. Detailed routing, fill, the GDS,
the scan-shift and four-state simulations and a whole `signoff` run have not
been done, and RTL freeze is not declared. Figures below name the run and
commit that gave them; the README itself was last brought up to date at
commit 2de4022.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | WNS -21.5 ps, TNS -94 ps after detailed placement, ideal clocks (-5.1 ps at 56e5cd5) | CI run of 0c982c0 (`runs/place_timing.rst`) |
| Hold at SS and FF | 8 ps uncertainty | +22.7 ps at SS with ideal clocks after placement; -7.9 ps (SS) and -12.9 ps (FF) after global route | place 2 and global route, 56e5cd5 |
| Clock tree | registers on port paths within 30 ps of the mean | flop insertion spread 158 ps at SS (gated against free branches), 14,232 hold buffers | clock tree, 56e5cd5 (`runs/cts_grt.rst`) |
| Setup after global route | 0 ps | -21.6 ps, TNS -182 ps at SS; no routing overflow | global route, 56e5cd5 |
| Step period, full size | at most 256 cycles | 250 cycles (`FIGURE step_cycles 250`) | bench `+test=workload`, 56e5cd5 |
| Testbench | every run passes | 12 of 12 runs pass under `signoff --only bench` (about 38 s of simulation) | signoff bench, 0c982c0 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, 18 of 20 | signoff mutants, 0c982c0 |
| Coverage (from RTL freeze) | 90% of lines and branches | 99.5% of lines, 99.1% of branches | signoff coverage, run on the bench of 0c982c0 |
| Clock-domain crossings and netlist structure | every crossing listed with its scheme | `crossings` 6 of 6 and `structure` 7 of 7 pass on the placed netlist (final netlist not yet built) | signoff --only crossings,structure on the CI placement of 0c982c0 |
| Port budgets | gate 400, coefficient 500, sources 550, results 450 ps; ring 10 ns | in the SDCs; `signoff --early` passes `sdc`, `constrained` and `exceptions` in both modes | early run on place 2 with the configuration of 2de4022 |
| SLVT share | at most 35% of cells | 0% at synthesis (98.9% LVT), 0.7% after clock-tree and global-route repair | trial LANES=6 and global route, 56e5cd5 |
| Utilization at floorplan | 52% | 52.02%, die 249.9 x 262.4 um (51.98% and 262.7 um at 56e5cd5) | CI run of 0c982c0, `scripts/check_floorplan.py` |
| Keep-out | 25 x 25 um, no cells, no M1 to M5 | 0 cells, 0 shapes, 29.9 um above the die center | place 2, `scripts/check_floorplan.py` |
| Size | about 52,000 instances planned (ceiling 104,000) | 65,378 cells at synthesis, 77,922 instances placed (taps and port buffers included) | trial LANES=6, place 2 |
| Static IR drop | 3% at 1.25x power-virus power | grid-only estimate at the floorplan 1.46% (VSS) at 80 mW; not measured on the layout | floorplan grid IR (`runs/floorplan_ir.rst`) |
| Power-virus power | (input to IR) | 40.2 mW at SS after placement, without a clock tree | virus power map, 56e5cd5 (`runs/power_map_place.rst`) |
| Keep-out where the tile runs hottest | confirmed by the power map | not confirmed: densest cells 54 um lower in the same channel | virus power map, open in `signoff/pending` |
| Sign-off | SIGNOFF PASS | not run | open |

Flat timing across a hierarchy does not apply, because the tile is one
level.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with
NumPy and pytest, and the ASAP7 platform of the OpenROAD flow scripts in
`$FLOW_HOME`.

## Use

The test command, which `.ci/run` calls, is

    make ci

It runs the model tests, `signoff run signoff/ssn_tile.toml --only
lock,design,bench,mutants`, the flow through detailed placement, the
floorplan and scan check (`scripts/check_floorplan.py`) and
`signoff run --early` on the placed database. Other targets:

| Target | Does |
|---|---|
| `make cases` | writes `tests/cases/` from the reference model |
| `make bench` | builds the testbench with Verilator and runs every run |
| `make synth`, `make trial` | synthesis, and cell counts at 5, 6 and 7 lanes |
| `make floorplan`, `pdn`, `place` | the flow stages through detailed placement, each saving a database in `build/ssn_tile` |
| `make cts`, `grt`, `route`, `finish`, `gds` | clock tree, global and detailed routing, fill and hand-off views, GDS (routing onward not yet run on the tile) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the tile, one module per file |
| `macros/` | simulation models of the two SRAM macros |
| `model/` | bit-exact Python model and the case generator |
| `tb/` | self-checking testbench |
| `tests/` | model tests and the generated cases |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow SDC |
| `flow/` | synthesis and place-and-route stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs and their records |
| `doc/` | specification, interface, review table |
