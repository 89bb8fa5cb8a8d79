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

The picture is the routed tile of run B of release 1.0.1, the seventh
whole sign-off run, a clean checkout of commit 637ee92
(`runs/signoff_run_7.rst`, `make doc/images/routed.png`): six banks along
the south edge, the lanes' logic in the channels between their pin edges and
in the north strip with the two vector stores, and the monitor keep-out at
the north end of the middle channel, crossed only on M6 and above.

## Targets

Every figure below is from run B of release 1.0.1 (`make signoff
ROUTE_THREADS=14 NUM_THREADS=8` of a clean checkout of 637ee92 with an
empty build folder, `runs/signoff_run_7.rst`). Run B repeated run A (the
sixth whole run, a clean checkout of 3ae2a7e, `runs/signoff_run_6.rst`)
stage by stage, so the figures are run A's too.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup, both modes, every corner | 1.0 GHz, 30 ps uncertainty, 5% OCV; no negative slack | `func`: +26.8 ps at SS, +231.1 ps at TT, +282.2 ps at FF; `shift`: +693.2, +786.0, +835.4 ps; TNS 0 (pass) | run B, 637ee92 |
| Hold, both modes, every corner | no negative slack, 8 ps uncertainty; the flow keeps 2 ps at sign-off (ECO target 4 ps) | +14.2 ps at SS, +9.9 ps at TT, +3.3 ps at FF, worst at FF a functional path into `gen_lane[3].u_lane.accumulator_carry[11]_reg/D` (pass) | run B, 637ee92 |
| Slew and load | Liberty and SDC limits, 200 ps | no pin over; worst slew 191.1 ps at SS on a scan hop's SI pin, 183.1 ps at FF; worst load 9.13 fF (pass) | run B, 637ee92 |
| scan_en tree | 200 ps slew | 97.0 ps at SS, 80.1 ps at TT, 75.7 ps at FF on sign-off's extraction (`make scan-report`) | run B, 637ee92 |
| Clock tree, sign-off | clock-pin slew 60 ps at TT, port registers within 50 ps of their mean | clock-pin slew 41.1 ps; port-register skew 37.9 ps (SS), 28.7 ps (TT), 26.1 ps (FF) (pass) | run B, 637ee92 |
| Clock tree, project limits | insertion 550 ps, flop spread 100 ps at SS, SRAM pins -150 to 0 ps of the flops' mean, local skew 50 ps | insertion 369.3 to 436.7 ps at SS, flop spread 67.4 ps (SS), 59.1 ps (TT), 58.3 ps (FF); SRAM pins -96.9 to -57.4 ps at SS; local skew -31.4 ps setup at SS, +28.2 ps hold at FF (`make check-clock`, pass) | run B, 637ee92 |
| Routing | no overflow, no violations | global route 0 overflow; detailed route 0 violations after 7 passes (14,728 after the first; 1,353 s on 14 threads, 24.5 GB); ECO route 0 after 6 passes; sign-off `routing`: 0 opens, 0 shorts, 0 rule violations (pass) | run B, 637ee92 |
| DRC and LVS | none | DRC: no marker in the judged rules of 258 on 135 of 675 windows; LVS: 0 shorts, 0 opens (pass) | run B, 637ee92 |
| Scan | 16 chains on `clk`, one on `ring_clk`, flushed at `scan_out` | 17 chains (904 flops each on `clk`, 204 on `ring_clk`), ordered by clock subtree, pass `make scan-shift` on the final netlist; 76 hold buffers on scan hops | run B, 637ee92 |
| Control outputs after reset | none unknown | `make four-state` passes on the final netlist | run B, 637ee92 |
| Step period, full size | at most 256 cycles | 250 cycles (sign-off `goals`) | run B, 637ee92 |
| Outline | 65,650 to 65,660 um2, fixed at RTL freeze | 65,654.4 um2 (sign-off `goals`); 51.0% of the core at floorplan | run B, 637ee92 |
| Testbench | every run passes | `bench` 16 of 16; `gatesim` 24 of 24 on the final netlist | run B, 637ee92 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30 and 18 of 20; survivors 22 and 103 proved to change no port (`make formal-mutants`), 104 argued | run B, 637ee92 |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.1% of branches; CI runs it | run B, 637ee92 |
| Netlist checks of sign-off | every crossing listed with its scheme; netlist equal to the synthesized one and the RTL | `crossings`, `structure`, `equiv` (cloned clock gates included), `rtl`, `grid`, `placement`, `macros`, `design`, `size` pass | run B, 637ee92 |
| Constraints | port budgets: gate 400, coefficient 500, sources 550, results 450 ps; ring 10 ns | `sdc`, `constrained`, `exceptions` and `corners` pass | run B, 637ee92 |
| Size | about 52,000 instances planned (ceiling 104,000) | 61,904 cells at synthesis (`size` passes); 71,089 logic cells in the final layout, 12,151 um2; 1,279 hold buffers before routing and 58 more by the ECO | run B, 637ee92 |
| Power-virus power | (input to IR) | 82.07 mW at SS over the virus steps (sign-off `power`, SRAMs at their Liberty power plus the specification's 28 mW); 52.95 mW with the specification's SRAM figure alone (`make ir`); estimates | run B, 637ee92 |
| Static IR drop, sign-off | 2.4% at virus power | VDD 1.72% at vector store 0, VSS 2.21% at the tap buffer `clkbuf_3_5__f_clknet_tap_7` (pass) | run B, 637ee92 |
| Static IR drop | 3% at 1.25x power-virus power | `make ir` at 1.25x (66.19 mW): VDD 1.44%, VSS 2.01%; at 1.0x: VDD 1.15%, VSS 1.61% (pass) | run B, 637ee92 |
| Keep-out | no cell and no M1 to M5 shape inside; centre within 25 um of the peak 50 um power window | 0 cells, 0 shapes; 24.0 um (pass) | run B, 637ee92 |
| Hand-off views | committed LEF and Liberty equal the rebuilt ones | equal: `rebuilt` 4 of 4, 0 Liberty entries differ, on run B's own sign-off, the views having been committed from run A (pass) | run B, 637ee92 |
| Repeatability | a clean checkout rebuilds the committed layout | run B equals run A at every stage, database bytes, DEF and guides from synthesis to the final database (`scripts/compare_builds.sh`, `runs/repeatability.rst`); before the change, two runs parted at the repair after the tree | run A, 3ae2a7e; run B, 637ee92 |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** on run B's own `make signoff`: 30 checks pass, none open (`runs/signoff_run_7.rst`); `signoff run --release` on run B's build folder from a clean clone of 637ee92: SIGNOFF PASS, 30 checks (`runs/release_1_0_1.rst`) | run B, 637ee92 |

Flat timing across a hierarchy does not apply, because the tile is one
level.

### Release 1.1 (`ssn_tile-sat`)

Figures from run B of release 1.1 (`make signoff ROUTE_THREADS=14
NUM_THREADS=8` of a clean checkout of 586c04c with an empty build folder,
`runs/release_1_1.rst`), whose databases equal run A's (69c7474) and the
fourth ECO trial's byte for byte. Limits are the tile's, with the
ECO's own goals.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, both modes, every corner | no negative slack | `func`: +11.9 ps at SS (`observe_select_reg` to `observe_value[26]_reg`), +216.7 ps at TT, +270.9 ps at FF; `shift`: +698.5, +789.8, +834.9 ps (pass) | run B, 586c04c |
| Hold, both modes, every corner | no negative slack | +14.3 ps at SS, +8.7 ps at TT, +0.4 ps at FF (`u_source_in.beat_data[125]` to `gen_row[3].data[125]`, a path the ECO rerouted as a neighbour) (pass) | run B, 586c04c |
| Slew and load | 200 ps | worst slew 190 ps at SS, 175 ps at TT, 171.6 ps at FF, none on an ECO cell (pass) | run B, 586c04c |
| Frozen layout | ports, pins, pin order, outline, placement, clock tree, M8, M9, V7, V8 of release 1.0.1 | `frozen` 11 of 11, 0 changes each; `except` allows the 396 swept cells and the 21 new clock sinks, none unmatched (pass) | run B, 586c04c |
| ECO goals | no start cell moved; cells added at most 1,880; nets rerouted at most 36,284 | 0 moved; 1,018 added, 396 removed, 12 resized; 4,469 nets rerouted (pass) | run B, 586c04c |
| Function | bench, gate-level runs, equivalence | `bench` 16 of 16, `gatesim` 24 of 24, `equiv` and `rtl` against the patched RTL, `mutants` 29 of 30 and 18 of 20, coverage 99.5% of lines and 99.1% of branches (pass) | run B, 586c04c |
| Routing, DRC, LVS | none | 0 opens, 0 shorts, 0 violations; DRC as for the tile; LVS 0 shorts, 0 opens (pass) | run B, 586c04c |
| Clock tree | as for the tile | clock-pin slew 41.1 ps at TT; insertion 393.4 to 461.1 ps at SS (24 ps later than release 1.0.1 throughout), spread 67.7 ps; new flops within -19.4 to +26.2 ps of their neighbours at SS (`make check-clock`, `make sat-timing`, pass) | run B, 586c04c |
| Scan | every chain flushes | 16 core chains of 904 to 906 flops and the ring chain of 204 (`make scan-shift`); 81 hold buffers on scan hops (76 before) (pass) | run B, 586c04c |
| Power and IR | 2.4% at virus power; 3% at 1.25x | 82.19 mW at SS; sign-off VDD 1.73%, VSS 2.21%; `make ir` at 1.25x VDD 1.44%, VSS 2.01% (pass) | run B, 586c04c |
| Views | committed equal rebuilt | `views/sat/` committed from run A (69c7474); `rebuilt` 4 of 4, 0 Liberty entries differ, on run B | run B, 586c04c |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** for `ssn_tile-sat` (31 checks) and for `ssn_tile` (30 checks) on run B's own `make signoff` | run B, 586c04c |

## Status

**Release 1.0.1** (`runs/release_1_0_1.rst`): `make signoff` of a clean
checkout of 637ee92 with an empty build folder (run B, 23:31 to 01:13 on
2026-12-22 and 23, 1 h 42 min) gives **SIGNOFF PASS** at `ssn_tile`, 30
checks, `rebuilt` included, and every project check passes. Run B repeated
run A, from which the committed views and the recorded figures in
`runs/signoff.csv` come, byte for byte at every stage, and its `record`
found every figure equal to run A's.
`signoff run signoff/ssn_tile.toml --release` on run B's build folder, from
a clean clone of 637ee92, gave SIGNOFF PASS as well (01:06 to 01:24).

**Release 1.1** (`runs/release_1_1.rst`, saturation status as a
functional ECO on release 1.0.1's layout, `runs/eco_sat_status.rst`) is
declared on 586c04c. `make signoff ROUTE_THREADS=14 NUM_THREADS=8` of a
clean checkout of 586c04c with an empty build folder (run B, 13:04 to 15:30
on 2026-12-23, 2 h 26 min, status 0) gives **SIGNOFF PASS** for `ssn_tile`
(30 checks, release 1.0.1 rebuilt byte for byte) and **SIGNOFF PASS** for
`ssn_tile-sat` (31 checks, `frozen`, `goals`, `rebuilt` and `record`
included), and every project check passes on both. Its views are in
`views/sat/` and its recorded row in `runs/signoff.csv`, from run A (a
clean checkout of 69c7474), whose databases run B repeated byte for byte.
The function (two sticky bits in `STATUS` and `SAT_COUNT` at 0x00f) is in
the specification and the interface manual; its RTL, bench, model and case
changes are patches in `eco/`.

![ECO of release 1.1](doc/images/sat_route.png)

The picture is run A's routed variant of release 1.1, with the ECO's cells
and the nets that it routed again highlighted (`make doc/images/sat_route.png`).

**Release 1.2** (`runs/speed_grade_1100.rst`, issue of the 1.1 GHz speed
grade `ssn_tile_1100`) is in progress and **not signed off**. The grade is
release 1.1's function at 908 ps as a layout of its own with the tile's
outline, ports, pins, keep-out and bumps, built by `make grade` and signed
off by `make grade-stage STAGE=design-signoff`. Run A (`make signoff
ROUTE_THREADS=14 NUM_THREADS=8 SIGNOFF_FLAGS=--record` of a clean checkout
of a5cb7cd, from 00:50 on 2026-12-24) rebuilt the tile's and the ECO's
final databases byte for byte as release 1.1's run B (`ee32a5ca...`,
`d4f2a8a8...`), with SIGNOFF PASS for `ssn_tile` (29 checks) and
`ssn_tile-sat` (30 checks); the grade's hand-off and sign-off were started
by hand in its folder once its layout was done and passed 29 checks and
every project check, with `rebuilt` and `record` left for the commit of its
views (`views/1100/`) and row; run A's make was stopped at 04:24, during
the ECO's project checks. Run B (`make signoff ROUTE_THREADS=14
NUM_THREADS=8` of a clean checkout of 31c2852, from 06:11 on 2026-12-24)
had not ended when the session landed: it gave **SIGNOFF PASS** for
`ssn_tile` (30 checks, `rebuilt` and `record` included, 4 h 1 min after its
start) with every project check, and the grade's `final.odb` equal to run
A's byte for byte (`0388a3af...`, layout ended after 5 h 9 min), but the
grade's sign-off and the ECO's repair route were still running. On run B's
machine every stage took 1.3 to 2 times as long as in run A, and the whole
make would take about 8 hours, against the issue's four and a half; its
wall time is not measured. Grade figures (run A's sign-off): setup +12.3 ps
at SS, +180.9 at TT, +227.9 at FF; hold +13.5, +9.4, +4.9 ps; power 90.19 mW
at SS (leakage 2.23 mW); IR VSS 2.17% at vector store 0 (`make ir` at 1.25
times: VDD 1.19%, VSS 1.31%); port skew 25.7 ps; `clk` spread 73.3 ps at SS
(`make check-clock`, limit 100); 1.2% SLVT; `clk` port net 16.2 fF at SS
(the tile: 14.2 fF). Release 1.2 is declared only on a whole clean run's
SIGNOFF PASS for all three designs.

![Tile and speed grade](doc/images/grade_route.png)

The picture is the tile of release 1.1's run B beside the grade's fourth
step (`make doc/images/grade_route.png`): the same outline, banks, stores,
keep-out and pins, with the grade's own placement and routing.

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
  that sign-off keeps 2 ps at every corner; in runs A and B the gap was
  0.7 ps at FF and sign-off kept 3.3 ps (`runs/eco_stage.rst`).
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

- Repeatability is shown for the pinned thread counts (8, and 14 for
  routing) on one machine, by two whole runs and the stage repeats of
  `runs/repeatability.rst`. The two hand-off SDC files hold the same lines
  with two in another order; the GDS files differ in their dates.
- Release 1.0.1: the worst slew of the layout, 191.1 ps at SS (4.5% margin), is on a
  scan hop's SI pin: chains ordered by clock subtree are 63% longer flop to
  flop (67,618 against 41,441 um), and their long hops are buffered only
  where repair finds a miss.
- Release 1.0.1: hold at FF keeps 3.3 ps; the ECO's target allows for gaps of up to 2 ps
  between its figure and sign-off's, measured on four layouts, and does
  not load TT.
- SRAM timing is typical only and SRAM power rests on the specification's
  figures, so paths through the macros, power and IR are estimates.
- `drc` judges 135 of 675 windows and leaves 17 rules that stock blocks
  also break unjudged; no fault coverage is known beyond the scan-shift
  simulation; two tiles that feed each other were not simulated.
- Mutant 104 survives with an argument, not a proof
  (`runs/mutant_survivors.rst`).
- Release 1.1's weaknesses
  (`runs/eco_sat_status.rst`): the cone copy builds the register read and
  the observe stage's rounding a second time (902 cells for 21 new flops),
  and the worst setup at SS fell from +26.8 to +11.9 ps, on the observe
  stage that the copy loads; hold at FF keeps +0.4 ps on a path that the
  ECO routed again as a neighbour, and no stage repairs hold after the last
  route; every `clk` arrival is 24 ps later, because the ECO's wires around
  the unchanged port net `clk` raised its load from 14.2 to 22.0 fF (skew
  unchanged, port timing shifted); 17 new flops sit up to 57 um from their
  chain neighbour; `SAT_COUNT`'s stop at 0xffff is checked by `make
  sat-bench-limit` (65,538 steps, 81 s), outside sign-off's twelve bench
  runs.

The RTL is frozen at 5323fc4 with the outline 249.912 x 262.710 um (65,654
um2); a review finding then cut the sequencer's descriptor table from 64 to
32 rows (aa75147). The README's figures come from run B (637ee92) and run A
(3ae2a7e) of release 1.0.1, and those of release 1.1 from its run B
(586c04c, `runs/release_1_1.rst`), equal to its run A's (69c7474); the
speed grade's from run A of release 1.2 (a5cb7cd) and run B (31c2852).

## Releases

| Release | Commit | Sign-off | From a clean checkout |
|---|---|---|---|
| 1.0 (`runs/release_1_0.rst`) | 51ab917 | SIGNOFF PASS with `--release`, on the fifth whole run's build folder after its views were renewed from it | **does not sign off**: a clean checkout of eaf8d1c failed `slack` (hold at FF, -0.18 ps on a scan hop) and `rebuilt` (71 to 138 Liberty entries a corner), because two runs did not give the same layout |
| 1.0.1 (`runs/release_1_0_1.rst`) | 637ee92 | SIGNOFF PASS by `make signoff` of a clean checkout (run B), and with `--release` on its build folder | signs off: run B, a clean checkout with an empty build folder, gave SIGNOFF PASS by `make signoff` alone |
| 1.1 (`runs/release_1_1.rst`) | 586c04c | SIGNOFF PASS for `ssn_tile-sat` and `ssn_tile` by `make signoff` of a clean checkout (run B) | signs off: run B, a clean checkout with an empty build folder, gave SIGNOFF PASS for both designs by `make signoff` alone |
| 1.2 (`runs/speed_grade_1100.rst`) | not declared | not signed off: run A's `ssn_tile_1100` passed 29 checks and every project check, and its views and row are committed; `ssn_tile` and `ssn_tile-sat` gave SIGNOFF PASS in run A, `ssn_tile` in run B | run A made (a5cb7cd); run B (31c2852) not ended: `ssn_tile` SIGNOFF PASS, the grade's layout rebuilt byte for byte, its sign-off and the ECO's not ended |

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
lock,design,bench,mutants,coverage`, the same on release 1.1's patched copy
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
| `make signoff` | every stage from the sources to GDS, the ECO stage included, the hand-off views, then `signoff run signoff/ssn_tile.toml` (both modes, every corner) into `build/signoff`, then the project's checks below, `make scan-report` and the stage times (1 h 29 min on 8 and 14 threads in run A of release 1.0.1); then the same for release 1.1 (`make sat-signoff`), whose layout is built while the tile's hand-off and sign-off run (2 h 26 min for both in run B of release 1.1); the speed grade's layout is built from the start beside the tile's, and the grade is signed off last, with its checks; the designs' detailed routes take turns on a lock (`ROUTE_LOCK`), since each peaks near 25 GB; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` for all three; the views and the checks run `TAIL_JOBS` (3) at a time |
| `make scan-report` | buffers on the scan hops after global route and in the final layout (`scripts/scan_hops.tcl`), and the scan_en tree's slew at every corner on sign-off's extraction (`scripts/scan_enable_slew.tcl`) |
| `scripts/repeat_stage.sh`, `scripts/compare_builds.sh` | one stage run again from a build folder's inputs and compared by hash; two build folders compared stage by stage by DEF and guides (`runs/repeatability.rst`) |
| `make checks` | the project's checks on the final layout: `scan-shift`, `four-state`, `ir` (static drop at 1.0 and 1.25 times virus power, drop and power maps), `check-layout` (SLVT share, utilization, keep-out), `check-clock` (skew and insertion at every corner), `check-floorplan` |
| `make sat-source` | the patched copy of the sources for release 1.1 in `build/ssn_tile_sat/src` (`eco/sat_*.patch` applied to `rtl/`, `tb/`, `model/`, `tests/`, `design.json`), and its design description for sign-off |
| `make sat-bench`, `sat-bench-limit`, `sat-model-test`, `sat-cases` | the patched bench (its twelve runs), the run of `SAT_COUNT` up to its stop at 0xffff (65,538 steps, outside the twelve), the model tests and the case generator, on the patched copy |
| `make sat` | the ECO of release 1.1 in `build/ssn_tile_sat`: synthesis of the patched RTL, the changed registers (`eco/changed_registers.py`), the cones copied onto free sites of release 1.0.1's final database with clock leaves, scan_en and chains (`eco/sat_cells.py`), routing of the changed nets (`eco/sat_route.tcl`), sign-off's extraction, buffer repair of hold and slew (`eco/sat_repair.py`), routing again, the nets of any marker left routed once more (`eco/sat_clean.py`), fill and GDS |
| `make sat-signoff`, `sat-views` | hand-off into `build/handoff-sat`, `signoff run signoff/ssn_tile_sat.toml` into `build/signoff-sat`, the checks `scan-shift`, `four-state`, `ir`, `check-layout`, `check-clock`, `sat-timing` and `scan-report` on the variant; the views renewed in `views/sat/` |
| `make doc/images/sat_route.png` | the routed variant with the ECO's cells and rerouted nets marked (`eco/sat_image.tcl`) |
| `make grade-source`, `grade-place`, `grade` | release 1.2, the 1.1 GHz speed grade `ssn_tile_1100` in `build/ssn_tile_1100`: its design description (release 1.1's patched copy at 908 ps), the flow through placement, and through GDS, with its constraints (`constraints/1100`), limits and settings (`GRADE_SETTINGS` in `grade/grade.mk`) |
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
| `signoff/` | sign-off configurations (the tile, release 1.1 as `ssn_tile_sat.toml` with its generated `frozen` table, release 1.2 as `ssn_tile_1100.toml`, what they share in `shared.toml`), locked limits and open items |
| `eco/` | release 1.1: patches of the sources, the changed-register finder and the ECO stages |
| `grade/` | release 1.2: the speed grade's make file, design description and timing report |
| `runs/` | table of runs and their records |
| `doc/` | specification, interface, review table, integration notes |
| `views/` | committed abstract and timing views (release 1.1's in `views/sat/`, release 1.2's in `views/1100/`) |
