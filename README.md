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
channel. No routed picture exists yet, because no run has finished detailed
routing.

## Status

The design is **not signed off**, and the first full pass (issue 3) is
**open**. What stands:

- **RTL freeze** at commit 5323fc4, with the outline 249.912 x 262.710 um
  (65,654 um2) at 52% starting utilization (`runs/rtl_freeze.rst`).
- **Production run** of that RTL (`runs/signoff_first.rst`): synthesis,
  placement, clock tree and global routing with no overflow. Detailed routing
  ended its first pass with 21,011 violations after 99 minutes and was
  stopped in its second, so there is no routed layout, fill, final database
  or GDS, and `make signoff` has not reached the checks that need them. Of
  the violations 12,215 are on M2, where the cells sit packed at the
  placement density of 0.60 although the placer's minimum feasible density
  is 0.41. A placement at 0.48 spread them down the bank channels and
  routed globally without overflow but with more M2 demand; its detailed
  routing is the next run, judged at global route first.
- **Every check of sign-off** was reached once on the global-route database
  (with a GDS streamed from it): 14 pass, 4 do not apply, and the rest fail
  or stay open for want of routing.
- **Found and fixed** by sign-off's `equiv`, `rtl` and `gatesim` on the
  global-route database: the scan restitch after the tree had moved a repair
  buffer's input, which changed 8 registers and failed all 12 bench runs on
  the netlist (fixed in `flow/scan_order.tcl` at e01e871; `equiv`, `rtl` and
  `gatesim` now pass). `grid` found 18,708 supply pins of late buffers on no
  net (fixed by `global_connect` after each repair; `grid` passes).
- **Open**: detailed routing, and with it every check of sign-off that needs
  a routed layout or its extraction (routing, LVS, DRC, power, IR, timing,
  clocks, electrical rules, the SDC checks of the whole run, the record); the
  tree's flop spread and clock-pin slew; hold after global route (-6.7 ps at
  FF); the keep-out's place against the power map. Each sign-off miss is a
  row in `signoff/pending`.

Figures below name the run and commit that gave them. The README was last
brought up to date at the commit that records the whole sign-off run on the
global-route database of e01e871 in `runs/signoff_first.rst`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | flow SDC after global-route repair: WNS -20.7 ps, TNS -1,168 ps; the worst paths are the flow-only `scan_en` crossing bound; register to register -9.2 ps. Sign-off timing not run (no routed layout) | global route of e01e871 (`runs/signoff_first.rst`) |
| Hold at SS and FF | 8 ps uncertainty, 5 ps flow margin | -2.4 ps (SS), -6.7 ps (FF) after global-route repair, 9,185 hold buffers | global route of e01e871 |
| Sign-off timing, both modes, every corner | no negative slack | not reached: sign-off extracts only routed wires | open, `signoff/pending` |
| Clock tree, project limits | insertion 550 ps, flop spread 100 ps at SS, SRAM pins -150 to 0 ps of the flops' mean, local skew 50 ps | insertion 383 to 565 ps, spread 182 ps (fail); SRAM pins -116 to -56 ps (pass); local skew -60.8 ps setup (SS), +53.0 ps hold (FF) (fail); placement parasitics | production run, clock tree, 5323fc4 (`make clock_report`, `scripts/check_clock.py`) |
| Routing | no overflow, no violations | global route: 0 overflow, 714,660 um of wire; detailed route: 21,011 violations after its first pass (99 min, 8 threads), stopped in its second | production run, 5323fc4 and daf7605 |
| Scan | 16 chains on `clk`, one on `ring_clk`, flushed at `scan_out` | 17 chains (988 to 989 flops on `clk`, 204 on `ring_clk`) pass `make scan-shift` on the netlist written from the global-route database (detailed routing and fill do not change the netlist); not run on a final netlist | global route of e01e871 |
| Control outputs after reset | none unknown | `make four-state` passes on the same netlist (ready, valid and last outputs low in reset and known after it) | global route of e01e871 |
| Step period, full size | at most 256 cycles | 250 cycles (`FIGURE step_cycles 250`) | bench `+test=workload`, 56e5cd5 |
| Testbench | every run passes | 16 of 16 items pass under `signoff --only bench` | CI run of 30b046b (RTL of 5323fc4) |
| Mutants | 26 of 30, and 14 of 20 in control logic | 86.7% of 30 and 90% of 20 in control logic (26 and 18) | CI run of 30b046b |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.1% of branches; CI now runs `coverage` | CI run of 30b046b |
| Netlist checks of sign-off | every crossing listed with its scheme; netlist equal to the synthesized one | `crossings` 6 of 6, `structure` 7 of 7, `equiv` 6 of 6, `rtl`, `gatesim` 24 of 24 (12 runs on each netlist), `grid` 7 of 7, `placement` and `macros` pass on the global-route database | whole sign-off run on the global-route database of e01e871 (`runs/signoff_first.rst`) |
| Port budgets | gate 400, coefficient 500, sources 550, results 450 ps; ring 10 ns | in the SDCs; `signoff --early` passes `sdc`, `constrained` and `exceptions` in both modes | CI run of 30b046b |
| SLVT share | at most 35% of cells | 0.9% after global-route repair (flow count); `make check-layout` not run, since it reads the final database | global route of e01e871 |
| Utilization at floorplan | 52% | 52.00%, die 249.912 x 262.710 um | production run, `scripts/check_floorplan.py`, 5323fc4 |
| Keep-out | 25 x 25 um, no cells, no M1 to M5 | 0 cells, 0 shapes, 29.9 um above the die center (placed database) | production run, `scripts/check_floorplan.py`, 5323fc4 |
| Size | about 52,000 instances planned (ceiling 104,000) | 65,501 cells at synthesis (`signoff size` passes: 65,493), 84,186 standard cells after global-route repair without taps and fillers | global route of e01e871 |
| Static IR drop | 3% at 1.25x power-virus power | 0.80% (VDD) and 1.09% (VSS) at 1.25x on the placed database of 56e5cd5 (`make ir`); not measured on the final layout | `runs/project_checks.rst` |
| Power-virus power | (input to IR) | 40.2 mW at SS after placement, without a clock tree | virus power map, 56e5cd5 (`runs/power_map_place.rst`) |
| Keep-out where the tile runs hottest | confirmed by the power map | not confirmed: densest cells 54 um lower in the same channel | virus power map, open in `signoff/pending` |
| Sign-off | SIGNOFF PASS | not reached; the whole run on the global-route database is in `runs/signoff_first.rst` | open |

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
| `make cts`, `grt`, `route`, `finish`, `gds` | clock tree, global and detailed routing, fill and hand-off views, GDS streamed by KLayout (detailed routing has not yet finished on the tile) |
| `make clock_report` | skew and insertion reports of the tree at SS, TT and FF |
| `make signoff` | every stage from the sources to GDS, then `signoff run signoff/ssn_tile.toml` (both modes, every corner) into `build/signoff`, then the project's checks below; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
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
