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

The picture is the routed tile of the third whole sign-off run, of commit
d9e85ef (`runs/signoff_run_3.rst`, `make route_image`, scaled with
ImageMagick): six banks along the south edge, the lanes' logic in the
channels between their pin edges and in the north strip with the two
stores, and the keep-out at the north end of the middle channel, crossed
only on M6 and above. Its detailed route converged with no violation.

## Status

The design is **not signed off**. What stands:

- **RTL**: frozen at commit 5323fc4 with the outline 249.912 x 262.710 um
  (65,654 um2) at 52% starting utilization (`runs/rtl_freeze.rst`). A
  review finding then cut the sequencer's descriptor table from 64 rows to
  32, sized to the largest program (aa75147, design review row 26); the
  outline stays, so the 32-row netlist starts at 51.0% of the core.
- **Third whole run** (`make signoff` of a clean clone of d9e85ef,
  `runs/signoff_run_3.rst`): detailed routing converged in seven passes
  (13,842 violations after the first, 0 after the seventh, 43 minutes on 14
  threads, `runs/route_passes.rst`), and sign-off's `routing` (0 shorts, 0
  opens), `drc` and `lvs` pass. Verdict **SIGNOFF FAIL**: those three
  failed only because their rows were still listed as pending (now
  removed), `ir` fails (VSS 2.49% against 2.4% at vector store 1, with the
  virus power counted over its steps alone), `rebuilt` failed on the
  previous run's views (now renewed), and `slack` (hold -15.7 ps at SS),
  `clocks` (one port register 55.6 ps from the mean at SS) and
  `electrical` (one pin at 201.3 ps) are open. 21 checks pass.
- **ECO stage**: on the converged route it added 260 hold buffers and one
  slew buffer, but its routing stopped converging at 13 markers between
  kept clock nets and the rails or new nets, and each of its passes still
  covers every tile (15 minutes). The third run went on without it, which
  is why hold and slew miss (`runs/route_passes.rst`).
- **Clock tree**: designed from the floorplan (`flow/clock_gates.tcl`,
  `flow/cts.tcl`): every flop behind one gate or free-flop buffer at the
  centre of a compact group, gates cloned by location, taps on a 40 um grid
  balanced by buffers. The third run predates the taps. With them, on a
  second converged route judged by sign-off's `clocks`, `electrical` and
  `slack` alone, `clocks` and `electrical` pass (port skew 30.1 ps at SS
  against 103 ps for the stock tree), `make check-clock` passes every limit
  (SS spread 64.6 ps against 220 ps), and hold misses only at FF, by
  7.5 ps without the ECO (`runs/clock_tree_designed.rst`).
- **Make**: stages rebuild on the content of their scripts and settings,
  not on dates, and log their times (`runs/content_stamps.rst`);
  `make handoff` builds the hand-off views, and the committed LEF and
  Liberty come from the third run (`views/`).
- **Mutants**: 29 of 30 and 18 of 20 are caught. Survivors 22 and 103 are
  proved by `make formal-mutants`, which CI runs, to change no port;
  104 is argued (`runs/mutant_survivors.rst`).
- **Open**: IR drop at the stores, the ECO stage's routing and with it
  hold, a whole run of the layout with the balanced taps, and the renewed
  views of the next layout. Each miss is a row in `signoff/pending`. Release 1.0 is not yet
  declared: it waits for a whole run of the final design.

Figures below name the run and commit that gave them. The README was last
brought up to date from the third whole run, of d9e85ef
(`runs/signoff_run_3.rst`), and from the tree runs of 59cd993
(`runs/clock_tree_designed.rst`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup, both modes, every corner | 1.0 GHz, 30 ps uncertainty, 5% OCV; no negative slack | met at SS, TT and FF in `func` and `shift` (worst +26.4 ps at SS in `func`, +257.7 ps at TT, +302.0 ps at FF; TNS 0) | third whole run, d9e85ef |
| Hold, both modes, every corner | no negative slack, 8 ps uncertainty | -15.7 ps at SS (88 of 31,287 endpoints), -13.4 ps at TT (128), -13.9 ps at FF (235), both modes, worst `gate_vec[33]` to `u_lookup.sample_data[33]_reg/D` (fail, ECO stage left out); balanced taps: +6.5 ps at SS, +1.5 ps at TT, -7.5 ps at FF (25 endpoints, fail) | third whole run, d9e85ef; balanced taps, sign-off `--only`, 8e0ebb2 |
| Slew and load | Liberty and SDC limits, 200 ps | one pin at 201.3 ps at SS (`wire12017/A`) (fail); balanced taps: no pin over (pass) | third whole run, d9e85ef; balanced taps, 8e0ebb2 |
| Clock tree, sign-off | clock-pin slew 60 ps, port register skew 50 ps | balanced taps: clock-pin slew 41.8 ps at TT, port skew 30.1 ps (SS), 20.5 ps (TT), 19.6 ps (FF) (pass); the third run's tree without taps: 55.6 ps at SS on one of 419 registers (fail) | balanced taps, sign-off `--only`, 8e0ebb2 (`runs/clock_tree_designed.rst`); third whole run |
| Clock tree, project limits | insertion 550 ps, flop spread 100 ps at SS, SRAM pins -150 to 0 ps of the flops' mean, local skew 50 ps | balanced taps, `make check-clock` on sign-off's extraction: insertion 367.6 to 432.2 ps at SS, spread 64.6 ps, SRAM pins -93.1 to -48.8 ps, local skew -28.2 ps setup at SS and +30.7 ps hold at FF (pass); the third run's tree without taps: spread 101.2 ps, SRAM pins to -161.3 ps, setup skew -74.4 ps (fail) | balanced taps, 8e0ebb2; third whole run, d9e85ef |
| Routing | no overflow, no violations | global route: 0 overflow, 698,447 um; detailed route: 0 violations after 7 passes (43 min on 14 threads, 24.5 GB); sign-off `routing`: 0 opens, 0 shorts, 0 rule violations (pass) | third whole run, d9e85ef |
| DRC and LVS | none | DRC: no marker in the judged rules (110,166 in 17 rules that stock blocks also break, not judged); LVS: 0 shorts, 0 opens (pass) | third whole run, d9e85ef |
| Scan | 16 chains on `clk`, one on `ring_clk`, flushed at `scan_out` | 17 chains (904 flops on `clk`, 204 on `ring_clk`) pass `make scan-shift` on the final netlist; 40.8 mm of chain wire on `clk` | third whole run, d9e85ef |
| Control outputs after reset | none unknown | `make four-state` passes on the final netlist | third whole run, d9e85ef |
| Step period, full size | at most 256 cycles | 250 cycles (sign-off `goals`) | third whole run, d9e85ef |
| Outline | 65,650 to 65,660 um2, fixed at RTL freeze | 65,654.4 um2 (sign-off `goals`); 51.0% of the core at floorplan with the 32-row table | third whole run, d9e85ef |
| Testbench | every run passes | `bench` 16 of 16; `gatesim` 24 of 24 on the final netlist | third whole run, d9e85ef |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30 and 18 of 20; survivors 22 and 103 proved to change no port (`make formal-mutants`), 104 argued | third whole run, d9e85ef |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.1% of branches; CI runs it | third whole run, d9e85ef |
| Netlist checks of sign-off | every crossing listed with its scheme; netlist equal to the synthesized one and the RTL | `crossings`, `structure`, `equiv` (cloned clock gates included), `rtl`, `grid`, `placement`, `macros`, `design`, `size` pass | third whole run, d9e85ef |
| Constraints | port budgets: gate 400, coefficient 500, sources 550, results 450 ps; ring 10 ns | `sdc`, `constrained`, `exceptions` and `corners` pass | third whole run, d9e85ef |
| Size | about 52,000 instances planned (ceiling 104,000) | 61,904 cells at synthesis (`size` passes), 72,623 placed cells, 61,759 logic cells | third whole run, d9e85ef |
| Power-virus power | (input to IR) | 80.77 mW at SS over the virus steps (sign-off `power`), 56.47 mW of it in the SRAMs (Liberty plus the specification's 28 mW) | third whole run, d9e85ef |
| Static IR drop | 3% at 1.25x power-virus power | sign-off `ir` at virus power, SS: VDD 2.17%, VSS 2.49% against 2.4% (fail, at vector store 1) | third whole run, d9e85ef |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; `routing`, `drc`, `lvs` pass but for stale pending rows; `ir`, `rebuilt` fail; `slack`, `clocks`, `electrical` open | third whole run, d9e85ef |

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
| `make cts`, `grt`, `route`, `finish`, `gds` | clock tree, global and detailed routing (up to `ROUTE_END_ITER` passes, stopping when clean), fill, GDS streamed by KLayout |
| `make handoff`, `make views` | the hand-off set in `build/handoff` (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC per mode), and the committed LEF and Liberty renewed from it (`views/README.rst`) |
| `make stage-times` | start, end and seconds of every logged stage in `reports/stage_times.txt` |
| `make route_report`, `eco`, `eco_report` | slack on the extracted routed layout, and the ECO stage: timing repair on the extracted wires (`flow/eco.tcl`), then routing of the changed nets alone (`flow/eco_route.tcl`); fill and the hand-off views start from its database (`ROUTED = 5_eco`; `ROUTED=5_route` skips it) |
| `make formal-mutants` | k-induction proofs that mutants 22 and 103 change no port, each beside a wrong variant that must fail (`runs/mutant_survivors.rst`) |
| `make clock_report` | skew and insertion reports of the tree at SS, TT and FF |
| `make signoff` | every stage from the sources to GDS, the ECO stage included, the hand-off views, then `signoff run signoff/ssn_tile.toml` (both modes, every corner) into `build/signoff`, then the project's checks below and the stage times (about four hours on 8 to 14 threads); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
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
