Whole sign-off from a clean checkout, second run
===============================================

This run rebuilt every result from an empty build folder with the flow's
defaults of commit a425501, SDFHx2 scan flops (``SCAN_MIN_DRIVE = 2``) and
less of M2 and M3 in global routing (``LAYER_ADJUSTMENTS``), which no
sign-off had run on before (``runs/routing_attempts.rst``). The first such
run, on the flow of c8da7ee, is ``runs/signoff_clean.rst``.

Run
---

A fresh clone of a425501 beside the lock folder, with an empty build
folder, then::

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10

with the defaults ``NUM_THREADS = 8`` and ``ROUTE_THREADS = 14``. It
started at 17:33. Short measurement runs shared the machine during
placement, the tree and global routing (``runs/routing_attempts.rst``), and
the ECO stage's repair ran beside the sign-off.

==================  ========  ==========================================================
Stage               Ended     Figures (flow SDC, SS and FF together)
==================  ========  ==========================================================
synthesis           17:35     65,493 cells
floorplan, grid     17:38
placement           17:50
clock tree, repair  18:00     ss WNS +0.9 ps, hold +5.6 ps; ff hold -3.9 ps; 6,334 hold buffers
global route        18:37     ss WNS -27.8 ps, TNS -912 ps, hold -6.2 ps; ff hold -22.8 ps;
                              0 overflow, 773,580 um; 82,121 cells, 7,028 hold buffers
detailed route      19:37     16,583 violations after the first pass (53 min, 11.4 CPU hours,
                              peak 36.3 GB)
fill, GDS           19:39     732,337 filler cells; GDS with 182 cells, 0 errors
sign-off            20:44     SIGNOFF OPEN (below)
project checks      21:13     scan-shift, four-state, ir, check-floorplan pass; check-layout
                              and check-clock fail (below)
==================  ========  ==========================================================

The router's first pass, against the first clean run::

    [INFO DRT-0199]   Number of violations = 16583.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    274      0    284      0     15      0     30      0
    EOL                  0    473      0     79      0     69      0     13      0      5      0      3
    Metal Spacing       95    353      0    885      0    354      0    317      0     45      0     38
    Recheck             20   2868      0   1875      0    716      0    161      0     15      0      2
    Short                0   1233     18    233     14    222     61    236      0     18      2      6
    eolKeepOut           0   4846      0    250      0    359      0     66      0     21      0      9

Sign-off
--------

The run's lines, cut to the first failing item of each check::

    PASS  lock, size, structure, design, bench (16 of 16), coverage, crossings, equiv, placement,
          gatesim (24 of 24), mutants, parasitics, corners, grid, rtl, power, macros, exceptions,
          constrained, sdc, ir, goals
    N/A   frozen, antenna, rebuilt, levels, faults, record
    OPEN  electrical   7 of 13 items passed: slew/func/SS 11 pins over; worst
                       u_sequencer.gen_descriptor[55].u_row_gate.u_icg/ENA 0.232 ns (at most 0.2)
    OPEN  slack        30 of 36 items passed: hold/func/SS -0.012965 ns,
                       gen_lane[4].u_lane.u_bank.u_macro/rd_out[18] to gen_lane[4].u_lane.coefficient[18]_reg/D;
                       52 of 33080 endpoints miss, by 0.3232 ns in all
    OPEN  lvs          6 of 7 items passed: 1175 shorts
    OPEN  clocks       11 of 16 items passed: port_skew/func/SS/clk 0.10303 ns (at most 0.05),
                       gen_lane[5].u_lane.bank_enable_reg/CLK at 0.537, mean 0.4339; 151 of 419 port
                       registers over; slew/func/TT 73.881 ps (at most 60), 102 of 16025 pins over
    OPEN  drc          3 of 18 items passed: 341 markers in 15 rules (V4.S.1-2-3 93, M4.AUX.3 79,
                       M4.S.1 58, M4.S.2 50, V3.S.2 12, V6.S.1-2-3 12, ...); the deck ran on 135 of
                       the die's 675 windows; 110009 markers in 17 rules that stock blocks break too
                       are not judged
    OPEN  routing      4 of 41 items passed: 1581 shorts; 0 of 81886 signal nets open;
                       rules/Lef58EolKeepOut/M2 4801, rules/Short/M2 1191, rules/Metal_Spacing/M3 721,
                       ... (9,879 markers in all)
    SIGNOFF OPEN ssn_tile (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks,
          electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` was written by this run.

==========  ==========  ==========  ===========  =====================
Mode        Corner      Setup WNS   Hold WNS     Hold misses (sum)
==========  ==========  ==========  ===========  =====================
func        SS          +19.1 ps    -13.0 ps     52 (-323.2 ps)
func        TT          +185.3 ps   -14.9 ps     25 (-72.0 ps)
func        FF          +265.0 ps   -24.3 ps     66 (-181.7 ps)
shift       SS          +686.3 ps   -13.0 ps     52 (-323.2 ps)
shift       TT          +781.0 ps   -14.9 ps     25 (-72.0 ps)
shift       FF          +831.0 ps   -24.3 ps     66 (-181.7 ps)
==========  ==========  ==========  ===========  =====================

TNS is 0 wherever setup is met. The worst setup path at SS runs from the
core reset register to a descriptor row's clock gate.

Project checks
--------------

``make checks`` followed the sign-off in the same run::

    SCAN SHIFT PASS              17 chains, 988 to 989 flops on clk, 204 on ring_clk, 295 s
    FOUR STATE PASS              coef_ready, src_ready, res_valid, res_last, ring_out_valid known after reset
    ir: PASS                     47.25 mW at 1.0 x, 59.07 mW at 1.25 x virus power
      VDD 1.25 x: worst 9.03 mV 1.43%;  VSS 1.25 x: worst 10.27 mV 1.63% (limit 3%)
    PASS slvt share              444 of 82121 logic cells, 0.5%, limit 35%
    PASS utilization             52.00% of the core at floorplan; final cells and macros 58.71%,
                                 cells 36.50% of the core less the macros
    PASS keep-out cells, supply wires, pins
    FAIL keep-out signal wires   27 M1 to M5 shapes of 81881 routed nets inside, first net4483 M5
                                 (115.680, 173.508)
    FAIL clk insertion at ss     flops 355.5 to 575.7 ps, limit 550 ps
    FAIL clk spread at ss        220.2 ps over 15815 flops, limit 100 ps
    PASS clk SRAM pins           -147.5 to -111.3 ps (SS), -107.2 to -84.6 (TT), -85.0 to -69.8 (FF)
    FAIL clk setup skew at ss    -76.5 ps, core_reset_n_reg/CLK to u_config.ded_seen_reg/CLK, limit -50 ps
    FAIL clk hold skew at ff     +74.1 ps, u_sequencer.descriptor_table[1312]_reg/CLK to
                                 u_sequencer.next_start[0]_reg/CLK, limit +50 ps
    PASS ring_clk                insertion, spread and skew
    floorplan check: 0 failed

The power map of the virus run puts the hottest 25 um window of standard
cells at (117.5, 132.5) um, 3.8 um south of the keep-out, and the hottest
window with the SRAMs at (147.5, 207.5) um, as in the first clean run. The
IR maps and the power map in ``doc/images`` are from this run.

Against the first clean run
---------------------------

==================================  ================  ================
Figure                              c8da7ee           a425501
==================================  ================  ================
cells after global route            85,794            82,121
router violations, first pass       19,606            16,583
first pass, CPU time                12.1 h            11.4 h
sign-off routing markers            12,127            9,879
sign-off shorts                     1,850             1,581
LVS shorts                          1,225             1,175
DRC markers, 135 windows            281 (16 rules)    341 (15 rules)
setup WNS, SS                       +15.2 ps          +19.1 ps
hold WNS, SS / TT / FF              -7.4 / -4.7 /     -13.0 / -14.9 /
                                    -6.3 ps           -24.3 ps
hold endpoints missed, SS/TT/FF     11 / 5 / 46       52 / 25 / 66
slew pins over, SS                  9                 11
clock-pin slew at TT                86.0 ps, 210      73.9 ps, 102
port register skew, SS              91.4 ps           103.0 ps
clk flop spread, SS (check-clock)   170.0 ps          220.2 ps
clk insertion, SS (check-clock)     369 to 539 ps     355.5 to 575.7 ps
keep-out signal shapes              6                 27
power, virus run                    75.50 mW          75.83 mW
IR drop, VDD / VSS                  2.17 / 2.31%      2.17 / 2.31%
==================================  ================  ================

The new defaults leave fewer router markers, shorts and clock-slew misses,
and more hold misses, a wider spread of the tree and more shapes in the
keep-out. The tree and the keep-out were built by the same scripts in both
runs, so their changes come from the different placement and routing, not
from a change of method. The worst hold endpoints at TT and FF are scan input
12 into ``u_source_in.ready_seen_reg/SI``, already -22.8 ps at FF after the
global-route repair: the repair reported no hold miss left, and the
legalization and incremental global route that follow it moved the input's
buffers. The ECO stage repairs these on the extracted wires (below).

ECO on this layout
------------------

``flow/eco.tcl`` on this run's routed database and its extraction
(``build/clean-eco``, commit fe44c68 of the flow)::

    eco_pre_repair: ss WNS 19.1 TNS 0.0 hold -13.0; ff WNS 218.2 TNS 0.0 hold -31.5
    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
    [INFO RSZ-0046] Found 647 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 654 hold buffers.
    [INFO RSZ-0033] No hold violations found.
    ECO: 658 cells added, 1 resized, 1308 nets to route
    ECO: 81231 nets keep their wires, 1308 nets with guides to route

Its routing session (``flow/eco_route.tcl``, 12 threads, 20:47 to 22:01)
routed the 1,308 changed nets in one pass over every tile::

    [INFO DRT-0199]   Number of violations = 14533.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    290      0    307      0     15      0     30      0
    EOL                  0    478      0     89      0     73      0     13      0      5      0      3
    Metal Spacing     1198   2283      0    835      0    343      0    312      0     47      0     37
    Min Area             0      0      0      0      0      2      0      0      0      0      0      0
    Recheck              0     21      0     18      0      6      0      2      0      0      0      0
    Short                0   1423     24    394     16    256      3    248      0     21      0      9
    eolKeepOut           0   4909      0    347      0    374      0     72      0     21      0      9
    [INFO DRT-0267] cpu time = 12:46:14, elapsed time = 01:07:33, memory = 34357.96 (MB), peak = 36966.39 (MB)

The ECO layout has 82,779 standard cells of 14,219 um2 without taps and
fillers. The pass rechecked the whole layout, so its count is not comparable with
the route's own: the route's 2,868 M2 recheck markers turned into real
ones (M1 and M2 spacing, M2 and M3 shorts). Fill and the GDS then started
from the ECO database (``make ROUTED=5_eco``), and sign-off ran on it with
``--only parasitics,slack,electrical,clocks`` (``build/signoff-eco``). Its
figures, the same in both modes except for setup in ``shift``, which kept
its margin of about 0.7 ns:

==========  ==========  ==========  ==============  ==============
Corner      Setup WNS   Hold WNS    Hold, before    Hold misses
==========  ==========  ==========  ==============  ==============
SS          +18.9 ps    +6.1 ps     -13.0 ps        52 to 0
TT          +184.7 ps   +4.9 ps     -14.9 ps        25 to 0
FF          +226.1 ps   +2.7 ps     -24.3 ps        66 to 0
==========  ==========  ==========  ==============  ==============

::

    FAIL  slack        36 of 37 items passed, 591 s
            fail pending/*: nothing fails under the pending row ssn_tile:slack: remove the row
    OPEN  electrical   7 of 13 items passed, 583 s
            fail slew/func/SS: 7 pins over; worst clkbuf_leaf_64_clk_regs/A 0.2153 ns (at most 0.2)
    OPEN  clocks       slew/func/TT 73.884 ps (at most 60), 97 of 16025 pins over;
                       port_skew/func/SS/clk 0.10308 ns (at most 0.05), 150 of 419 port registers over
    figures: period_ns=1 setup_slack_ns=0.018916 hold_slack_ns=0.002715
    SIGNOFF FAIL ssn_tile (not signed off): 1 passed; failed: slack; open: clocks, electrical; not run: ...

Every setup and hold item passes in both modes at every corner; the one
failing item says that the pending row for slack no longer matches this
layout. The slew misses left are on clock nets (leaf buffer inputs of the
register tree), which ``repair_design`` does not touch. The routing, DRC
and LVS checks were not run on the ECO layout. From commit 9601c7e the
ECO is a stage of ``make signoff`` (``ROUTED = 5_eco``); no whole run from
a clean checkout has run with it yet.
