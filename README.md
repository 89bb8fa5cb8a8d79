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

The picture is the routed tile of the fifth whole sign-off run, a clean
checkout of commit 2a02b7d (`runs/signoff_run_5.rst`, `make
doc/images/routed.png`): six banks along the south edge, the lanes' logic
in the channels between their pin edges and in the north strip with the two
vector stores, and the monitor keep-out at the north end of the middle
channel, crossed only on M6 and above.

## Targets

Every figure below is from the fifth whole run (`make signoff
SIGNOFF_FLAGS=--record` of a clean checkout of 2a02b7d, 14:12 to 17:24 on
2026-12-22, `runs/signoff_run_5.rst`), unless the row names another run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup, both modes, every corner | 1.0 GHz, 30 ps uncertainty, 5% OCV; no negative slack | `func`: +19.1 ps at SS, +243.0 ps at TT, +289.8 ps at FF; `shift`: +700.5, +789.9, +837.3 ps; TNS 0 (pass) | fifth whole run, 2a02b7d |
| Hold, both modes, every corner | no negative slack, 8 ps uncertainty | +8.2 ps at SS, +4.1 ps at TT, +0.4 ps at FF, worst a scan hop into `u_result_out.gen_buffer[1].gen_slot[14].value[25]_reg/SI` (pass, thin margin at FF) | fifth whole run, 2a02b7d |
| Slew and load | Liberty and SDC limits, 200 ps | no pin over; worst slew 197.1 ps at FF, worst load 9.54 fF (pass) | fifth whole run, 2a02b7d |
| Clock tree, sign-off | clock-pin slew 60 ps at TT, port registers within 50 ps of their mean | clock-pin slew 40.4 ps; port-register skew 31.5 ps (SS), 21.6 ps (TT), 18.8 ps (FF) (pass) | fifth whole run, 2a02b7d |
| Clock tree, project limits | insertion 550 ps, flop spread 100 ps at SS, SRAM pins -150 to 0 ps of the flops' mean, local skew 50 ps | insertion 368.1 to 432.1 ps at SS, flop spread 64.0 ps (SS), 50.3 ps (TT), 49.9 ps (FF); SRAM pins -94.6 to -49.6 ps at SS; local skew -29.4 ps setup at SS, +29.9 ps hold at FF (`make check-clock`, pass) | fifth whole run, 2a02b7d |
| Routing | no overflow, no violations | global route 0 overflow; detailed route 0 violations after 7 passes (14,329 after the first; 34 min of routing on 14 threads, 24.4 GB); ECO route 0 after 6 passes; sign-off `routing`: 0 opens, 0 shorts, 0 rule violations (pass) | fifth whole run, 2a02b7d |
| DRC and LVS | none | DRC: no marker in the judged rules of 258 (109,941 in 17 rules that stock blocks also break, not judged); LVS: 0 shorts, 0 opens (pass) | fifth whole run, 2a02b7d |
| Scan | 16 chains on `clk`, one on `ring_clk`, flushed at `scan_out` | 17 chains (904 flops each on `clk`, 204 on `ring_clk`) pass `make scan-shift` on the final netlist | fifth whole run, 2a02b7d |
| Control outputs after reset | none unknown | `make four-state` passes on the final netlist | fifth whole run, 2a02b7d |
| Step period, full size | at most 256 cycles | 250 cycles (sign-off `goals`) | fifth whole run, 2a02b7d |
| Outline | 65,650 to 65,660 um2, fixed at RTL freeze | 65,654.4 um2 (sign-off `goals`); 51.0% of the core at floorplan | fifth whole run, 2a02b7d |
| Testbench | every run passes | `bench` 16 of 16; `gatesim` 24 of 24 on the final netlist | fifth whole run, 2a02b7d |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30 and 18 of 20; survivors 22 and 103 proved to change no port (`make formal-mutants`), 104 argued | fifth whole run, 2a02b7d |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.1% of branches; CI runs it | fifth whole run, 2a02b7d |
| Netlist checks of sign-off | every crossing listed with its scheme; netlist equal to the synthesized one and the RTL | `crossings`, `structure`, `equiv` (cloned clock gates included), `rtl`, `grid`, `placement`, `macros`, `design`, `size` pass | fifth whole run, 2a02b7d |
| Constraints | port budgets: gate 400, coefficient 500, sources 550, results 450 ps; ring 10 ns | `sdc`, `constrained`, `exceptions` and `corners` pass | fifth whole run, 2a02b7d |
| Size | about 52,000 instances planned (ceiling 104,000) | 61,904 cells at synthesis (`size` passes); 72,855 logic cells in the final layout; 3,228 hold buffers before routing and 45 more by the ECO | fifth whole run, 2a02b7d |
| Power-virus power | (input to IR) | 82.04 mW at SS over the virus steps (sign-off `power`, SRAMs at their Liberty power plus the specification's 28 mW); 52.93 mW with the specification's SRAM figure alone (`make ir`); estimates | fifth whole run, 2a02b7d |
| Static IR drop, sign-off | 2.4% at virus power | VDD 1.72% at vector store 0, VSS 2.20% at the tap buffer `clkbuf_3_5__f_clknet_tap_7` (pass) | fifth whole run, 2a02b7d |
| Static IR drop | 3% at 1.25x power-virus power | `make ir` at 1.25x (66.16 mW): VDD 1.46%, VSS 2.01%; at 1.0x: VDD 1.16%, VSS 1.61% (pass) | fifth whole run, 2a02b7d |
| Keep-out | no cell and no M1 to M5 shape inside; centre within 25 um of the peak 50 um power window | 0 cells, 0 shapes; 24.0 um (pass) | fifth whole run, 2a02b7d |
| Hand-off views | committed LEF and Liberty equal the rebuilt ones | equal (`rebuilt` 4 of 4, pass) after the views were renewed from the fifth run; its own sign-off had failed `rebuilt` against the fourth run's views | release sign-off, 51ab917 |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** with `--release`: 30 checks pass, none open (`runs/release_1_0.rst`); the fifth run's own sign-off: 28 pass, `rebuilt` failed | release sign-off, 51ab917; fifth whole run, 2a02b7d |

Flat timing across a hierarchy does not apply, because the tile is one
level.

## Status

**Release 1.0** (`runs/release_1_0.rst`): `signoff run
signoff/ssn_tile.toml --release` gives **SIGNOFF PASS** at `ssn_tile` on the
layout of the fifth whole run with its views committed (commit 51ab917,
sign-off alone on that run's build folder, 17:04 to 17:41 on 2026-12-22).

Closed:

- **Closing run**: `make signoff SIGNOFF_FLAGS=--record` of a clean checkout
  of 2a02b7d took 3 h 11 min on 14 routing and 8 other threads
  (`runs/signoff_run_5.rst`). Its own sign-off passed 28 items and failed
  `rebuilt` alone, against the fourth run's committed views; the views were
  renewed from it (51ab917), and the release sign-off above passes every
  item. The record's figures in `runs/signoff.csv` are the fifth run's.
- **Clock tree** designed from the floorplan (`flow/clock_gates.tcl`,
  `flow/cts.tcl`), chains restitched by location after it, and hold repair
  (3,228 buffers before routing) within the density limits
  (`runs/clock_tree_designed.rst`).
- **Detailed route** converges in seven passes (`runs/route_passes.rst`),
  and the **ECO stage** repairs the last hold and slew misses on
  sign-off's extraction and routes only the changed nets, converging in six
  passes (`runs/eco_stage.rst`).
- **IR**: the store grid cleared the drop at the vector stores
  (`runs/store_grid.rst`, `runs/ir_hotspots.rst`); maps of both rails at
  both levels in `doc/images/`.
- **Hand-off**: `make handoff` builds GDS, LEF, Liberty at SS, TT and FF,
  netlist, SPEF and SDC per mode into `build/handoff`; the LEF and Liberty
  are committed in `views/` and pass `rebuilt`. Chip integration reads
  `doc/integration.rst`.
- **Make** rebuilds a stage when the content of its inputs changes
  (`runs/content_stamps.rst`).

Open items and weaknesses (none is a sign-off item; `signoff/pending` is
empty):

- Hold at FF has 0.4 ps to spare, on a scan hop into the result buffer.
- The detailed route does not repeat exactly from run to run at a fixed
  thread count (first passes of 14,397 and 14,329 violations with the same
  inputs), so a new whole run gives other Liberty views, and `rebuilt`
  fails until `make views` renews them.
- SRAM timing is typical only and SRAM power rests on the specification's
  figures, so paths through the macros, power and IR are estimates.
- `drc` judges 135 of 675 windows and leaves 17 rules that stock blocks
  also break unjudged; no fault coverage is known beyond the scan-shift
  simulation; two tiles that feed each other were not simulated.
- Mutant 104 survives with an argument, not a proof
  (`runs/mutant_survivors.rst`).

The RTL is frozen at 5323fc4 with the outline 249.912 x 262.710 um (65,654
um2); a review finding then cut the sequencer's descriptor table from 64 to
32 rows (aa75147). The README's figures come from the fifth whole run of
2a02b7d and the release sign-off of 51ab917.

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
lock,design,bench,mutants,coverage`, the proofs of two mutant survivors
(`make formal-mutants`), the flow through detailed placement,
the floorplan and scan check (`scripts/check_floorplan.py`) and
`signoff run --early` on the placed database. Other targets:

| Target | Does |
|---|---|
| `make cases` | writes `tests/cases/` from the reference model |
| `make bench` | builds the testbench with Verilator and runs every run |
| `make synth`, `make trial` | synthesis, and cell counts at 5, 6 and 7 lanes |
| `make floorplan`, `pdn`, `place` | the flow stages through detailed placement, each saving a database in `build/ssn_tile` |
| `make cts`, `grt`, `route`, `finish`, `gds` | clock tree, global and detailed routing (up to `ROUTE_END_ITER` passes, stopping when clean), fill, GDS streamed by KLayout |
| `make handoff`, `make views` | the hand-off set in `build/handoff` (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC per mode), and the committed LEF and Liberty renewed from it (`views/README.rst`) |
| `make stage-times` | start, end and seconds of every logged stage in `reports/stage_times.txt` |
| `make route_report`, `eco`, `eco_report` | slack on the extracted routed layout, and the ECO stage: timing repair on the extracted wires (`flow/eco.tcl`), then routing of the changed nets alone (`flow/eco_route.tcl`); fill and the hand-off views start from its database (`ROUTED = 5_eco`; `ROUTED=5_route` skips it) |
| `make formal-mutants` | k-induction proofs that mutants 22 and 103 change no port, each beside a wrong variant that must fail (`runs/mutant_survivors.rst`) |
| `make clock_report` | skew and insertion reports of the tree at SS, TT and FF |
| `make signoff` | every stage from the sources to GDS, the ECO stage included, the hand-off views, then `signoff run signoff/ssn_tile.toml` (both modes, every corner) into `build/signoff`, then the project's checks below and the stage times (3 h 11 min on 8 and 14 threads in the fifth whole run); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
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
| `doc/` | specification, interface, review table, integration notes |
| `views/` | committed abstract and timing views |
