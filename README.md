# Pebble-SSN tile

`ssn_tile` is the state-space nodal solver tile of a power-electronics
hardware-in-the-loop chip. Each step it samples the gate signals of up to
eight switching converters, looks up their switching states, and runs the
injection, nodal and state-update matrix products on six multiply-accumulate
lanes, each with its own 2048x39 coefficient bank, against two 128x64
vector stores. It is one flat block in ASAP7 at 1.0 GHz. The specification is
`doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the
review findings with their tests are in `doc/design_review.rst`.

![Routed tile](doc/images/routed.png)

The picture is the routed tile of the run recorded in
`runs/routed_first.rst` (flow of commit 912d3f8, `make route_image`, scaled
with ImageMagick): six banks along the south edge, the lanes' logic in the
channels between their pin edges and in the north strip with the two stores,
and the keep-out in the middle channel, crossed only on M6 and above. Its
detailed routing was stopped after the first pass, so the layout still holds
19,422 router violations.

## Status

The design is **not signed off**, and the first full pass (issue 3) is
**open**. What stands:

- **RTL freeze** at commit 5323fc4, with the outline 249.912 x 262.710 um
  (65,654 um2) at 52% starting utilization (`runs/rtl_freeze.rst`).
- **A routed layout and a whole sign-off run on it** (`runs/routed_first.rst`):
  placement at density 0.48, clock tree, global routing with no overflow,
  detailed routing bounded at its first pass, fill, final database, DEF and
  GDS, then `make signoff SIGNOFF_FLAGS=--record` (every check of sign-off in
  both modes at SS, TT and FF, and the project's checks). Verdict and
  figures are in `runs/routed_first.rst` and `runs/signoff.csv`.
- **Detailed routing does not converge**: its first pass takes 12 CPU hours
  (55 min on 14 threads, 36 GB) and leaves 19,422 violations, at placement
  densities 0.60 and 0.48 alike, and the second pass runs at half the speed
  of the first. The flow stops after the first pass (`ROUTE_END_ITER = 0`),
  so the routed layout has shorts: sign-off's `lvs` finds 1,260 of them.
  The markers crowd on the complex gates with many M1 pins and in the north
  strip, not on the scan flops; the cause of the slow passes is not found.
- **Timing on the extracted layout**: setup is met in both modes at every
  corner; hold misses by up to 9.2 ps at SS (11 endpoints), 5.2 ps at TT
  and FF (6 and 42 endpoints); 13 pins are over the 200 ps slew limit at SS.
  The ECO stage that would mend them (`flow/eco.tcl`) has not run, since it
  would route again a layout that the router cannot clean.
- **Open**: detailed routing and everything that follows from its shorts
  (routing, LVS, DRC), hold and slew, the clock tree's flop spread and
  insertion, the keep-out's signal shapes (4 M4/M5 shapes of one net reach
  0.02 um into it), and six surviving mutants of the last sign-off run.
  Each sign-off miss is a row in `signoff/pending`.

Figures below name the run and commit that gave them. The README was last
brought up to date from the whole sign-off run on the routed layout of the
flow of 912d3f8 (`runs/routed_first.rst`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup, both modes, every corner | 1.0 GHz, 30 ps uncertainty, 5% OCV; no negative slack | met at SS, TT and FF in `func` and `shift` (sign-off `slack` setup items pass; worst +18.7 ps at SS in `func`, +172.9 ps at TT, +248.5 ps at FF; TNS 0) | whole sign-off run on the routed layout of 912d3f8 (`runs/routed_first.rst`) |
| Hold, both modes, every corner | no negative slack, 8 ps uncertainty | -9.2 ps at SS (11 of 33,080 endpoints), -5.2 ps at TT (6) and FF (42), in both modes (fail) | whole sign-off run on the routed layout of 912d3f8 (`runs/routed_first.rst`) |
| Slew and load | Liberty and SDC limits, 200 ps | 13 pins over 200 ps at SS (worst 235.4 ps), 1 at TT and FF (fail) | whole sign-off run on the routed layout of 912d3f8 (`runs/routed_first.rst`) |
| Clock tree, sign-off | clock-pin slew 60 ps, port register skew 50 ps | 190 of 16,025 clock pins over 60 ps at TT (worst 79.8 ps); port skew 91.4 ps (SS), 78.3 ps (TT), 72.0 ps (FF) (fail) | whole sign-off run on the routed layout of 912d3f8 (`runs/routed_first.rst`) |
| Clock tree, project limits | insertion 550 ps, flop spread 100 ps at SS, SRAM pins -150 to 0 ps of the flops' mean, local skew 50 ps | insertion 368 to 538 ps at SS (pass); flop spread 170 ps at SS (fail); SRAM pins -108 to -78 ps (SS), -82 to -52 (TT), -68 to -38 (FF) of the flops' mean (pass); local skew -71.5 ps setup at SS, +59.3 ps hold at FF (fail); `ring_clk` passes all | `make check-clock` on the final layout with sign-off's extraction, 912d3f8 |
| Routing | no overflow, no violations | global route: 0 overflow, 767,689 um; detailed route: 19,422 router violations after its first pass (bounded; 55 min on 14 threads); sign-off `routing`: 0 opens, 1,842 shorts, 12,007 markers in 34 rule items (5,712 of them M2 end-of-line keep-out) (fail) | whole sign-off run on the routed layout of 912d3f8 (`runs/routed_first.rst`) |
| DRC and LVS | none | DRC on 135 of 675 windows: 254 markers in 17 rules (V4 spacing 68, M4 bends 52, M4 spacing 96), 104,902 more in 18 rules that stock blocks also break, not judged (fail); LVS: 1,260 shorts (fail) | whole sign-off run on the routed layout of 912d3f8 (`runs/routed_first.rst`) |
| Scan | 16 chains on `clk`, one on `ring_clk`, flushed at `scan_out` | 17 chains (988 to 989 flops on `clk`, 204 on `ring_clk`) pass `make scan-shift` on the final netlist | routed layout of 912d3f8 |
| Control outputs after reset | none unknown | `make four-state` passes on the final netlist | routed layout of 912d3f8 |
| Step period, full size | at most 256 cycles | 250 cycles (`FIGURE step_cycles 250`) | bench `+test=workload`, 56e5cd5 |
| Testbench | every run passes | `bench` 16 of 16; `gatesim` 24 of 24 on the final netlist | whole sign-off run on the routed layout of 912d3f8 (`runs/routed_first.rst`) |
| Mutants | 26 of 30, and 14 of 20 in control logic | `mutants` passes; 4 survivors in all and 2 in control logic are listed in `runs/routed_first.rst`, without better tests yet | whole sign-off run on the routed layout of 912d3f8 (`runs/routed_first.rst`) |
| Coverage | 90% of lines and branches | `coverage` passes (99.5% of lines, 99.1% of branches); CI runs it | whole sign-off run on the routed layout of 912d3f8 (`runs/routed_first.rst`) |
| Netlist checks of sign-off | every crossing listed with its scheme; netlist equal to the synthesized one and the RTL | `crossings`, `structure`, `equiv`, `rtl`, `grid`, `placement`, `macros`, `design`, `size` pass | whole sign-off run on the routed layout of 912d3f8 (`runs/routed_first.rst`) |
| Constraints | port budgets: gate 400, coefficient 500, sources 550, results 450 ps; ring 10 ns | `sdc`, `constrained`, `exceptions` and `corners` pass on the extracted layout | whole sign-off run on the routed layout of 912d3f8 (`runs/routed_first.rst`) |
| SLVT share | at most 35% of cells | 0.8% (691 of 85,824 logic cells) | `make check-layout`, routed layout of 912d3f8 |
| Utilization | 52% at floorplan | 52.00% at floorplan; final: cells 36.52% of the core less the macros, cells and macros 58.72% of the core | `make check-layout`, routed layout of 912d3f8 |
| Keep-out | 25 x 25 um, no cells, no M1 to M5 | 0 cells, 0 supply shapes, 0 pins; 4 M4/M5 shapes of one signal net reach 0.02 um into its corner (fail) | `make check-layout`, routed layout of 912d3f8 |
| Size | about 52,000 instances planned (ceiling 104,000) | 65,501 cells at synthesis (`size` passes), 85,824 standard cells after global-route repair without taps and fillers | routed layout of 912d3f8 |
| Power-virus power | (input to IR) | 75.51 mW at SS on the virus run (sign-off `power`, passes); 46.25 mW in `make ir`'s own estimate (60.5% in the SRAMs' Liberty power) | whole sign-off run on the routed layout of 912d3f8 and `make ir` |
| Static IR drop | 3% at 1.25x power-virus power | sign-off `ir` at virus power, SS (75.51 mW): VDD 2.17%, VSS 2.31% against 2.4% (3% over 1.25), pass. `make ir`: VDD 1.07%, VSS 1.58% at 1.25x, but of 46.25 mW only (placement estimates on the routed database), so it reads lower than sign-off | `make ir` and whole sign-off run on the routed layout of 912d3f8 (`runs/routed_first.rst`) |
| Keep-out where the tile runs hottest | confirmed by the power map | hottest 25 um window of cells directly south of it, 3.8 um from its edge; with the SRAMs, 46 um north (open) | `make ir`, routed layout of 912d3f8 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL on the run itself, since 8 checks that passed still had pending rows (removed since); with those rows gone the misses are `routing`, `lvs`, `drc`, `slack` (hold), `electrical` and `clocks`, all in `signoff/pending` | whole sign-off run on the routed layout of 912d3f8 (`runs/routed_first.rst`) |

Flat timing across a hierarchy does not apply, because the tile is one
level.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python
module (`$PYTHON_EXE`), Python 3 with NumPy and pytest, ImageMagick and
`xvfb-run` for the pictures, and the ASAP7 platform of the OpenROAD flow
scripts in `$FLOW_HOME`.

## Use

The test command, which `.ci/run` calls, is

    make ci

It runs the model tests, `signoff run signoff/ssn_tile.toml --only
lock,design,bench,mutants,coverage`, the flow through detailed placement,
the floorplan and scan check (`scripts/check_floorplan.py`) and
`signoff run --early` on the placed database. Other targets:

| Target | Does |
|---|---|
| `make cases` | writes `tests/cases/` from the reference model |
| `make bench` | builds the testbench with Verilator and runs every run |
| `make synth`, `make trial` | synthesis, and cell counts at 5, 6 and 7 lanes |
| `make floorplan`, `pdn`, `place` | the flow stages through detailed placement, each saving a database in `build/ssn_tile` |
| `make cts`, `grt`, `route`, `finish`, `gds` | clock tree, global and detailed routing (bounded at its first pass, `ROUTE_END_ITER`), fill and hand-off views, GDS streamed by KLayout |
| `make route_report`, `eco`, `eco_report` | slack on the extracted routed layout, and the ECO stage (timing repair on the extracted wires and routing of what it changed); the ECO is not yet part of `make signoff` and has not run |
| `make clock_report` | skew and insertion reports of the tree at SS, TT and FF |
| `make signoff` | every stage from the sources to GDS (about three hours on 8 to 14 threads, an hour of it detailed routing), then `signoff run signoff/ssn_tile.toml` (both modes, every corner) into `build/signoff`, then the project's checks below; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make checks` | the project's checks on the final layout: `scan-shift`, `four-state`, `ir` (static drop at 1.0 and 1.25 times virus power, drop and power maps), `check-layout` (SLVT share, utilization, keep-out), `check-clock` (skew and insertion at every corner), `check-floorplan` |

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
