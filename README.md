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

The picture is the routed tile of release 1.0.2, from run G
(`runs/release_1_0_2.rst`, `make doc/images/routed.png`): six banks along the south edge, the lanes' logic
in the channels between their pin edges and in the north strip with the two
vector stores, and the monitor keep-out at the north end of the middle
channel, crossed only on M6 and above.

## Targets

Every figure below is from run H of release 1.0.2 (`make signoff
ROUTE_THREADS=14 NUM_THREADS=8 SIGNOFF_FLAGS=--record` of a clean checkout
of 39cfeb7 with an empty build folder, `runs/release_1_0_2.rst`). Its
hand-off views equal the committed ones byte for byte, and the row that it
wrote to `runs/signoff.csv` equals the committed one. Run J, `make
signoff` of a clean checkout of 74c3875 with an empty build folder, gave
the same figures (`record` passed) and SIGNOFF PASS for both designs.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup, both modes, every corner | 1.0 GHz, 30 ps uncertainty, 5% OCV; no negative slack | `func`: +29.2 ps at SS, +245.2 ps at TT, +289.5 ps at FF; `shift`: +730.5, +810.3, +853.7 ps; TNS 0 (pass) | run H, 39cfeb7 |
| Hold, both modes, every corner | no negative slack, 8 ps uncertainty; the flow keeps 2 ps at sign-off (ECO target 4 ps) | +15.8 ps at SS, +8.3 ps at TT, +4.2 ps at FF, worst at FF a scan hop into `u_lookup.gen_converter[2].gen_entry[6].data[7]_reg/SI` (pass) | run H, 39cfeb7 |
| Slew and load | Liberty and SDC limits, 200 ps | no pin over; worst slew 198.4 ps at SS on an ICG enable pin in the lookup, 155.0 ps at FF; worst load 8.72 fF (pass) | run H, 39cfeb7 |
| scan_en tree | 200 ps slew | 124.4 ps at SS on sign-off's extraction (`make scan-report`) | run H, 39cfeb7 |
| Clock tree, sign-off | clock-pin slew 60 ps at TT, port registers within 50 ps of their mean | clock-pin slew 43.4 ps; port-register skew 24.8 ps (SS), 20.5 ps (TT), 18.5 ps (FF) (pass) | run H, 39cfeb7 |
| Clock tree, project limits | insertion 550 ps, flop spread 100 ps at SS, SRAM pins -150 to 0 ps of the flops' mean, local skew 50 ps | insertion 389.1 to 474.9 ps at SS, flop spread 85.7 ps at SS after the ECO's 14 delay cells in front of 9 early leaf cells; SRAM pins -139.5 to -22.0 ps at SS; local skew -20.3 ps setup at SS, +48.5 ps hold at FF (`make check-clock`, pass) | run H, 39cfeb7 |
| Routing | no overflow, no violations | global route 0 overflow; detailed route 0 violations after 7 passes (13,644 after the first; 1,602 s on 14 threads); ECO route 0 (1,189 nets, 1,028 s); sign-off `routing`: 0 opens, 0 shorts, 0 rule violations (pass) | run H, 39cfeb7 |
| DRC and LVS | none | DRC: no marker in the judged rules of 258; LVS: 0 shorts, 0 opens (pass) | run H, 39cfeb7 |
| Scan | 16 chains on `clk`, one on `ring_clk`, flushed at `scan_out` | 17 chains (896 or 897 flops each on `clk`, 204 on `ring_clk`), ordered by clock subtree, pass `make scan-shift` on the final netlist | run H, 39cfeb7 |
| Control outputs after reset | none unknown | `make four-state` passes on the final netlist | run H, 39cfeb7 |
| Step period, full size | at most 256 cycles | 250 cycles (sign-off `goals`) | run H, 39cfeb7 |
| Outline | 65,650 to 65,660 um2, fixed at RTL freeze | 65,654.4 um2 (sign-off `goals`); 50.8% of the core at floorplan | run H, 39cfeb7 |
| Testbench | every run passes | `bench` 16 of 16; `gatesim` 24 of 24 on the final netlist | run H, 39cfeb7 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30 and 18 of 20; survivors 22 and 103 proved to change no port (`make formal-mutants`), 104 argued | run H, 39cfeb7 |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.1% of branches; CI runs it | run H, 39cfeb7 |
| Netlist checks of sign-off | every crossing listed with its scheme; netlist equal to the synthesized one and the RTL | `structure`, `equiv`, `rtl`, `crossings`, `grid`, `placement`, `macros`, `design`, `size` pass | run H, 39cfeb7 |
| Constraints | port budgets: gate 400, coefficient 500, sources 550, results 450 ps; ring 10 ns | `sdc`, `constrained`, `exceptions` and `corners` pass | run H, 39cfeb7 |
| Size | about 52,000 instances planned (ceiling 104,000) | 61,168 cells at synthesis (`size` passes); 1,136 hold buffers after the clock tree and 71 cells added by the ECO stage | run H, 39cfeb7 |
| Power-virus power | (input to IR) | 81.43 mW at SS over the virus steps (sign-off `power`, SRAMs at their Liberty power plus the specification's 28 mW); 52.49 mW with the specification's SRAM figure alone (`make ir`); estimates | run H, 39cfeb7 |
| Static IR drop, sign-off | 2.4% at virus power | VDD 1.72% at vector store 0, VSS 2.03% at the store clock buffer `clkbuf_macro_1` (pass) | run H, 39cfeb7 |
| Static IR drop | 3% at 1.25x power-virus power | `make ir` at 1.25x (65.61 mW): VDD 1.48%, VSS 1.67%; at 1.0x: VDD 1.19%, VSS 1.34% (pass) | run H, 39cfeb7 |
| Keep-out | no cell and no M1 to M5 shape inside; centre within 25 um of the peak 50 um power window | 0 cells, 0 shapes; 23.9 um from the peak window at (123, 208) um (pass) | run H, 39cfeb7 |
| Hand-off views | committed LEF and Liberty equal the rebuilt ones | committed; run H's equal them byte for byte (`rebuilt` 4 of 4), and the LEF equals release 1.0.1's byte for byte | run H, 39cfeb7 |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** by `make signoff` of run H, 29 checks, `rebuilt` and `lock` included (`record` wrote the row); **SIGNOFF PASS**, 30 checks, `record` included, by `make signoff` of run I (a clean checkout of 51ab8b8 with an empty build folder), and by `signoff run --release` of a clean checkout of 876d78e on run H's build folder; **SIGNOFF PASS**, 30 checks, by `make signoff` of run J (a clean checkout of 74c3875 with an empty build folder). Every project check passes | run H, 39cfeb7; run I, 51ab8b8; 876d78e on run H's folder; run J, 74c3875 |

Flat timing across a hierarchy does not apply, because the tile is one
level.

### Release 1.1.1 (`ssn_tile-sat`)

The figures below are those of run H's ECO (the same `make signoff` of a
clean checkout of 39cfeb7, `runs/release_1_0_2.rst`), on release 1.0.2's
layout of run H. The views in `views/sat/`, the ECO's row of
`runs/signoff.csv` and the frozen exceptions in
`signoff/ssn_tile_sat.frozen.toml` come from this run. Run J, `make
signoff` of a clean checkout of 74c3875 with an empty build folder, built
the ECO again with the same figures (`record` passed). Limits are the
tile's, with the ECO's own goals.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, both modes, every corner | no negative slack | `func`: +19.9 ps at SS (`u_config.step_count[0]_reg` to `u_config.step_count[31]_reg`), +245.7 ps at TT, +286.4 ps at FF; `shift`: +725.0, +806.2, +850.5 ps; output setup +165.3 ps at SS (`coef_ready`) (pass) | run H, 39cfeb7 |
| Hold, both modes, every corner | no negative slack | +14.8 ps at SS, +7.4 ps at TT, +4.1 ps at FF, on a scan hop into `u_lookup.flag_entry[491]_reg/SI` (pass) | run H, 39cfeb7 |
| Slew and load | 200 ps | worst slew 179.1 ps at SS on a scan input in the lookup, 157.4 ps at TT, 155.8 ps at FF; worst load 11.92 fF (pass) | run H, 39cfeb7 |
| Frozen layout | ports, pins, pin order, outline, placement, clock tree, M8, M9, V7, V8 of release 1.0.2 | `frozen` 11 of 11 with the regenerated exceptions, which allow the 396 swept cells and the 21 new clock sinks (pass) | 876d78e on run H's folder; run J, 74c3875 |
| ECO goals | no start cell moved; cells added at most 1,880; nets rerouted at most 36,284 | 0 moved; 1,133 added, 396 removed; 4,830 nets rerouted (pass) | run H, 39cfeb7 |
| Function | bench, gate-level runs, equivalence | `bench` 16 of 16, `gatesim` 24 of 24, `equiv`, `rtl`, `crossings`, `mutants` and `coverage` pass against the patched RTL | run H, 39cfeb7 |
| Routing, DRC, LVS | none | 0 opens, 0 shorts, 0 violations; DRC as for the tile; LVS 0 shorts, 0 opens (pass) | run H, 39cfeb7 |
| Clock tree | as for the tile | clock-pin slew 43.4 ps at TT; port-register skew 25.7 ps (SS), 19.8 ps (TT), 18.0 ps (FF); `make check-clock` spread 85.8 ps at SS, hold skew +47.8 ps at FF (pass) | run H, 39cfeb7 |
| Power and IR | 2.4% at virus power; 3% at 1.25x | 81.57 mW at SS; sign-off VDD 1.73%, VSS 2.03%; `make ir` at 1.25x VDD 1.49%, VSS 1.67%, keep-out 23.9 um from the hottest window (pass) | run H, 39cfeb7 |
| Views | committed equal rebuilt | `views/sat/` Liberty views committed from run H (the LEF is unchanged); `rebuilt` 4 of 4 on 876d78e with run H's build folder, and in run J | 876d78e on run H's folder; run J, 74c3875 |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 31 checks, `frozen`, `rebuilt`, `record` and `lock` included, by `signoff run --release` of a clean checkout of 876d78e on run H's build folder, and by `make signoff` of run J (a clean checkout of 74c3875 with an empty build folder). Every project check passes | 876d78e on run H's folder; run J, 74c3875 |

## Status

**Releases 1.0.2 and 1.1.1** (`runs/release_1_0_2.rst`) carry three mends
of the RTL that both revisions share: a next-store operand now waits for
the last write of its entry issued before it (the sequencer's write wait
replaces the scoreboard), the core re-arms after a reset only once the ring
node has seen `core_ready` low, so a core-in-reset response always means an
access with no effect, and `res_last` is low from the second edge of a core
reset. Release 1.0.2 is a new layout of the tile from the mended RTL, and
release 1.1.1 is the saturation-status ECO of `eco/` on that layout. Each
mend has a bench run that fails on the RTL before it (`store_order`,
`ring_core_reset`, `reset_last`).

Two settings of the flow changed for the new layout. Global placement
fills the part north of the vector stores of the 50 um windows that hold
both stores to a quarter (`NORTH_ROOM_DENSITY`), so that the hottest
power window stays within 25 um of the monitor keep-out. The ECO stage
puts delay cells in front of each leaf group of `clk` whose earliest flop
arrives more than 30 ps before the mean at SS (`ECO_CLOCK_WINDOW`), since
the new placement left lane 0's command gate 84 ps early on the routed
wires.

**Release 1.0.2** (`ssn_tile`) signs off by `make signoff` alone: run H,
a clean checkout of 39cfeb7 with an empty build folder, gave SIGNOFF PASS
with 29 checks (`record` wrote the row) and passed every project check,
the keep-out criterion of `make ir` included (23.9 um); run I, a clean
checkout of 51ab8b8 with an empty build folder, gave SIGNOFF PASS with 30
checks, `record` included, and was then stopped (`runs/release_1_0_2.rst`).
**Release 1.1.1** (`ssn_tile-sat`) signs off by `make signoff` alone:
run J, a clean checkout of 74c3875 with an empty build folder, gave SIGNOFF
PASS with 31 checks, `frozen`, `rebuilt` and `record` included, and passed
every project check; the tile gave SIGNOFF PASS with 30 checks in the same
run. Its frozen exceptions, views and row come from run H's ECO, and `signoff
run --release` of a clean checkout of 876d78e on run H's build folder also
gave SIGNOFF PASS with 31 checks. The ECO gives the copied cones' loads on a start net a
buffer of their own beside the driver, holds start nets within the slew
margin from `repair_design`, and repairs with placement estimates for the
nets that it changes (`runs/release_1_0_2.rst`). Its frozen exceptions
name cells of release 1.0.2's layout, so they are generated again
(`eco/frozen_except.py`) whenever that layout changes.

No ECO script or patch became unneeded with the new layout: release 1.1.1
is built by the same ECO stages and patches, which now start from release
1.0.2's final database, and the tile's own ECO stage is part of its flow.

**Release 1.2** (`runs/speed_grade_1100.rst`, the 1.1 GHz speed grade
`ssn_tile_1100`) is deferred and **not signed off**. Its committed layout
figures and views (`views/1100/`) come from run A of release 1.2 (a clean
checkout of a5cb7cd) and predate the three mends, so they lack them. Its
sources follow release 1.1's patched sources, so `make grade` now lays out
the mended RTL, and `make signoff` no longer builds the grade. Grade
figures of run A of release 1.2: setup +12.3 ps at SS, hold +4.9 ps at FF,
power 90.19 mW at SS, `clk` spread 73.3 ps at SS.

![Tile and speed grade](doc/images/grade_route.png)

The picture is the tile of release 1.1's run B beside the grade's fourth
step (`make doc/images/grade_route.png`), both before the mends.

Closed:

- **Repeatable flow** (`runs/repeatability.rst`): two runs of the flow
  parted first at the repair after the tree, where `optimize_mirroring`
  mirrored another set of cells in each run (in four runs from one
  database); it now runs in a session of its own (`flow/cts_place.tcl`).
  Every stage was then compared between two whole runs with
  `scripts/compare_builds.sh`.
- **Scan by clock subtree** and the **scan_en tree**
  (`runs/scan_tree.rst`): chains visit the tap subtrees from the latest
  clock to the earliest, which cut the hold buffers before routing from
  3,228 to 1,279 (on scan hops from 2,042 to 58); scan_en is a designed
  tree with its slew at 97.0 ps at SS (was 193.7 to 197.1 ps).
- **ECO hold target** derived from the measured gaps between the ECO's own
  figure and sign-off's (0.6 to 1.2 ps on three layouts before): 4 ps, so
  that sign-off keeps 2 ps at every corner; in runs A and B of release
  1.0.1 the gap was 0.7 ps at FF and sign-off kept 3.3 ps
  (`runs/eco_stage.rst`).
- **Clock tree** designed from the floorplan (`flow/clock_gates.tcl`,
  `flow/cts.tcl`, `runs/clock_tree_designed.rst`); **detailed route**
  converges in seven passes (`runs/route_passes.rst`) and the **ECO stage**
  routes only the changed nets (`runs/eco_stage.rst`).
- **IR**: the store grid cleared the drop at the vector stores
  (`runs/store_grid.rst`, `runs/ir_hotspots.rst`); maps of both rails at
  both levels in `doc/images/`.
- **Hand-off**: `make handoff` builds GDS, LEF, Liberty at SS, TT and FF,
  netlist, SPEF and SDC per mode into `build/handoff`; the LEF and Liberty
  are committed in `views/`. Chip integration reads `doc/integration.rst`.
- **Make** rebuilds a stage when the content of its inputs changes
  (`runs/content_stamps.rst`).

Open items and weaknesses (`signoff/pending` is empty):

- **Frozen exceptions follow the tile's layout**: they name repair buffers
  of release 1.0.2's placement, so any change that moves the tile's layout
  makes `frozen` fail until `eco/frozen_except.py` writes them again from
  the new ECO's cell table.
- Release 1.0.2 keeps small margins: the worst slew, 198.4 ps at SS on an
  ICG enable pin in the lookup (0.8%); the hold skew of `make
  check-clock`, +48.5 ps at FF against +50 ps, from lane 3's registers
  behind lane 2's and 3's late taps (the ECO delays early groups only);
  and the keep-out criterion, where the hottest window within 25 um leads
  the best one beyond by 19.1 uW, 0.4% of its power. Hold at FF keeps 4.2
  ps.
- In run E (chain ends swapped toward their chain's mean), the detailed
  route left 29 pins of one net (`net8490`, a BUFx24 to 67 loads) up to
  225.7 ps at SS, and the ECO's `repair_design` did not repair them; the
  cause is not found, and the chain-end swap was taken out again.
- Release 1.1.1 (`runs/release_1_0_2.rst`): setup at SS keeps 19.9 ps on
  `u_config.step_count`, 9.3 ps less than release 1.0.2's worst path, and
  hold at FF 4.1 ps. The isolating buffers add a stage to the cones' paths
  from start registers and ports; sign-off's port budgets pass. The cone
  copy builds the register read and the observe stage's rounding a second
  time. The frozen exceptions hold names of the tile's repair buffers, so
  any change to release 1.0.2's layout needs them regenerated.
- With the ring reset falling between the first and second `ring_clk`
  edges after a request's header, `ring_reset` expects the outcome that a
  two-state simulation gives (not performed); the interface manual leaves
  that outcome free, and the other one is not simulated (design review
  row 64).
- The new bench runs are narrow: `store_order` uses one-lane groups of
  converter 8 in phase 0 and checks values, not the issue cycle that the
  Contention table gives; `ring_core_reset` caught the old defect only
  with the reset after the data word (22 of 37 cases), and reaches the
  window after the reset in 3 of 18 writes without measuring its length;
  `reset_last` covers a stall on the fourth beat only.
- Repeatability is shown for the pinned thread counts (8, and 14 for
  routing) on one machine, by whole runs and the stage repeats of
  `runs/repeatability.rst`. The two hand-off SDC files hold the same lines
  with two in another order; the GDS files differ in their dates.
- SRAM timing is typical only and SRAM power rests on the specification's
  figures, so paths through the macros, power and IR are estimates.
- `drc` judges 135 of 675 windows and leaves 17 rules that stock blocks
  also break unjudged; no fault coverage is known beyond the scan-shift
  simulation; two tiles that feed each other were not simulated.
- Mutant 104 survives with an argument, not a proof
  (`runs/mutant_survivors.rst`).
- `SAT_COUNT`'s stop at 0xffff is checked by `make sat-bench-limit`
  (65,538 steps), outside sign-off's twelve bench runs.
- The speed grade: deferred; its layout and views predate the mends, its
  bench, mutants and coverage are not in CI, and `make signoff` took about
  8 hours with it on a slower machine.

The RTL was frozen at 5323fc4 with the outline 249.912 x 262.710 um (65,654
um2); a review finding then cut the sequencer's descriptor table from 64 to
32 rows (aa75147), and the three mends of releases 1.0.2 and 1.1.1 changed
the sequencer, the configuration block, the ring node and the result port
(c5d311a). The README's figures of the tile and of release 1.1.1 come
from run H of release 1.0.2 (a clean checkout of 39cfeb7), which run J (a
clean checkout of 74c3875) repeated, and the speed
grade's from
run A of release 1.2 (a5cb7cd).

## Releases

| Release | Commit | Sign-off | From a clean checkout |
|---|---|---|---|
| 1.0 (`runs/release_1_0.rst`) | 51ab917 | SIGNOFF PASS with `--release`, on the fifth whole run's build folder after its views were renewed from it | **does not sign off**: a clean checkout of eaf8d1c failed `slack` (hold at FF, -0.18 ps on a scan hop) and `rebuilt` (71 to 138 Liberty entries a corner), because two runs did not give the same layout |
| 1.0.1 (`runs/release_1_0_1.rst`) | 637ee92 | SIGNOFF PASS by `make signoff` of a clean checkout (run B), and with `--release` on its build folder | signs off: run B, a clean checkout with an empty build folder, gave SIGNOFF PASS by `make signoff` alone |
| 1.1 (`runs/release_1_1.rst`) | 586c04c | SIGNOFF PASS for `ssn_tile-sat` and `ssn_tile` by `make signoff` of a clean checkout (run B) | signs off: run B, a clean checkout with an empty build folder, gave SIGNOFF PASS for both designs by `make signoff` alone; 1.0.1 and 1.1 lack the three mends of 1.0.2 and 1.1.1 |
| 1.0.2 and 1.1.1 (`runs/release_1_0_2.rst`) | 876d78e | both designs SIGNOFF PASS (30 and 31 checks) by `make signoff` of a clean checkout of 74c3875, which adds only a record to 876d78e (run J); `ssn_tile` SIGNOFF PASS by `make signoff` of clean checkouts of 39cfeb7 (run H, 29 checks) and 51ab8b8 (run I, 30 checks); both designs SIGNOFF PASS with `--release` of a clean checkout of 876d78e on run H's build folder | signs off: run J, a clean checkout with an empty build folder, gave SIGNOFF PASS for both designs by `make signoff` alone |
| 1.2 (`runs/speed_grade_1100.rst`) | deferred | not signed off: run A of release 1.2 (a5cb7cd) passed 29 checks and every project check for `ssn_tile_1100`, whose views and row are committed; they predate the three mends | run B of release 1.2 (31c2852) rebuilt the grade's layout byte for byte and its hand-started sign-off printed SIGNOFF PASS; not declared, and now deferred |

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
lock,design,bench,mutants,coverage`, the same on release 1.1.1's patched copy
(`signoff/ssn_tile_sat.toml`) with its model tests and `make
sat-bench-limit`, the proofs of two mutant survivors
(`make formal-mutants`), the flow through detailed placement,
the floorplan and scan check (`scripts/check_floorplan.py`) and
`signoff run --early` on the placed database, then for the speed grade
`signoff run signoff/ssn_tile_1100.toml --only lock,design`, its flow
through placement, its floorplan check against the tile's outline, keep-out
and bump map, and its early run. Other targets:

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
| `make signoff` | every stage from the sources to GDS, the ECO stage included, the hand-off views, then `signoff run signoff/ssn_tile.toml` (both modes, every corner) into `build/signoff`, then the project's checks below, `make scan-report` and the stage times; then the same for release 1.1.1 (`make sat-signoff`), whose layout is built while the tile's hand-off and sign-off run; their detailed routes take turns on a lock (`ROUTE_LOCK`), since each peaks near 25 GB; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` for both; the views and the checks run `TAIL_JOBS` (3) at a time. The speed grade is not part of it (`make grade`) |
| `make scan-report` | buffers on the scan hops after global route and in the final layout (`scripts/scan_hops.tcl`), and the scan_en tree's slew at every corner on sign-off's extraction (`scripts/scan_enable_slew.tcl`) |
| `scripts/repeat_stage.sh`, `scripts/compare_builds.sh` | one stage run again from a build folder's inputs and compared by hash; two build folders compared stage by stage by DEF and guides (`runs/repeatability.rst`) |
| `make checks` | the project's checks on the final layout: `scan-shift`, `four-state`, `ir` (static drop at 1.0 and 1.25 times virus power, drop and power maps), `check-layout` (SLVT share, utilization, keep-out), `check-clock` (skew and insertion at every corner), `check-floorplan` |
| `make sat-source` | the patched copy of the sources for release 1.1.1 in `build/ssn_tile_sat/src` (`eco/sat_*.patch` applied to `rtl/`, `tb/`, `model/`, `tests/`, `design.json`), and its design description for sign-off |
| `make sat-bench`, `sat-bench-limit`, `sat-model-test`, `sat-cases` | the patched bench (its twelve runs), the run of `SAT_COUNT` up to its stop at 0xffff (65,538 steps, outside the twelve), the model tests and the case generator, on the patched copy |
| `make sat` | the ECO of release 1.1.1 in `build/ssn_tile_sat`: synthesis of the patched RTL, the changed registers (`eco/changed_registers.py`), the cones copied onto free sites of the tile's final database with clock leaves, scan_en and chains, their loads on start nets behind buffers of their own (`eco/sat_cells.py`), routing of the changed nets (`eco/sat_route.tcl`), sign-off's extraction, buffer repair of hold, slew and setup (`eco/sat_repair.py`), routing again, the nets of any marker left routed once more (`eco/sat_clean.py`), a second repair round on sign-off's extraction of that route with a 15 ps setup margin, fill and GDS |
| `make sat-signoff`, `sat-views` | hand-off into `build/handoff-sat`, `signoff run signoff/ssn_tile_sat.toml` into `build/signoff-sat`, the checks `scan-shift`, `four-state`, `ir`, `check-layout`, `check-clock`, `sat-timing` and `scan-report` on the variant; the views renewed in `views/sat/` |
| `make doc/images/sat_route.png` | the routed variant with the ECO's cells and rerouted nets marked (`eco/sat_image.tcl`) |
| `make grade-source`, `grade-place`, `grade` | release 1.2, the 1.1 GHz speed grade `ssn_tile_1100` in `build/ssn_tile_1100`: its design description (release 1.1.1's patched copy at 908 ps), the flow through placement, and through GDS, with its constraints (`constraints/1100`), limits and settings (`GRADE_SETTINGS` in `grade/grade.mk`) |
| `make grade-stage STAGE=...`, `grade-views` | any target of the grade's make (a stage, `signoff`, `checks`, `early`, `check-floorplan`), and its views renewed in `views/1100/` from `build/handoff-1100` |
| `make grade-timing TIMING_STAGE=...` | setup at SS of a stage of the grade, with the failing endpoints by unit, the cells on their paths by flavor and type, leakage, SLVT share and hold buffers (`grade/timing_report.tcl`) |
| `make doc/images/grade_route.png` | the grade's routed layout beside the tile's |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the tile, one module per file |
| `macros/` | simulation models of the two SRAM macros |
| `model/` | bit-exact Python model and the case generator |
| `tb/` | self-checking testbench |
| `tests/` | model tests and the generated cases |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow SDC; the speed grade's in `constraints/1100/` |
| `flow/` | synthesis and place-and-route stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations (the tile, release 1.1.1 as `ssn_tile_sat.toml` with its generated `frozen` table, release 1.2 as `ssn_tile_1100.toml`, what they share in `shared.toml`), locked limits and open items |
| `eco/` | release 1.1.1: patches of the sources, the changed-register finder and the ECO stages |
| `grade/` | release 1.2: the speed grade's make file, design description and timing report |
| `runs/` | table of runs and their records |
| `doc/` | specification, interface, review table, integration notes |
| `views/` | committed abstract and timing views (release 1.1.1's in `views/sat/`, release 1.2's in `views/1100/`) |
