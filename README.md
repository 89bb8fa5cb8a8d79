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

The picture is the routed tile of the second whole sign-off run from a
clean checkout, of commit a425501 (`runs/signoff_clean_2.rst`, `make
route_image`, scaled with ImageMagick): six banks along the south edge, the
lanes' logic in the channels between their pin edges and in the north strip
with the two stores, and the keep-out in the middle channel, crossed only on
M6 and above. Its detailed routing was stopped after the first pass, so the
layout still holds 16,583 router violations.

## Status

The design is **not signed off**. What stands:

- **RTL freeze** at commit 5323fc4, with the outline 249.912 x 262.710 um
  (65,654 um2) at 52% starting utilization (`runs/rtl_freeze.rst`).
- **`make signoff` from a clean checkout** of a425501 rebuilt every stage
  from the sources to GDS in two hours, ran every check of sign-off in
  both modes at SS, TT and FF in one more, then the project's checks, in
  3 h 40 min in all (`runs/signoff_clean_2.rst`). The verdict is
  **SIGNOFF OPEN**: 22 checks pass, and `routing`, `drc`, `lvs`, `slack`,
  `clocks` and `electrical` fail with their rows in `signoff/pending`. Of
  the project's checks, the keep-out's signal wires and the clock tree's
  insertion, spread and local skew fail. The first such run, of c8da7ee,
  is `runs/signoff_clean.rst`.
- **Detailed routing does not converge**. Its first pass takes 11 to 12 CPU
  hours (53 minutes on 14 threads, 36 GB) and leaves about 16,600
  violations, and every later pass touches nearly every tile again, so the
  flow stops after the first pass (`ROUTE_END_ITER = 0`) and the layout
  has shorts. Global routing has plenty of room (M2 and M3 at 43%, M4 and
  above under 28%); the markers sit on M2 and M3 at the cells' pins.
  Placement density, padding the marker-dense gates, the SDFHx2 scan flop
  and moving wire from M2 and M3 to M4 and M5 were the attempts
  (`runs/routing_attempts.rst`); the last two are the flow's defaults and
  took the first pass from 19,606 to 16,583 violations. Most of a pass's
  time goes on the router's design-rule checks of each tile's fixed
  shapes, not on the nets being routed; the arrays of vias that join the M1
  and M2 rails hold 3.6 million of the 3.85 million V1 cuts and cost about
  a tenth of the time and two fifths of the memory. Routing stays open.
- **Timing on the extracted layout**: setup is met in both modes at every
  corner (+19.1 ps at SS); hold misses by 13.0 ps at SS (52 endpoints),
  14.9 ps at TT (25) and 24.3 ps at FF (66); 11 pins are over the 200 ps
  slew limit at SS. The ECO stage (`flow/eco.tcl`, `flow/eco_route.tcl`)
  repaired that layout on its extracted wires (654 hold and 4 slew
  buffers) and routed only the changed nets, in a pass that costs as much
  as the route's own (67 minutes on 12 threads). Sign-off's `slack` on the
  result passes every setup and hold item in both modes (hold +6.1, +4.9
  and +2.7 ps at SS, TT and FF), and 7 clock-net pins stay over the slew
  limit (`runs/signoff_clean_2.rst`). The ECO is a stage of `make signoff`
  from commit 9601c7e on; no whole run from a clean checkout has run
  with it yet, so the table below still shows the run without it.
- **Mutants**: 29 of 30 and 18 of 20 are caught. Survivors 22 and 103 are
  proved by `make formal-mutants`, which CI runs, to change no port;
  104 is argued (`runs/mutant_survivors.rst`).
- **IR drop** passes in sign-off at virus power (2.31%) and in `make ir` at
  1.25 times (1.63%). Sign-off counts the SRAMs' power twice, their Liberty
  figure plus the specification's, so its 75.8 mW and its drop err high.
- **Open**: detailed routing and what follows from its shorts (routing,
  LVS, DRC), hold and slew, clock-pin slew and port skew, the clock tree's
  insertion, spread and local skew, 27 signal shapes inside the keep-out
  along its north edge, and whether the keep-out sits where the tile runs
  hottest. Each miss is a row in `signoff/pending`.

Figures below name the run and commit that gave them. The README was last
brought up to date from the second whole sign-off run from a clean checkout,
of a425501, and from the ECO stage's run on its layout
(`runs/signoff_clean_2.rst`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup, both modes, every corner | 1.0 GHz, 30 ps uncertainty, 5% OCV; no negative slack | met at SS, TT and FF in `func` and `shift` (worst +19.1 ps at SS in `func`, +185.3 ps at TT, +265.0 ps at FF; TNS 0) | second clean sign-off run, a425501 (`runs/signoff_clean_2.rst`) |
| Hold, both modes, every corner | no negative slack, 8 ps uncertainty | -13.0 ps at SS (52 of 33,080 endpoints), -14.9 ps at TT (25), -24.3 ps at FF (66), in both modes (fail); after the ECO stage on that layout +6.1, +4.9 and +2.7 ps (pass) | second clean sign-off run, a425501; ECO with sign-off's `slack`, fe44c68 (`runs/signoff_clean_2.rst`) |
| Slew and load | Liberty and SDC limits, 200 ps | 11 pins over 200 ps at SS (worst 232.0 ps), 5 at TT, 7 at FF (fail); after the ECO stage 7, 5 and 7, all clock-net pins (worst 215.3 ps, fail) | second clean sign-off run, a425501; ECO, fe44c68 |
| Clock tree, sign-off | clock-pin slew 60 ps, port register skew 50 ps | 102 of 16,025 clock pins over 60 ps at TT (worst 73.9 ps); port skew 103.0 ps (SS), 91.0 ps (TT), 86.2 ps (FF) (fail) | second clean sign-off run, a425501 |
| Clock tree, project limits | insertion 550 ps, flop spread 100 ps at SS, SRAM pins -150 to 0 ps of the flops' mean, local skew 50 ps | insertion 355.5 to 575.7 ps at SS (fail); flop spread 220.2 ps at SS (fail); SRAM pins -147.5 to -111.3 ps (SS), -107.2 to -84.6 (TT), -85.0 to -69.8 (FF) (pass); local skew -76.5 ps setup at SS, +74.1 ps hold at FF (fail); `ring_clk` passes all | `make check-clock` in the second clean sign-off run, a425501 |
| Routing | no overflow, no violations | global route: 0 overflow, 773,580 um; detailed route: 16,583 router violations after its first pass (bounded; 53 min on 14 threads); sign-off `routing`: 0 opens, 1,581 shorts, 9,879 markers (4,801 of them M2 end-of-line keep-out) (fail) | second clean sign-off run, a425501 |
| DRC and LVS | none | DRC on 135 of 675 windows: 341 markers in 15 rules (V4 spacing 93, M4 bends 79, M4 spacing 108), 110,009 more in 17 rules that stock blocks also break, not judged (fail); LVS: 1,175 shorts (fail) | second clean sign-off run, a425501 |
| Scan | 16 chains on `clk`, one on `ring_clk`, flushed at `scan_out` | 17 chains (988 to 989 flops on `clk`, 204 on `ring_clk`) pass `make scan-shift` on the final netlist | second clean sign-off run, a425501 |
| Control outputs after reset | none unknown | `make four-state` passes on the final netlist | second clean sign-off run, a425501 |
| Step period, full size | at most 256 cycles | 250 cycles (sign-off `goals`) | second clean sign-off run, a425501 |
| Testbench | every run passes | `bench` 16 of 16; `gatesim` 24 of 24 on the final netlist | second clean sign-off run, a425501 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30 and 18 of 20; survivors 22 and 103 proved to change no port (`make formal-mutants`), 104 argued (`runs/mutant_survivors.rst`) | second clean sign-off run, a425501; proofs at 8411f54 |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.1% of branches; CI runs it | second clean sign-off run, a425501 |
| Netlist checks of sign-off | every crossing listed with its scheme; netlist equal to the synthesized one and the RTL | `crossings`, `structure`, `equiv`, `rtl`, `grid`, `placement`, `macros`, `design`, `size` pass | second clean sign-off run, a425501 |
| Constraints | port budgets: gate 400, coefficient 500, sources 550, results 450 ps; ring 10 ns | `sdc`, `constrained`, `exceptions` and `corners` pass on the extracted layout | second clean sign-off run, a425501 |
| SLVT share | at most 35% of cells | 0.5% (444 of 82,121 logic cells) | `make check-layout`, second clean sign-off run, a425501 |
| Utilization | 52% at floorplan | 52.00% at floorplan; final: cells 36.50% of the core less the macros, cells and macros 58.71% of the core | `make check-layout`, second clean sign-off run, a425501 |
| Keep-out | 25 x 25 um, no cells, no M1 to M5 | 0 cells, 0 supply shapes, 0 pins; 27 M1 to M5 shapes of routed nets inside along its north edge (fail) | `make check-layout`, second clean sign-off run, a425501 |
| Size | about 52,000 instances planned (ceiling 104,000) | 65,493 cells at synthesis (`size` passes), 82,121 standard cells after global-route repair without taps and fillers | second clean sign-off run, a425501 |
| Power-virus power | (input to IR) | 75.83 mW at SS on the virus run (sign-off `power`, passes), of which 56.17 mW in the SRAMs (Liberty plus the specification's 28 mW); 47.25 mW in `make ir`, which gives the SRAMs the specification's 28 mW alone | second clean sign-off run, a425501 |
| Static IR drop | 3% at 1.25x power-virus power | sign-off `ir` at virus power, SS: VDD 2.17%, VSS 2.31% against 2.4% (3% over 1.25), pass; `make ir` at 1.25x: VDD 1.43%, VSS 1.63%, pass | second clean sign-off run, a425501 |
| Keep-out where the tile runs hottest | confirmed by the power map | hottest 25 um window of cells directly south of it, 3.8 um from its edge; with the SRAMs, 46 um north (open) | `make ir`, second clean sign-off run, a425501 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 22 checks pass; `routing`, `drc`, `lvs`, `slack`, `clocks`, `electrical` fail, each with its row in `signoff/pending` | second clean sign-off run, a425501 |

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
| `make cts`, `grt`, `route`, `finish`, `gds` | clock tree, global and detailed routing (bounded at its first pass, `ROUTE_END_ITER`), fill and hand-off views, GDS streamed by KLayout |
| `make route_report`, `eco`, `eco_report` | slack on the extracted routed layout, and the ECO stage: timing repair on the extracted wires (`flow/eco.tcl`), then routing of the changed nets alone (`flow/eco_route.tcl`); fill and the hand-off views start from its database (`ROUTED = 5_eco`; `ROUTED=5_route` skips it) |
| `make formal-mutants` | k-induction proofs that mutants 22 and 103 change no port, each beside a wrong variant that must fail (`runs/mutant_survivors.rst`) |
| `make clock_report` | skew and insertion reports of the tree at SS, TT and FF |
| `make signoff` | every stage from the sources to GDS, the ECO stage included (about three and a half hours on 8 to 14 threads, two of them detailed routing and the ECO's routing), then `signoff run signoff/ssn_tile.toml` (both modes, every corner) into `build/signoff`, then the project's checks below; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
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
