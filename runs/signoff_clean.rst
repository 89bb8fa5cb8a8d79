Whole sign-off from a clean checkout
===================================

This run rebuilt every result from an empty build folder and ran the whole
sign-off on it, as ``make signoff`` is meant to. It is the first such run;
the one in ``runs/routed_first.rst`` reused stages built over several
sessions. The flow is that of commit c8da7ee, which adds one change to the
routed run's flow: the seven gate masters with the most router markers per
um2 are kept one site from their neighbours in every legalization
(``flow/padding.tcl``).

Run
---

A fresh clone of c8da7ee with an empty build folder, then::

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10

with the defaults ``NUM_THREADS = 8`` and ``ROUTE_THREADS = 14``. It
started at 11:41 and the sign-off part ended at 14:43. Other runs shared the
machine for part of the time (a placement test on 4 threads until the tree,
and the two global routes of ``runs/routing_attempts.rst``), so the stage
times below are a little long.

==================  ========  ==========================================================
Stage               Ended     Figures (flow SDC, SS and FF together)
==================  ========  ==========================================================
synthesis           11:42     65,493 cells
floorplan, grid     11:45
placement           11:51
clock tree, repair  12:02     ss WNS -0.3 ps, hold +7.8 ps; ff hold -0.5 ps; 9,245 hold buffers
global route        12:30     ss WNS -22.3 ps, TNS -1,230 ps, hold +6.8 ps; ff hold -5.8 ps;
                              0 overflow, 768,213 um; 85,794 cells, 10,221 hold buffers
detailed route      13:41     19,606 violations after the first pass (70 min, 12.1 CPU hours,
                              peak 35.9 GB)
fill, GDS           13:44     733,540 filler cells; GDS with 182 cells, 0 errors
sign-off            14:43     SIGNOFF OPEN (below)
==================  ========  ==========================================================

The clone did not sit beside the lock folder, so sign-off's ``lock`` check
found nothing to compare and gave N/A. ``signoff run --only lock`` in the
working checkout (commit d3bbfbd, whose ``signoff/`` files are those of
c8da7ee) passed 2 of 2 items.

The padding did not help the router
-----------------------------------

Against the routed run without padding (``runs/routed_first.rst``)::

    [INFO DRT-0199]   Number of violations = 19606.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    298      0    315      0     12      0     11      0
    EOL                  0    781      0    160      0     84      0      6      0      6      0      2
    Metal Spacing       73    395      0   1271      0    472      0    325      0     29      0      9
    Recheck             24   3324      0   2057      0    571      0    126      0     10      0      2
    Short                0   1386     57    455     22    294     41    230      2      3      2     12
    eolKeepOut           0   5709      0    492      0    424      0     87      0     21      0      6

===========================  ==============  ==============
Figure                       No padding      Padding
===========================  ==============  ==============
router violations, pass 1    19,422          19,606
M2 end-of-line keep-out      5,793           5,709
first pass, CPU time         12.2 h          12.1 h
setup WNS at global route    -9.8 ps         -22.3 ps
sign-off setup WNS, SS       +18.7 ps        +15.2 ps
===========================  ==============  ==============

Padding the marker-dense gates moved none of the router's figures and cost
setup slack, so it is taken out again. The markers on those gates come from
their neighbourhood, not from the abutment.

Sign-off
--------

The run's lines, cut to the first failing item of each check::

    PASS  size, design, structure, bench (16 of 16), coverage, crossings, equiv, gatesim (24 of 24),
          grid, mutants, placement, macros, rtl, parasitics, corners, power, ir, exceptions,
          constrained, sdc, goals
    N/A   lock (see above), frozen, antenna, rebuilt, levels, faults, record
    OPEN  lvs          6 of 7 items passed: 1225 shorts: clk to net12396, net11964 to ring_clk,
                       VDD to VSS to _000709_ to _002884_, ...
    OPEN  routing      1850 shorts; rules/Lef58EolKeepOut/M2 5637, rules/Short/M2 1338,
                       rules/Metal_Spacing/M3 1031, ... (12,127 markers in all)
    OPEN  slack        30 of 36 items passed:
            hold/func/SS -0.007358 ns, u_coef_load.beat_data[56]_reg/QN to
                 u_lookup.gen_converter[1].gen_entry[5].data[11]_reg/SI; 11 of 33080 endpoints miss, by 0.02563 ns in all
            hold/func/TT -0.004723 ns; 5 of 33080 endpoints miss, by 0.01065 ns in all
            hold/func/FF -0.006259 ns; 46 of 33080 endpoints miss, by 0.07381 ns in all
            (the same in shift)
    OPEN  electrical   11 of 13 items passed: slew/func/SS 9 pins over; worst
                       gen_lane[0].u_lane.u_input_gate.enable_reg/SI 0.2086 ns (at most 0.2)
    OPEN  clocks       11 of 16 items passed: port_skew/func/SS/clk 0.091442 ns (at most 0.05),
                       gen_lane[4].u_lane.bank_write_reg/CLK; slew/func/TT 85.957 ps (at most 60),
                       210 of 16025 pins over
    OPEN  drc          3 of 19 items passed: 281 markers in 16 rules (V4.S.1-2-3 81, M4.S.2 61,
                       M4.AUX.3 54, M4.S.1 48, M5.AUX.3 10, V3.S.2 9, ...); the deck ran on 135 of
                       the die's 675 windows; 104915 markers in 17 rules that stock blocks break too
                       are not judged
    SIGNOFF OPEN ssn_tile (not signed off): 21 passed; open: routing, drc, lvs, slack, clocks,
          electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every miss stands in ``signoff/pending``, so the verdict is OPEN.
``runs/signoff.csv`` was written by this run.

==========  ==========  ==========  ===========  =====================
Mode        Corner      Setup WNS   Hold WNS     Hold misses (sum)
==========  ==========  ==========  ===========  =====================
func        SS          +15.2 ps    -7.4 ps      11 (-25.6 ps)
func        TT          +165.8 ps   -4.7 ps      5 (-10.7 ps)
func        FF          +248.8 ps   -6.3 ps      46 (-73.8 ps)
shift       SS          +677.4 ps   -7.4 ps      11 (-25.6 ps)
shift       TT          +776.2 ps   -4.7 ps      5 (-10.7 ps)
shift       FF          +828.1 ps   -6.3 ps      46 (-73.8 ps)
==========  ==========  ==========  ===========  =====================

TNS is 0 wherever setup is met. The worst setup path at SS in ``func`` runs
from ``res_ready`` to the clock gate of the result buffer's head.

Power and IR drop
-----------------

Sign-off gives 75.50 mW on the power-virus run at SS, and a drop of 2.17%
on VDD and 2.31% on VSS against 2.4% (3% over 1.25), both at the vector
stores. Of the 75.50 mW, 56.19 mW is counted in the SRAMs: their Liberty
power (28.19 mW) plus the specification's 28 mW, which sign-off adds to
each instance on top of its Liberty figure. The specification gives the
SRAMs 28 mW in all, so sign-off counts them about twice and its drop errs
high. The standard cells draw 19.31 mW in sign-off's instance table.

``make ir`` gives each SRAM the specification's figure in place of its
Liberty power, so it reads lower, not because its cell power is low. On the
routed layout of ``runs/routed_first.rst`` its cells drew 18.25 mW with
placement estimates of the wires and 18.90 mW with that run's SS
extraction, against 19.32 mW in that run's sign-off instance table
(``make ir`` reads the extraction from commit 52de09f on). The statement in
``runs/routed_first.rst`` that the project's IR script under-reads was a
wrong diagnosis.

The project's checks
--------------------

After ``signoff run``, ``make signoff`` ran ``make -k checks`` on the
final netlist and layout; ``check-clock`` read this run's extraction of each
corner. Those checks are of the flow of c8da7ee, so ``make ir`` took its
instance power on placement estimates of the wires::

    SCAN SHIFT PASS      (17 chains: 16 on clk with 988 or 989 flops, 204 flops on ring_clk)
    FOUR STATE PASS
    power at 1.00 x virus: 46.244 mW
    VDD 1.25 x: worst   6.74 mV  1.07%, mean   2.18 mV   PASS (limit 3%)
    VSS 1.25 x: worst   9.94 mV  1.58%, mean   2.94 mV   PASS (limit 3%)
    VDD 1.00 x: worst   5.40 mV  0.86%;  VSS 1.00 x: worst   7.95 mV  1.26%  (reported only)
    PASS slvt share: 683 of 85794 logic cells, 0.8%, limit 35%
    INFO utilization: cells and macros 58.72% of the core, cells 36.51% of the core less the macros
    PASS utilization: 52.00% of the core at floorplan, target 52% +-1
    FAIL keep-out signal wires: 6 M1 to M5 shapes of 85554 routed nets inside, first _041499_ M4
         (112.245, 173.760); _041499_ M3 (112.428, 173.763); ... delaynet_62_clk M5 (117.456, 173.764)
    PASS keep-out cells, supply wires, pins
    PASS clk insertion at ss: flops 368.6 to 538.6 ps, mean 444.0, SRAM pins up to 364.8, limit 550 ps
    FAIL clk spread at ss: 170.0 ps over 15815 flops, limit 100 ps
    PASS clk SRAM pins at ss, tt, ff: -113.2 to -79.1, -86.2 to -52.6, -71.6 to -38.4 ps from the flops' mean
    FAIL clk setup skew at ss: -70.4 ps worst over 780 paths, u_sequencer.writeback_lane[0]_reg/CLK to
         u_vector_store.gen_store[1].data[30]_reg/CLK, limit -50 ps
    PASS clk hold skew at ff: +40.5 ps worst over 1000 paths, limit +50 ps
    PASS ring_clk insertion, spread and skew
    floorplan check: 0 failed

``make signoff`` therefore ended with a failure status, as it should while
project checks fail. The keep-out shapes are router violations left by the
bounded route: wires along the keep-out's north edge (173.770 um) that
reach into it by up to 0.015 um. The hold skew that failed in the last run
(+59.3 ps) now passes; spread and setup skew are as before.

The IR maps (``doc/images/ir_vdd_100.png``, ``ir_vdd_125.png``,
``ir_vss_100.png``, ``ir_vss_125.png``), the instance power map
(``doc/images/power_map_routed.png``) and the routed picture
(``doc/images/routed.png``, ``make route_image``) are from this run. The
hottest 25 um window of standard cells is again centred at (122.5, 132.5)
um, directly south of the keep-out (centre 124.9, 161.3), and with the
SRAMs the hottest window is at (147.5, 207.5) um between the stores.

What this run did not do
------------------------

- Detailed routing was bounded at its first pass, so the layout has 1,850
  shorts and 12,127 router-rule markers, and LVS and DRC fail on them.
- The ECO stage has not run, so hold, slew and clock slew are as global-route
  repair left them.
- ``lock`` was not compared inside the run (above).
- DRC judged 135 of 675 windows.
- The mutant run used the bench of c8da7ee; the better tests of
  ``runs/mutant_survivors.rst`` came later.
