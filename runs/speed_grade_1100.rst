Speed grade 1100
================

``ssn_tile_1100`` is release 1.1's function at 1.1 GHz, built from the
patched sources that ``make sat-source`` writes, with the 1.0 GHz tile's
outline, ports, pins, keep-out and bumps, so that the chip can place it in
the tile's stead. It is timed and simulated at 908 ps, within the
specification's 909 ps. Its constraints are ``constraints/1100``, its
configuration ``signoff/ssn_tile_1100.toml`` with the locked limits, and its
make ``grade/grade.mk``, which runs the tile's flow with ``BUILD`` at
``build/ssn_tile_1100`` and the grade's own settings (``GRADE_SETTINGS``).
The tile's and the ECO's databases do not depend on any of them.

Every run below was made on 2026-12-23 with 8 threads, and 14 for the
detailed routes, in build folders of this session that shared the tile's
release 1.1 build as the frozen reference (run B of release 1.1,
``ee32a5ca...``). Slack is at SS on the flow's constraints, which leave
``scan_en`` free, unless the line says sign-off.

Trial
-----

The trial synthesized the patched RTL with ABC's delay target at 908 ps
and placed it with every setting of the tile, from the working tree that
became commit ff2d97e. Synthesis gave 62,177 cells (the tile 61,912), 98.9% LVT
and no SLVT, since ABC maps to LVT and RVT only. At detailed placement, with
ideal clocks and placement parasitics, ``grade/timing_report.tcl`` read::

    setup: WNS -121.4 ps, TNS -7288.4 ps, 156 failing endpoints
    register to register     -121.4 ps  u_sequencer.group_remaining[2]_reg/QN -> sequencer_debug_data[6]_reg/D  (50 points)
    input to register         -59.8 ps  scan_en -> ring_request_data[2]_reg/SE  (32 points)
    register to output         68.4 ps  core_reset_n_reg/QN -> coef_ready  (14 points)
    from an SRAM              -35.2 ps  u_vector_store.gen_store[0].u_store.u_macro/rdata_out[29] -> operand_saturated_reg/D  (36 points)
    to an SRAM                341.3 ps  u_vector_store.gen_store[1].address[0]_reg/QN -> u_vector_store.gen_store[1].u_store.u_macro/ren_in  (16 points)

The 156 failing endpoints lie in the lanes (120, the accumulate and the
multiplier's partial sums into ``result`` and ``product``), in the
sequencer (12, the group counter into the operand entries and the debug
read) and at the top (24). Their worst paths hold 1,093 distinct cells, 1,077
of them LVT and 15 RVT, most of them scan flops (173), buffers (119) and
AO21, OA21, OA211 and XNOR2 gates (94 to 116 each). The sequencer's path
crosses 24 cells, three of them placement buffers on a 104 ps ``OA21`` with a
long net. No SLVT cell was yet on any path, so the first means of closure
was the repair's own threshold swap, which the tile's flow already allows.

A first attempt placed the grade with the tile's SDC, because the tile's
make exports ``FLOW_SDC`` and the grade's make inherited it through its
environment: its placement report showed the tile's 1,000 ps. Every
exported variable is now given again on the grade's command line.

Closure
-------

Each step ran the grade from the stage that it changed. The stage lines
are the flow's own (``figures.txt``, SS and FF loaded), the endpoint counts
and leakage ``grade/timing_report.tcl`` at SS.

.. list-table::
   :header-rows: 1

   * - Step
     - Stage
     - WNS
     - TNS
     - Failing endpoints
     - SLVT
     - Hold buffers
     - Leakage at SS
   * - trial
     - placement
     - -121.4 ps
     - -7,288 ps
     - 156
     - 0.0%
     - 0
     - 1.934 mW
   * - 1, the tile's settings
     - global route
     - -15.3 ps (report -6.2 ps on registers, -26.5 ps on ``scan_en``)
     - -740.8 ps
     - 236, 148 of them in the ring node
     - 1.3%
     - 1,246
     - 2.097 mW
   * - 2, ``scan_en`` into the ring domain at 1 ns
     - global route
     - -9.6 ps
     - -134.6 ps
     - 65
     - 1.3%
     - 1,568
     - 2.092 mW
   * - 2
     - routed, sign-off's extraction (ECO stage)
     - +15.9 ps
     - 0
     - 0
     - 1.3%
     - 1,650 after the ECO
     -
   * - tile, release 1.0.1
     - global route
     - -6.2 ps
     - -53.3 ps
     - 28
     - 0.6%
     - 1,279
     - 2.050 mW

Step 1 ran the tile's clock tree, repair and global route unchanged. The
repair after the tree reached -8.4 ps at SS with 1.1% SLVT, and the repair at
global route -15.3 ps. Of the 236 failing endpoints, 148 were clock gates
and flops of the ring node reached from ``scan_en``::

    272.4  717.6 ^ input external delay
     73.1  790.8 ^ scan_en (in)
     44.8  835.6 ^ scan_en_ring_1_0/Y (BUFx24_ASAP7_75t_SL)
     36.6  872.2 ^ scan_en_ring_0_27/Y (BUFx12f_ASAP7_75t_SL)
    908.0  908.0   max_delay
    -15.3   slack (VIOLATED)

The flow leaves ``scan_en`` free so that repair sees the shift paths. Into
the ``clk`` domain it gets ten periods, and into the ring domain it falls
under the crossing bound of one functional period, which the grade scales to
908 ps. The input delay counts from the mean clock arrival (445 ps here)
while the bound ignores the capture clock's latency, so the path is
pessimistic by that arrival, and the tile passed it only with its 92 ps
longer period. ``scan_en`` switches only while both clocks run at the 10 ns
shift period, so the bound has nothing to do with the functional period. Step
2 gives ``scan_en`` into the ring domain the tile's 1 ns in the flow's SDC;
the sign-off modes hold ``scan_en`` by case analysis and never time it.

With that, 65 endpoints failed at global route by up to 9.6 ps, on the lanes'
accumulate into ``result`` and the multiplier's partial sums into
``product``, the paths that are also the tile's worst. On the tile the same
paths went from -6.2 ps at global route to +27.4 ps on sign-off's extraction
of the routed layout, so step 2 was routed. Its route ended with no marker
after 1,574 s, and the ECO stage read +15.9 ps at SS on sign-off's
extraction with nothing to repair for setup. SLVT stayed at 1.3% of the
logic cells and leakage at SS rose by 2% over the tile's.

Sign-off of step 2
------------------

Step 2 went on through fill and GDS, and ``make grade-stage STAGE=signoff``
signed it off (19:24 to 20:05 in the build folder of that step). Sign-off
failed ``clocks`` and the two items that need run A (``rebuilt``, without
committed views, and ``record``, without a row) and passed 28 checks, among
them ``slack``, ``electrical``, ``power``, ``ir``, ``frozen``, ``drc``,
``lvs``, ``equiv``, ``rtl``, ``gatesim`` (24 of 24) and ``goals``.

=================================  ==========================================================
Figure (sign-off, step 2)          Value
=================================  ==========================================================
setup ``func``                     +15.9 ps at SS, +185.2 ps at TT, +228.2 ps at FF
setup ``shift``                    +609.2, +692.2, +741.4 ps
hold, both modes                   +10.6 ps at SS, +7.1 ps at TT, +0.4 ps at FF
worst slew                         194 ps at SS (``store_read_data[22]_reg/SI``)
power at SS, virus steps           90.16 mW (leakage 2.23 mW, clock 8.85 mW, macros 61.90 mW)
IR at virus power                  VDD 1.90% at vector store 0, VSS 2.30% (14.5 mV) at ``clkload46``, (102.87, 218.16) um
``make ir``, 1.0 and 1.25 times    VDD 1.58% and 1.98%, VSS 1.80% and 2.25% at ``clkload46``; 58.27 mW at 1.0 times with the SRAM figures
keep-out to hottest 50 um window   24.0 um (limit 25 um)
``clk`` port net                   16.6 fF extracted at SS (the tile's 14.2 fF)
port skew, ``clk``                 72.5 ps at SS (limit 45.4), 54.1 ps at TT, 43.1 ps at FF
``make check-clock``               spread 109.4 ps at SS (limit 100), every other item passed
=================================  ==========================================================

Three results needed a change before the next layout.

The port skew failed on one register, ``gen_lane[0].u_lane.local_address[9]_reg``,
which ends chain 1 and drives ``scan_out[1]``. The chains visit the tap
subtrees from the latest clock to the earliest, so every chain ends on an
early flop, and this one hangs on ``clkbuf_tap_38`` through lane 0's command
gate, which the tree builder gave no buffer level below the tap. Its 12 flops
are the only ones under 390 ps at SS (376 ps against a mean of 456 ps), and
they also make the spread that ``make check-clock`` failed. The tap
balancing had put every tap's flops within 401.4 to 421.6 ps on placement
estimates, and the taps with two buffer levels below them slowed by more on
the routed wires. With ``SCAN_END_WINDOW`` at 15 ps, ``flow/scan_order.tcl``
swaps a chain end that lies further than that from its chain's mean arrival
for the nearest flop within half of it.

Hold at FF kept only +0.4 ps, between two lane 3 flops
(``product[14]`` to ``accumulator_carry[15]``) on taps 14 and 4, where the
ECO's own figure was +4.0 ps. The gap of 3.6 ps is three times the largest
that the tile showed, so the grade's ECO target is 2 ps plus 1.5 times
that gap, rounded up: 8 ps (``ECO_HOLD_MARGIN``).

The VSS drop of 2.30% sat at the tree's tap buffers beside vector store 0,
the tile's hot spot, with 0.10 point of margin at 90.16 mW.

IR at the tap buffers beside vector store 0
--------------------------------------------

Every hot spot of the tile lies within 1 um of a row end beside a macro
halo, where the M1 and M2 rails stop and the row's first stack from M2 to M5
stands 3.3 to 4.6 um in, and the worst VSS point of the tile and of step 2
sits on the tree's tap buffers there (``runs/ir_hotspots.rst``). With
``RAIL_END_STRAPS``, ``flow/pdn.tcl`` adds an M5 strap of each net on the
first clear track outside every halo edge that rows run up to, unless the
net's own regular strap is already as close, and pdngen drops the stacks
from it to the rails. The grade gets 18 such straps on 10 halo edges. The
default adds none, and the tile's ``3_pdn.odb`` was compared byte for byte
with and without the change.

The fix was judged on the placed grade with its clock tree (``4_cts.odb``
of step 1, built again with and without the straps), before any routing.
The activity is sign-off's gate-level virus run on that netlist at 908 ps
(``signoff run --only power`` with ``final.odb`` pointing at the placed
database; the power check itself stops on the unrouted layout), and the
straps change neither the netlist nor the placement, so one activity served
both. ``make ir`` ran with placement parasitics, 57.71 mW at 1.0 times
(26.91 mW of standard cells and 30.80 mW for the SRAMs at 4.4 and 2.2 mW).

=================================  ===============================================  ===============================================
Figure (placed, ``make ir``)       Without the straps                               With the straps
=================================  ===============================================  ===============================================
VDD worst, 1.0 / 1.25 times        7.60 / 9.50 mV (1.51% at 1.25), tap 3's buffer   5.89 / 7.36 mV (1.17%), a lane 0 flop
VSS worst, 1.0 / 1.25 times        11.07 / 13.84 mV (2.20% at 1.25), ``clkload46``  6.53 / 8.16 mV (1.30%), tap 36's buffer
                                   beside store 0
VSS at that point, 1.0 / 1.25      11.07 / 13.84 mV                                 6.49 / 8.11 mV
VSS within 3 um of tap 7's place   9.12 / 11.40 mV                                  5.28 / 6.60 mV
keep-out to hottest 50 um window   24.0 um                                          24.0 um
setup and hold after the tree      SS -11.5 ps, hold -15.6 ps (SS), -24.2 ps (FF)   the same
=================================  ===============================================  ===============================================

The same placed databases were also run through ``scripts/ir_drop.tcl``
alone at 1.0 times with each SRAM at its Liberty power plus the
specification's figure, as sign-off counts it (88.36 mW). There VSS fell
from 15.53 mV (2.46%) at ``clkload46`` to 14.59 mV (2.32%), on store 0
itself, so the next limit is the stores' own grid. That run used a scratch
copy of the limits file and is not kept. The routed result is under
Step 4.


Clock root
----------

The tree builder gives the port net ``clk`` and the root net
``clknet_0_clk`` a double-spacing rule (``CTS_NDR_0``), and the detailed
route keeps it, but the tile's ECO stage takes every such rule off so that
its router does not stop on kept wires beside the rails. Release 1.1's ECO
then routed its wires next to ``clk``. The grade's ECO keeps a rule on the
two nets (``ECO_KEEP_RULE_NETS``), so that it stays in the final database
for any later ECO.

In step 2 the whole rule was kept. The ECO route then stopped after its
16 passes with two markers, both M2 spacing between ``clknet_0_clk`` and a
VSS rail at the root's pin access, on wires that the first route had
accepted. From step 4 on, the two nets carry a rule of their own
(``clock_root``) with the double spacing on M4 to M7, where the trunk runs,
and the plain width and spacing on M1 to M3.

The extracted load of ``clk`` at SS (sign-off's ``SS.spef``) was 16.6 fF in
step 2, against 14.2 fF in the tile and 22.0 fF in release 1.1. The
difference from the tile comes from the grade's own root position and
route, not from later wires.

Step 4
------

Step 4 is commit 452dedd, built in a clean clone from the placed database of
step 3 (which already held the rail-end straps) with ``GRADE_SETTINGS`` at
``ECO_KEEP_RULE_NETS="clk clknet_0_clk" RAIL_END_STRAPS=1
SCAN_END_WINDOW=15 ECO_HOLD_MARGIN=8``. The chain order swapped an end on
every chain, for example chain 1's ``gen_lane[0].u_lane.local_address[9]_reg``
at 434.2 ps for ``gen_lane[0].u_lane.local_write_data[37]_reg`` at 493.0 ps
against a mean of 494.5 ps (placement estimates), 19.7 um away; the longest
swap took a flop 119 um away.

=======================  ==========  ==========  =========  ====  ============
Stage (flow, SS)         WNS         TNS         Hold FF    SLVT  Hold buffers
=======================  ==========  ==========  =========  ====  ============
after the tree           -11.5 ps    -46.9 ps    -24.2 ps   1.0%  1,351
global route             -7.8 ps     -277.4 ps   -3.2 ps    1.2%  1,598
routed (ECO, sign-off    +11.3 ps    0           -14.1 ps   1.2%  1,598
extraction)
ECO repaired             +11.3 ps    0           +8.0 ps    1.2%  1,993
=======================  ==========  ==========  =========  ====  ============

The rail-end straps cost about 12 ps at global route against step 2 (step 3
read -20.8 ps before the chain-end change), and the route ended with no
marker after 1,503 s. The ECO's hold target of 8 ps added 407 cells, and
its route took up 6,868 nets, 6,067 of them kept nets beside the new
cells. The ECO route ended with no marker after 1,057 s, so the plain rule
on M1 to M3 cleared the two markers of step 2.

``make grade-stage STAGE=signoff`` on that layout (21:39 to 22:05) passed
29 checks and failed only ``rebuilt`` and ``record``, which need run A and
are rows of ``signoff/pending``:

=================================  ==========================================================
Figure (sign-off, step 4)          Value
=================================  ==========================================================
setup ``func``                     +12.3 ps at SS (``gen_lane[2].u_lane.accumulator_sum[3]`` to ``result[60]``), +181.5 ps at TT, +227.9 ps at FF
setup ``shift``                    +617.3, +697.6, +745.0 ps
hold, both modes                   +13.6 ps at SS, +9.5 ps at TT, +2.3 ps at FF (a scan hop in the lookup table)
worst slew                         192 ps at SS, 170.1 ps at TT, 173.9 ps at FF
clocks                             port skew 25.6 ps at SS (limit 45.4), clock-pin slew 44.7 ps at TT
power at SS, virus steps           90.17 mW (leakage 2.23 mW, clock 8.86 mW, macros 61.90 mW)
IR at virus power                  VDD 1.89% and VSS 2.17% (13.7 mV), both at vector store 0
``clk`` port net                   16.2 fF extracted at SS, rule ``clock_root`` in the final database
frozen                             ports, pins, pin order, outline: 0 changes each
SLVT, cells                        1.2% of the logic cells; 12,267 um2 of cells
=================================  ==========================================================

Against step 2 the VSS drop moved from the tap buffers beside store 0
(2.30%) to store 0 itself (2.17%), as the placed run had shown, and hold at
FF went from +0.4 to +2.3 ps. The step's final database is
``a720d090...`` (sha256).

The project's checks on step 4 passed ``scan-shift`` (17 chains),
``four-state``, ``check-layout`` (1.2% SLVT, nothing in the keep-out),
``check-floorplan`` (the drop-in, the keep-out and the bump map equal to
the tile's) and ``ir``, and failed ``check-clock`` on the spread of ``clk``
at SS, 113.3 ps against 100 ps; its local skews passed (-43.8 ps setup at
SS, +33.5 ps hold at FF). ``make ir`` read:

==========  ===============================  ===============================
Level       VDD                              VSS
==========  ===============================  ===============================
1.0 times   6.01 mV (0.95%)                  6.62 mV (1.05%)
1.25 times  7.51 mV (1.19%), tap 15's        8.27 mV (1.31%), tap 36's
            buffer                           buffer
==========  ===============================  ===============================

Against step 2 (1.98% and 2.25% at 1.25 times) the worst drops fell by a
third, and the keep-out's centre stays 24.0 um from the hottest 50 um
window. The map is ``doc/images/grade_ir_vss_125.png``, and step 2's is
``doc/images/grade_ir_vss_125_step2.png`` (both ``make
doc/images/grade_ir_vss_125.png`` on their build).

.. image:: ../doc/images/grade_route.png

The picture (``make doc/images/grade_route.png``) shows the tile of release
1.1's run B beside step 4's routed grade.

Step 5: the clock spread and hold after the last route
-------------------------------------------------------

Step 5 keeps step 4's layout up to the detailed route and changes only the
ECO. Its runs were made in a build folder of this session (run (ak) of the
runs table): a clean clone of 58ba1a9 built the grade from synthesis to the
detailed route (no marker, 1,268 s of routing), the same stages as step 4,
and the ECO and sign-off then ran from commits 80b19bb, 7f05c7f and a5cb7cd.

**The clock spread.** On sign-off's extraction of the routed database (the
ECO's own extraction), the 14,491 flops of ``clk`` arrived at 374.8 to
484.6 ps at SS, mean 456.1 ps, a spread of 109.8 ps. The 12 flops behind
lane 0's command gate (``gen_lane[0].u_lane.u_command_gate.u_icg``) were
the earliest group by 29 ps. ``flow/eco_clock.tcl`` now runs in the ECO,
after its incremental global route has started and before its repair, when
``ECO_CLOCK_WINDOW`` is set (the grade: 40 ps; the tile: empty). It groups
the flops of ``clk`` by the leaf cell that clocks them (a clock gate or a
free-flop buffer of the tree's first stage) and puts delay cells
(``CLOCK_FREE_CELL``, about ``CLOCK_TAP_STEP`` = 15 ps each) in front of
each group whose earliest flop lies more than the window before the mean,
never so many that the group's latest flop passes the latest flop of
``clk``. On this layout it put 8 cells in front of 6 leaf cells: 3 in front
of lane 0's command gate (374.8 ps), 1 each in front of its clone
``u_icg_4`` (408.8 ps) and of the free-flop buffers ``clkbuf_free_clk_2``,
``_10``, ``_11`` and ``_53`` (404.3 to 415.7 ps), with the earliest group
estimated at 416.7 ps (``reports/eco_clock.rpt``). The ECO then added 394
hold buffers and 12 slew buffers (414 cells with the delay cells), and its
route took up 6,938 nets and ended with no marker after 1,132 s.

Sign-off of that layout passed 28 checks and failed ``slack`` on hold at FF
alone; ``make check-clock`` passed with a spread of 74.2 ps (416.8 to
491.0 ps) at SS:

=================================  ==========================================================
Figure (sign-off, step 5, one ECO  Value
round)
=================================  ==========================================================
setup ``func``                     +12.3 ps at SS, +180.0 ps at TT, +227.6 ps at FF
hold, both modes                   +13.5 ps at SS, +8.2 ps at TT, **-1.4 ps at FF**
``clk`` at SS (``check-clock``)    416.8 to 491.0 ps, spread 74.2 ps (limit 100); local skew -39.0 ps setup at SS, +33.5 ps hold at FF
=================================  ==========================================================

**Hold after the last route.** The miss at FF was one scan hop in the
lookup table, ``u_lookup.gen_converter[5].gen_entry[1].data[16]_reg/QN`` to
``gen_converter[3].gen_entry[1].data[16]_reg/SI``: a direct wire of 0.4 ps
whose capture clock arrives 51.5 ps after its launch clock at FF, on two
leaf nets of tap 11. The ECO had read at least +8.0 ps at FF before its
route, on the extraction of the kept wires and the resizer's estimates for
the changed nets; its route rerouted 6,127 kept nets beside the new cells,
clock leaves among them, and sign-off read 9.4 ps less. Step 2 (+0.4 ps)
and step 4 (+2.3 ps) had missed or nearly missed on scan hops of the same
table. A larger ECO target would only move the gap, so the grade now runs
the ECO a second time (``ROUTED=5_eco_hold``, ``ECO_ROUND=hold`` in
``flow/eco.tcl`` and ``flow/eco_route.tcl``): sign-off's extraction of the
first round's routed database, the same repair with the tile's target of
4 ps (``ECO_HOLD_ROUND_MARGIN``) and without the clock groups, and a route
of what it changed. On the same layout the second round read -1.4 ps at FF
before repair, as sign-off had, added 5 hold buffers, routed 56 nets with
no marker (1,101 s, most of it the router's passes over every tile), and
read +4.4 ps at FF after.

Sign-off of the second round's layout (the same build folder) passed 29
checks, failed none, and left open only ``rebuilt`` and ``record``, which
need run A; every project check passed:

=================================  ==========================================================
Figure (sign-off, step 5)          Value
=================================  ==========================================================
setup ``func``                     +12.3 ps at SS, +180.9 ps at TT, +227.9 ps at FF
setup ``shift``                    +617.3, +697.6, +745.0 ps
hold, both modes                   +13.5 ps at SS, +9.4 ps at TT, +4.9 ps at FF
clocks                             port skew 25.7 ps at SS, clock-pin slew 44.7 ps
``make check-clock``               ``clk`` 416.8 to 490.1 ps at SS, spread 73.3 ps (limit 100); SRAM pins -136.2 to -63.1 ps from the mean; local skew -39.0 ps (setup, SS) and +33.5 ps (hold, FF)
power at SS, virus steps           90.19 mW (leakage 2.23 mW)
IR at virus power                  VDD and VSS as step 4: VSS 2.17% (13.7 mV) at vector store 0
``make ir``, 1.0 times             VDD 0.95% (6.01 mV) at tap 15's buffer, 58.29 mW
cells                              72,474 placed, 12,268 um2 of cells, 1.2% SLVT, 1,997 hold buffers
=================================  ==========================================================

In that folder the hand-off was stopped by hand (its make restarted the
first ECO round after the checkout had moved to a5cb7cd), and the GDS was
written again from the second round's database 2 minutes after sign-off
had started. ``drc`` cut its windows from the new GDS; whether ``lvs`` read
the old or the new one was not established. Run A of release 1.2 repeats
every figure of this section from a clean checkout.

Run A of release 1.2
--------------------

Run A is ``make signoff ROUTE_THREADS=14 NUM_THREADS=8
SIGNOFF_FLAGS=--record`` of a clean checkout of a5cb7cd with an empty build
folder and an empty HOME, started at 00:50 on 2026-12-24 (run (al)). Its
detailed routes took turns on the lock, and the waits show in the logs
(1,044, 1,718, 195, 819 and 943 s). Until 01:07 a hold on run A's lock
kept its routes from starting beside a route of step 5's folder; its first
route asked for the lock after that.

- The tile's ``final.odb`` is ``ee32a5ca...`` and the ECO's ``d4f2a8a8...``,
  equal to release 1.1's run B byte for byte. ``ssn_tile`` gave SIGNOFF
  PASS (29 checks; its checks ended at 03:03:38, 2 h 13 min after the
  start), and ``ssn_tile-sat`` SIGNOFF PASS (30 checks; its sign-off ended
  at 04:18:16, 3 h 28 min after the start). The ECO's repair route took two
  attempts (the first ended with status 3, its designed retry).
- The grade's layout ended at 03:20:49 (``final.gds``, 2 h 31 min after the
  start), and its ``final.odb`` is ``0388a3af...``, equal to step 5's byte
  for byte; its ``5_route.odb`` equals the one of step 5's folder, and its
  ECO's clock report is the same file.
- So that the grade's views and row could land in this session, its
  hand-off and sign-off were started by hand in run A's checkout and build
  folder at 03:47 (``make grade-stage STAGE=design-signoff
  SIGNOFF_FLAGS=--record``), while run A's make was still routing the ECO.
  That sign-off (03:55 to 04:14) passed 29 checks, failed ``record`` only on
  its own pending row (16 figures written) and left ``rebuilt`` open for
  want of committed views; the project's checks passed (04:14 to 04:22). Its views and row
  are committed, the two pending rows are removed, and ``signoff run
  signoff/ssn_tile_1100.toml --only lock,rebuilt`` on that commit passed
  ``rebuilt`` 4 of 4. Run A's make was stopped at 04:24, during the
  ECO's project checks and before its own repeat of the grade's sign-off,
  so that the session could land: the ECO's project checks did not all
  run in run A, and the wall time of the whole ``make signoff`` is not
  known. The tile's project checks passed.

=================================  ==========================================================
Figure (sign-off, run A)           Value
=================================  ==========================================================
setup ``func``                     +12.3 ps at SS, +180.9 ps at TT, +227.9 ps at FF
setup ``shift``                    +617.3, +697.6, +745.0 ps
hold, both modes                   +13.5 ps at SS, +9.4 ps at TT, +4.9 ps at FF
clocks                             port skew 25.7 ps at SS, clock-pin slew 44.7 ps
power at SS, virus steps           90.19 mW (leakage 2.23 mW)
IR at virus power                  VSS 2.17% (13.7 mV) at vector store 0
``make ir``, 1.25 times            VDD 1.19% at tap 15's buffer, VSS 1.31% at tap 36's buffer; keep-out 24.0 um from the hottest window
cells                              72,474 placed, 62,024 logic cells, 12,268 um2 of cells
frozen                             ports, pins, pin order, outline: passed (4 of 4)
=================================  ==========================================================

Run B of release 1.2
--------------------

Run B is ``make signoff ROUTE_THREADS=14 NUM_THREADS=8`` of a clean
checkout of 31c2852 with an empty build folder and an empty HOME, started at
06:11:41 on 2026-12-24 (run (am)). It had not ended when the session landed (about 12:05), so
release 1.2 is not declared; what it had done by 11:45 is below.

- The tile's ``final.odb`` is ``ee32a5ca...``, equal to release 1.1's run B
  and run A of release 1.2 byte for byte. ``ssn_tile`` gave **SIGNOFF PASS**
  with 30 checks, ``rebuilt`` and ``record`` among them (sign-off 09:27:40
  to 10:12:22, 4 h 1 min after the start), and every project check passed
  (``make checks`` 10:12:22 to 10:24:44: ``scan-shift`` 17 chains,
  ``four-state``, ``ir`` at 1.25 times, ``check-layout`` with 0.6% SLVT,
  ``check-clock``, ``check-floorplan``).
- The grade's layout ended at 11:20:52 (5 h 9 min after the start), and its
  ``final.odb`` is ``0388a3af...``, equal to run A's and to step 5's byte
  for byte. As in run A, its hand-off and sign-off (``make grade-stage
  STAGE=design-signoff ROUTE_THREADS=14 NUM_THREADS=8``) were started in run
  B's checkout and build folder by a script that waited for the layout's
  status, at 11:21:12, beside run B's own make; the hand-off ended at
  11:32:36, and the grade's sign-off had not ended when the session landed.
  No sign-off figure of the grade is from run B.
- The ECO (``ssn_tile-sat``) started from the tile's final database at
  09:13 and had run its cells (to 09:21), its route (to 10:45), its
  extraction and repair (to 11:02); its repair route started on the lock at
  11:19. Its final database, sign-off and checks are not from run B.
- On this machine every stage took 1.3 to 2 times as long as in run A: the
  grade's synthesis 99 s (run A 64 s), tree 322 s (203 s), repair after the
  tree 378 s (238 s) and global route 1,372 s (854 s); the tile's detailed
  route 3,434 s with no wait on the lock (1,745 s in an earlier start of run B,
  which a restart of the machine ended).
  The routes took the lock in this order: the tile's route (06:47 to
  07:45), the grade's route (07:45 to 08:37), the tile's ECO route (08:37
  to 09:11), the grade's ECO route (09:11 to 10:00), the ECO's
  (``ssn_tile-sat``) route (10:00 to 10:45), the grade's second ECO round's route (10:45 to 11:19)
  and the ECO's repair route (from 11:19). The waits on the lock were 0,
  2,964, 2,611, 536, 2,343 and 1,979 s; the grade's hold route, which routed
  only the second round's nets, held it 34 minutes, most of it the
  router's passes over every tile.
- ``.ci/run`` in a clean clone of aa81eb2 with an empty HOME, run at the
  lowest priority beside run B, passed in 37 min 4 s (08:14 to 08:51).

Make and CI
-----------

``make signoff`` builds and signs off the three designs. The grade's
layout starts at once beside the tile's, the ECO's layout starts from the
tile's final database while the tile is handed off and signed off, and the
grade is signed off last, with its hand-off, checks and stage times. The
detailed routes of the three designs take turns on ``build/route.lock``
(``ROUTE_LOCK``), since each peaks near 25 GB on 14 threads, and a route's
log shows flock's wait. The ECO of release 1.1 starts from ``TILE_BUILD``
whatever design a make builds.

Neither whole run has ended, so the wall time of ``make signoff`` for the
three designs is not measured. Run A was stopped after 3 h 34 min, during
the ECO's project checks. In run B (section Run B of release 1.2), on a
machine on which every stage took 1.3 to 2 times as long, the tile was
signed off and checked after 4 h 13 min, the grade's layout ended after
5 h 9 min, and the ECO's repair route took the lock after 5 h 7 min. From its
stage times, the ECO's repair route, finish, hand-off, sign-off and checks
(about 1 h 45 min there) and then the make's own sign-off and checks of the
grade (about 1 h 10 min) would end it after about 8 hours: the target of
four and a half hours is not met on that machine, and in run A's, on which
stages were 1.3 to 2 times faster, the make would have ended after about
4 h 30 min to 5 h by the same reckoning. Six detailed routes take the lock
in turn (the tile, the grade, the tile's ECO, the grade's ECO, the ECO of
release 1.1 and the grade's second ECO round), with the ECO's repair route
a seventh, and the make signs the grade off only after the ECO's sign-off,
although its layout ends earlier; both runs started the grade's sign-off
by hand as soon as its layout ended.

CI adds ``signoff run signoff/ssn_tile_1100.toml --only lock,design``, the
grade's flow through placement, its floorplan check against the tile's
placed database and bump map, and its early run. ``.ci/run`` in a clean
clone of 452dedd with an empty HOME passed in 21 min 20 s, on a machine
that was routing the grade at the same time. The grade's bench, mutants and
coverage at 908 ps are not in CI; they ran in this session (``bench`` 16 of
16, ``mutants`` and ``coverage`` passing) and run in every sign-off.
``check-floorplan`` was seen to fail on a second keep-out 1 um east of the
first (``--spoil reference``) and on a bump map with one point moved by
0.1 um.

Attempts that failed
--------------------

- The first placement of the trial read the tile's SDC, because the tile's
  make exports ``FLOW_SDC`` and the grade's make took it from its
  environment. The grade's make now names every exported variable that it
  sets. The same trap set the grade's ECO hold target back to the tile's
  4 ps when it was given as ``ECO_HOLD_GAP``, which was seen in the make's
  command line before the ECO stage ran, and it is now given as
  ``ECO_HOLD_MARGIN``.
- Step 1 routed globally with ``scan_en`` into the ring domain under the
  functional crossing bound and failed 148 endpoints there (see Closure).
- Step 2 kept the whole double-spacing rule on the root, and its ECO route
  ended with two markers (see Clock root). Sign-off's ``routing`` and
  ``drc`` passed on that layout, since the rule is a routing choice and not
  a rule of the kit.
- Step 2's chain order and ECO hold target failed sign-off's port skew and
  kept +0.4 ps of hold at FF (see Sign-off of step 2).
- A rebuild of step 2 in the working checkout picked up an unfinished edit
  of ``flow/pdn.tcl`` through its content stamp and started again from the
  grid. It was stopped, and the grade's later steps were built in clean
  clones of their commits.
- A first placement of the rail-end straps 0.12 um from a strap of the
  other net was dropped by pdngen, so they keep 0.2 um.
- Step 5's first ECO round alone (the clock groups and a hold target of
  8 ps) left a lookup-table scan hop at -1.4 ps at FF in sign-off, 9.4 ps
  below the ECO's figure, after its route had rerouted the kept nets
  beside its new cells (see Step 5).
- A rebuild in step 5's folder restarted the first ECO round twice, since
  the checkout had moved to a commit with a changed ``flow/eco.tcl`` and
  the hand-off's and checks' makes judged its content stamp; ``make -o``
  reached only the first make. Both restarts were stopped, the second one
  a minute into its route beside run A's detailed route.

Open
----

- Release 1.2 is not declared: run B of 31c2852 had not ended when the
  session landed. It gave SIGNOFF PASS for ``ssn_tile`` with every project
  check and rebuilt the tile's and the grade's final databases byte for
  byte, but the grade's sign-off and checks and the ECO's final database,
  sign-off and checks are not from a whole run, and run A's own make did
  not run all of the ECO's project checks.
- The wall time of ``make signoff`` for the three designs is not measured;
  on run B's machine it would take about 8 hours (section Make and CI),
  against the target of four and a half. Not tried: signing the grade off as
  soon as its layout ends, inside the make, and routing only the changed
  regions in the ECO rounds (the grade's second round routed 56 nets in 34
  minutes on run B's machine).
- The clock spread is mended in the ECO on the routed wires, not in the
  tree: the taps are still balanced on placement estimates, and the
  grade's ECO delays six leaf groups by 15 to 45 ps (step 5). Balancing the
  taps again after global route was not tried.
- The VSS margin at the vector stores is small: sign-off read 2.17% at
  store 0 in step 4 (limit 2.4%), and the stores' own grid was not changed.
- Hold at FF keeps +4.9 ps in step 5 after a second ECO round whose
  target (4 ps) is the tile's; sign-off read 0.5 ps more than that round's
  own figure (+4.4 ps), on one layout only.
- The grade's bench, mutants and coverage run in its sign-off (step 5 and
  run A passed them), but are not in CI.

Deferred
--------

The RTL that the grade shares with releases 1.0.1 and 1.1 has since had
three mends (*Releases 1.0.2 and 1.1.1*). The grade's sources follow release
1.1's patched sources, so ``make grade`` now lays out the mended RTL, but
the committed views (``views/1100/``) and recorded row come from run A of
release 1.2 and predate the mends. The grade is deferred, and ``make
signoff`` no longer builds it.
