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

The picture is the routed tile of the whole sign-off run from a clean
checkout of commit c8da7ee (`runs/signoff_clean.rst`, `make route_image`,
scaled with ImageMagick): six banks along the south edge, the lanes' logic
in the channels between their pin edges and in the north strip with the two
stores, and the keep-out in the middle channel, crossed only on M6 and
above. Its detailed routing was stopped after the first pass, so the layout
still holds 19,606 router violations.

## Status

The design is **not signed off**. What stands:

- **RTL freeze** at commit 5323fc4, with the outline 249.912 x 262.710 um
  (65,654 um2) at 52% starting utilization (`runs/rtl_freeze.rst`).
- **`make signoff` from a clean checkout** of c8da7ee rebuilt every stage
  from the sources to GDS in two hours, ran every check of sign-off in
  both modes at SS, TT and FF in one more, then the project's checks
  (`runs/signoff_clean.rst`). The verdict is **SIGNOFF OPEN**: 21 checks
  pass, and `routing`, `drc`, `lvs`, `slack`, `clocks` and `electrical`
  fail with their rows in `signoff/pending`. Of the project's checks, the
  keep-out's signal wires and the clock tree's spread and setup skew fail.
- **Detailed routing does not converge**. Its first pass takes 12 CPU hours
  (about an hour on 14 threads, 36 GB) and leaves about 19,500 violations,
  and every later pass touches nearly every tile again, so the flow stops
  after the first pass (`ROUTE_END_ITER = 0`) and the layout has shorts.
  Global routing has plenty of room (M2 and M3 at 35%, M4 and above under
  16%); the markers sit on M2 and M3 at the cells' pins. Placement density
  (0.60 and 0.48) and padding the marker-dense gates changed nothing. The
  scan flop SDFHx1 has D and SI as M2 pins among M2 obstructions over 41%
  of the cell area; SDFHx2 has them on M1 and also needs 2,935 fewer hold
  buffers. That and moving wire from M2 and M3 to M4 and M5 are the attempt
  in `runs/routing_attempts.rst`: 16,642 violations after the first pass
  and 10.9 CPU hours, 15% and 10% fewer, with 3,668 fewer cells. They are
  the flow's defaults from commit e3a8ea0 on, with no sign-off run on them
  yet. Routing stays open after three attempts.
- **Timing on the extracted layout**: setup is met in both modes at every
  corner (+15.2 ps at SS); hold misses by 7.4 ps at SS (11 endpoints), 4.7
  ps at TT (5) and 6.3 ps at FF (46); 9 pins are over the 200 ps slew limit
  at SS. The ECO stage (`flow/eco.tcl`) mends them in repair (608 hold
  buffers and 7 slew buffers on the layout of `runs/routing_attempts.rst`),
  but its detailed route runs a whole first pass again; it is not yet part
  of `make signoff`.
- **Mutants**: better tests catch three of the last run's six survivors;
  two more were proved to change no port and one was argued so
  (`runs/mutant_survivors.rst`).
- **IR drop** passes in sign-off at virus power (2.31%) and in `make ir` at
  1.25 times (1.58%). Sign-off counts the SRAMs' power twice, their Liberty
  figure plus the specification's, so its 75.5 mW and its drop err high.
- **Open**: detailed routing and what follows from its shorts (routing,
  LVS, DRC), hold and slew, clock-pin slew and port skew, the clock tree's
  flop spread and setup skew, 6 signal shapes that reach up to 0.015 um into
  the keep-out, and whether the keep-out sits where the tile runs hottest.
  Each miss is a row in `signoff/pending`.

Figures below name the run and commit that gave them. The README was last
brought up to date from the whole sign-off run from a clean checkout of
c8da7ee (`runs/signoff_clean.rst`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup, both modes, every corner | 1.0 GHz, 30 ps uncertainty, 5% OCV; no negative slack | met at SS, TT and FF in `func` and `shift` (worst +15.2 ps at SS in `func`, +165.8 ps at TT, +248.8 ps at FF; TNS 0) | clean sign-off run, c8da7ee (`runs/signoff_clean.rst`) |
| Hold, both modes, every corner | no negative slack, 8 ps uncertainty | -7.4 ps at SS (11 of 33,080 endpoints), -4.7 ps at TT (5), -6.3 ps at FF (46), in both modes (fail) | clean sign-off run, c8da7ee |
| Slew and load | Liberty and SDC limits, 200 ps | 9 pins over 200 ps at SS (worst 208.6 ps), none at TT and FF (fail) | clean sign-off run, c8da7ee |
| Clock tree, sign-off | clock-pin slew 60 ps, port register skew 50 ps | 210 of 16,025 clock pins over 60 ps at TT (worst 86.0 ps); port skew 91.4 ps (SS), 78.4 ps (TT), 72.0 ps (FF) (fail) | clean sign-off run, c8da7ee |
| Clock tree, project limits | insertion 550 ps, flop spread 100 ps at SS, SRAM pins -150 to 0 ps of the flops' mean, local skew 50 ps | insertion 369 to 539 ps at SS (pass); flop spread 170 ps at SS (fail); SRAM pins -113 to -79 ps (SS), -86 to -53 (TT), -72 to -38 (FF) (pass); local skew -70.4 ps setup at SS (fail), +40.5 ps hold at FF (pass); `ring_clk` passes all | `make check-clock` in the clean sign-off run, c8da7ee |
| Routing | no overflow, no violations | global route: 0 overflow, 768,213 um; detailed route: 19,606 router violations after its first pass (bounded; 70 min on 14 threads); sign-off `routing`: 0 opens, 1,850 shorts, 12,127 markers (5,637 of them M2 end-of-line keep-out) (fail) | clean sign-off run, c8da7ee |
| DRC and LVS | none | DRC on 135 of 675 windows: 281 markers in 16 rules (V4 spacing 81, M4 spacing 109, M4 bends 54), 104,915 more in 17 rules that stock blocks also break, not judged (fail); LVS: 1,225 shorts (fail) | clean sign-off run, c8da7ee |
| Scan | 16 chains on `clk`, one on `ring_clk`, flushed at `scan_out` | 17 chains (988 to 989 flops on `clk`, 204 on `ring_clk`) pass `make scan-shift` on the final netlist | clean sign-off run, c8da7ee |
| Control outputs after reset | none unknown | `make four-state` passes on the final netlist | clean sign-off run, c8da7ee |
| Step period, full size | at most 256 cycles | 250 cycles (sign-off `goals`) | clean sign-off run, c8da7ee |
| Testbench | every run passes | `bench` 16 of 16; `gatesim` 24 of 24 on the final netlist | clean sign-off run, c8da7ee |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30 and 18 of 20; survivors 22 and 103 proved to change no port, 104 argued (`runs/mutant_survivors.rst`) | `signoff run --only mutants`, 1f636fb |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.1% of branches; CI runs it | clean sign-off run, c8da7ee |
| Netlist checks of sign-off | every crossing listed with its scheme; netlist equal to the synthesized one and the RTL | `crossings`, `structure`, `equiv`, `rtl`, `grid`, `placement`, `macros`, `design`, `size` pass | clean sign-off run, c8da7ee |
| Constraints | port budgets: gate 400, coefficient 500, sources 550, results 450 ps; ring 10 ns | `sdc`, `constrained`, `exceptions` and `corners` pass on the extracted layout | clean sign-off run, c8da7ee |
| SLVT share | at most 35% of cells | 0.8% (683 of 85,794 logic cells) | `make check-layout`, clean sign-off run, c8da7ee |
| Utilization | 52% at floorplan | 52.00% at floorplan; final: cells 36.51% of the core less the macros, cells and macros 58.72% of the core | `make check-layout`, clean sign-off run, c8da7ee |
| Keep-out | 25 x 25 um, no cells, no M1 to M5 | 0 cells, 0 supply shapes, 0 pins; 6 M3 to M5 shapes of two signal nets reach up to 0.015 um into it along its north edge (fail) | `make check-layout`, clean sign-off run, c8da7ee |
| Size | about 52,000 instances planned (ceiling 104,000) | 65,493 cells at synthesis (`size` passes), 85,794 standard cells after global-route repair without taps and fillers | clean sign-off run, c8da7ee |
| Power-virus power | (input to IR) | 75.50 mW at SS on the virus run (sign-off `power`, passes), of which 56.19 mW in the SRAMs (Liberty plus the specification's 28 mW); 46.24 mW in `make ir`, which gives the SRAMs the specification's 28 mW alone | clean sign-off run, c8da7ee |
| Static IR drop | 3% at 1.25x power-virus power | sign-off `ir` at virus power, SS: VDD 2.17%, VSS 2.31% against 2.4% (3% over 1.25), pass; `make ir` at 1.25x: VDD 1.07%, VSS 1.58%, pass | clean sign-off run, c8da7ee |
| Keep-out where the tile runs hottest | confirmed by the power map | hottest 25 um window of cells directly south of it, 3.8 um from its edge; with the SRAMs, 46 um north (open) | `make ir`, clean sign-off run, c8da7ee |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 21 checks pass; `routing`, `drc`, `lvs`, `slack`, `clocks`, `electrical` fail, each with its row in `signoff/pending` | clean sign-off run, c8da7ee |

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
| `make route_report`, `eco`, `eco_report` | slack on the extracted routed layout, and the ECO stage (timing repair on the extracted wires and routing of what it changed); the ECO is not yet part of `make signoff`, and its one run so far was stopped in its detailed route, which started a whole first pass again |
| `make clock_report` | skew and insertion reports of the tree at SS, TT and FF |
| `make signoff` | every stage from the sources to GDS (about two hours on 8 to 14 threads, an hour of it detailed routing), then `signoff run signoff/ssn_tile.toml` (both modes, every corner) into `build/signoff`, then the project's checks below; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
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
