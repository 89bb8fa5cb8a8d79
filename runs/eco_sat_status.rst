Saturation status ECO
=====================

Release 1.1 adds the saturation status (``STATUS[2]``, ``STATUS[3]`` and
``SAT_COUNT``) to the routed layout of release 1.0.1 as a functional ECO.
The RTL, bench, model and case changes are patches in ``eco/`` that make
applies to a copy of the sources in ``build/ssn_tile_sat/src``, so that the
frozen design's files stay as they are and its database is rebuilt byte for
byte. The ECO itself is a chain of make stages on OpenDB, from release
1.0.1's final database to the variant's own final database, GDS and hand-off
views, signed off as ``ssn_tile-sat`` with the tile's locked limits.

Stages
------

=========================  =============================  ==========================================================
Stage                      Script                         Does
=========================  =============================  ==========================================================
``11_0_sat_registers``     ``eco/changed_registers.py``   compares the next state and clock of every register, every clock-gate pin, macro input and output of the two netlists, cut at registers, ports and macros
``11_1_sat_cells``         ``eco/sat_cells.py``           copies the fan-in cones of the new and changed registers, sweeps the dead gates, places the new cells on free sites, clocks, enables and stitches the new flops, and routes the changed nets and their neighbours globally
``11_2_sat_route``         ``eco/sat_route.tcl``          routes the nets with guides, every other wire kept
``11_3_sat_extract``       ``signoff``                    sign-off's extraction of the routed ECO (``--only parasitics``)
``11_4_sat_repair``        ``eco/sat_repair.py``          slew, setup and hold repair by buffers on that extraction, new cells on free sites
``11_5_sat_repair_route``  ``eco/sat_route.tcl``          routes the repair's nets
``11_6_sat_clean``         ``eco/sat_clean.py``           takes the wires off the nets of any marker left, and of the wires around it
``11_7_sat_clean_route``   ``eco/sat_route.tcl``          routes them
``6_1_finish``              ``flow/finish.tcl``            fill, as for the tile, then ``6_2_gds`` (``flow/gds.py``)
=========================  =============================  ==========================================================

The stages run in a make of their own with ``BUILD`` at
``build/ssn_tile_sat`` (``make sat``), so that synthesis of the patched RTL,
fill, GDS, hand-off, sign-off and the project's checks run as for the tile,
into ``build/handoff-sat``, ``build/signoff-extract-sat`` and
``build/signoff-sat``. ``make signoff`` builds the variant's layout while the
tile's hand-off and sign-off run, and signs the variant off after them.

The patch
---------

The RTL patch adds 61 lines and changes 6 in four files
(``ssn_vector_store``, ``ssn_result_out``, ``ssn_config`` and the top). The
bench patch adds 406 lines, and the model and case patch 1,524, most of them
the generated cases.

``eco/changed_registers.py`` compared 31,784 points of the two synthesized
netlists (register inputs, clock-gate pins, macro inputs and outputs) in
26 s, with none undecided: 21 registers are new and 17 have a new next
state (``ring_response_data[15:0]`` and ``ring_response_status[0]``, the
register read). The five flops that Yosys leaves unnamed (four of the
register block's state machine, one of the ring node's) were paired by
clock and fan-in and proved equal. The fan-in cones of the 38 registers hold
902 cells of the patched netlist (94.0 um2):

=================================  =========  =====
Registers                          Count      Cells
=================================  =========  =====
``ring_response_data``             16         457
``result_saturated_seen``          1          173
``row_result_clamped``             1          123
``operand_saturated``              1          98
``saturated_count``                16         68
``operand_saturated_seen``         1          17
``ring_response_status``           1          13
``step_saturated``                 1          4
all, shared cells once             38         902
=================================  =========  =====

The cone copy is larger than the change: it takes every cell back to the
registers, so the register read's mux for 16 bits and the observe stage's
rounding are built a second time, and their old cells die. 396 cells of the
old next states were swept.

Placement, clock and scan
-------------------------

The 902 gates and 21 flops went onto free sites beside their loads and
drivers, on average 0.87 um and at most 9.84 um from their targets, in the
place of 3,787 fillers. No start cell moved: every start cell is left where
it is, and the new cells take only sites that fillers held.

Every new flop is clocked by ``clk`` without a clock gate, so each joined an
ungated leaf of the tree, a net whose every load is a flop's clock pin, at
most one new flop a leaf unless a leaf with one was more than 10 um nearer.
Each took the nearest core leaf of the scan_en tree. Each joined a chain
after a flop of its own clock leaf where such a chain had room, and
otherwise after the nearest flop of the nearest chain with room, at most two
new flops a chain (21 flops over 16 chains): the core chains now hold 904 to
906 flops (904 each before), and the ring chain 204. Four new flops found a
chain flop on their own leaf; the others went in 0.5 to 57.3 um from the
flop before them, the cost of the balance.

Routing
-------

The frozen layout keeps guides only on the base ECO's 1,197 nets, so the
stage clears every guide, takes the wires off the nets whose pins changed
(1,569) and off the kept nets whose M1 to M3 wires pass within 0.5 um of a
new cell (2,142), and routes globally only the nets without wires, against
the wires that stay. Clock nets keep their wires: on the first trial they
were picked as neighbours too, and the new route of a tap's trunk moved the
capture clock of ``u_lookup.sample_data[53]_reg`` so that its port path
missed hold by 13.1 ps at FF, on a path that the ECO had not touched.

The routes ran as follows (counts of the router's markers after each pass).
The first trial was a make of the variant in a build folder that held run
B's layout of release 1.0.1 (commit 946bed0 and after); the fourth trial ran
the repair's route and every later stage of 69c7474's scripts in that folder,
on the second trial's repaired database, which the repair of 69c7474 makes
unchanged (same script, same inputs):

=====================================  =====  ================================================  ======
Route                                  Nets   Markers after each pass                           Wall
=====================================  =====  ================================================  ======
cells (``11_2_sat_route``)             3,711  5,357, 179, 85, 22, 18, 18, 0                     1,146 s
repair (``11_5``), first trial         1,494  3,003, 111, 32, 13, 10, then 4 in 11 passes       1,140 s
clean (``11_7``), first trial          73     306, 5, 1, 0                                      932 s
repair (``11_5``), fourth trial, 1st   1,907  4,728, 137, then DRT-1231 in the third pass       895 s
repair (``11_5``), fourth trial, 2nd   1,908  4,723, 150, 63, 11, 9, 9, 0                       972 s
clean (``11_7``), fourth trial         0      no marker left, nothing routed                    81 s
=====================================  =====  ================================================  ======

In the first trial the repair's route stopped on four end-of-line markers
on M4 between a kept net (``net8889``) and a new one, which kept wires
without guides left it no room to clear; the clean stage took the wires off
both nets and 71 kept nets around the markers, and a third route cleared
them. In the fourth trial the first session of the repair's route stopped
with DRT-1231 on ``swap_request_reg/SE``, a kept pin whose access point the
new wires beside it took away (a trap that ``signoff help closing`` names).
The stage took the wires off that pin's net (``scan_en_net_core_0_260``),
routed the nets without wires globally again and wrote the database, and
make started a second session on it, which routed to no marker. (A second
``detailed_route`` in the same session, tried in the third trial, only
repeated the first one's 137 markers with no work in any pass.) Each route
goes over every tile once, so even a route of 73 nets took 15 minutes.

Repair
------

On sign-off's extraction of the routed cells, the ECO's own timing read
-145.5 ps of setup at SS, on the observe stage (``observe_select_reg`` to
``observe_value``), and -1.3 ps of hold at FF on a scan hop. The copied cone
of ``row_result_clamped`` builds the observe stage's rounding a second time
and loads ``observe_select`` and the write registers, which the port value
already reads.

The first trial's sign-off read 207.3 ps of slew at SS on
``sat__081336_/B``, the load of a 75 um net that an AND3x1 of the copied
cone drives (174.3 ps on the repair's extraction; the routes after the
repair lengthened it). The repair now sizes up every ECO cell whose net
reaches 150 ps at SS (``ECO_CELL_SLEW``) and repairs slew with a margin of
10% (``ECO_SLEW_MARGIN``, 180 ps at SS). In the fourth trial (the repair of
3dc749f, unchanged since) it sized up 13 ECO cells (OR3x1 and AND3x1 to x2,
NAND2x1 to x2, at 151 to 180 ps; an AOI21x1 at 162.0 ps and an OA211x2 at
158.5 ps have no stronger size), put in 95 buffers (slew, 3 to split loads
and 32 for hold), resized 34 cells in place (12 of them start cells, to
SLVT), and took 411 fillers out, to +1.5 ps of setup at SS and +4.1 ps of
hold at FF by its own figure (``ECO_HOLD_MARGIN`` 4 ps). No start cell was
moved, removed, cloned or rewired. 239 changed nets and 1,668 kept nets
beside them lost their wires for the route.

Sign-off of the fourth trial
----------------------------

``make sat-signoff ROUTE_THREADS=14 NUM_THREADS=8`` in the trial's build
folder at 69c7474's parent (f6c0de9; 10:08 to 10:25): 26 checks passed, among
them ``frozen``, ``equiv``, ``rtl``, ``gatesim`` (24 runs), ``bench``,
``coverage``, ``mutants``, ``slack`` (36 items), ``electrical`` (12
corner items), ``power``, ``ir``, ``routing``, ``drc``, ``lvs``,
``clocks`` and ``goals``. ``electrical``, ``power`` and ``ir`` failed only on
their pending rows, which nothing failed under any more, and were removed
(69c7474); ``rebuilt`` and ``record`` were open until run A. The project
checks that followed passed ``scan-shift``, ``four-state``, ``ir``,
``check-clock`` and ``scan-report``; ``check-layout`` looked for a
floorplan database of the variant's own and ``sat-timing`` for the new flops
in the frozen layout, and both were mended in 69c7474 and then passed on the
trial's layout.

===========================  ==============================  ==============================  ==============================
Figure                       Release 1.0.1, run B            First trial                     Fourth trial
===========================  ==============================  ==============================  ==============================
setup, func, SS / TT / FF    +26.8 / +231.1 / +282.2 ps      +9.4 / +216.1 / +270.5 ps       +11.9 / +216.7 / +270.9 ps
setup, shift, SS / TT / FF   +693.2 / +786.0 / +835.4 ps     +699.5 / +790.5 / +834.5 ps     +698.5 / +789.8 / +834.9 ps
hold, SS / TT / FF           +14.2 / +9.9 / +3.3 ps          +14.4 / +10.0 / +4.1 ps         +14.3 / +8.7 / +0.4 ps
worst setup path at SS       a lane's accumulator            ``observe_select_reg`` to       ``observe_select_reg`` to
                                                             ``observe_value[7]_reg``        ``observe_value[26]_reg``
worst hold path at FF        a lane's accumulator carry      a scan hop                      ``u_source_in.beat_data[125]``
                                                                                             to ``gen_row[3].data[125]``
worst slew, SS / TT / FF     191.1 ps at SS                  207.3 ps at SS (fails)          190 / 175 / 171.6 ps
cells added / removed        (none)                          1,006 / 396                     1,018 / 396
cells resized / moved        (none)                          12 / 0                          12 / 0
nets rerouted                (none)                          4,339                           4,469
clock-pin slew, TT           41.1 ps                         41.1 ps                         41.1 ps
power, SS, virus steps       82.07 mW                        (not judged)                    82.19 mW
IR drop, VDD / VSS           (see runs/signoff.csv)          (not judged)                    1.73% / 2.21% (at most 2.4)
===========================  ==============================  ==============================  ==============================

The worst slew of the fourth trial lies on cells that the ECO did not add
(``place9125/A`` at SS, ``_099151_/A`` at TT and FF). The goals hold:
``cells_added`` 1,018 against at most 1,880, ``nets_rerouted`` 4,469 against
at most 36,284, and ``cells_moved`` 0. ``frozen`` passed its 11 items
(ports, pins, pin order, outline, placement, clock tree, M8, M9, V7, V8 with
0 changes each, and no ``except`` entry that matches nothing), with the
396 swept cells allowed under placement and the 21 new flops under the
clock tree.

Hold at FF fell to +0.4 ps, on a path of the source input that the ECO did
not change: its wires were routed again as neighbours of the repair's
buffers, after the repair had judged hold on the earlier route's
extraction. It passes, but with no margin, and no stage after the last
route repairs hold. The input group's setup at SS fell from +55.2 to
+30.9 ps (``scan_en`` to the ring node's data clock gate), and the output
group's from +160.9 to +115.4 ps (``res_valid``), both after the scan_en
tree took the 21 new flops' SE pins and its neighbour wires were routed
again.

Findings 6 to 9
---------------

New flops and the clock tree (finding 6, ``make sat-timing`` on sign-off's
extraction, one corner a session). Each new flop's clock arrival against
the flops that it reads and feeds, at SS and FF:

=======================================  ==============================  ==============================
Flop                                     SS, ps                          FF, ps
=======================================  ==============================  ==============================
``operand_saturated_reg``                438.7, -12.8 to +8.1            258.1, -11.6 to +0.3
``row_result_clamped_reg``               446.0, -4.5 to +8.4             271.2, -15.2 to +12.6
``u_config.operand_saturated_seen_reg``  442.7, +0.0 to +17.2            261.8, -5.5 to +9.4
``u_config.result_saturated_seen_reg``   437.7, -14.7 to +12.5           258.7, -17.6 to +6.7
``u_config.saturated_count[*]_reg``      432.0 to 448.5, -19.4 to +26.2  257.8 to 269.6, -14.4 to +16.3
``u_config.step_saturated_reg``          441.8, -9.7 to +11.2            260.5, -9.2 to +2.7
=======================================  ==============================  ==============================

(arrival, then the flop's arrival less the latest and the earliest of its
neighbours). ``make check-clock`` passed on the variant: ``clk`` insertion
393.4 to 461.1 ps at SS, spread 67.7 ps over 14,491 flops (limit 100),
setup skew -34.1 ps at worst, hold skew +24.9 ps at FF (limit 50), SRAM
clock pins -97.9 to -58.5 ps from the flops' mean at SS.

Every ``clk`` arrival of the variant is 24 ps later than release 1.0.1's
at SS (flops 393.4 to 461.1 ps against 369.3 to 436.7 ps, SRAM pins up to
379.2 against 355.0 ps), while the spread (67.7 against 67.4 ps) and the
local skews stay. The shift is at the root: the output of ``clkbuf_0_clk``
arrives at 119.9 ps against 96.1 ps. The wire of the port net ``clk`` is the
same shape for shape in both databases (15 shapes, 131.6 um, M2 to M7, read
by a probe script on the stage databases), but sign-off's extraction gives
it 22.0 fF against 14.2 fF, so the added load comes from the ECO's wires
around it. No ECO stage keeps new wires away from clock nets. The port
timing moves with the shift: the input group's setup at SS fell from +55.2
to +30.9 ps and the output group's from +160.9 to +115.4 ps (above), and
the variant's Liberty views carry it.

Full scan (finding 7, ``make scan-shift`` on the variant's netlist): 17
chains shifted, 16 core chains of 904 to 906 flops (904 each before) and the
ring chain of 204, 1,876 shift cycles, every chain passing. ``make
scan-report``: 14,689 scan hops (14,668 before); 125 hops have a cell
between (117 before) and 215 cells sit on scan hops (203 before), 81 of
them hold buffers (76 before), so the new hops needed 5 hold buffers.

Setup on the touched paths (finding 8, ``make sat-timing``, SS): the
``clk`` group fell from +26.8 ps (a lane's accumulator) to +11.9 ps
(``observe_value[26]_reg``, behind the copied cone); the operand conversion
into the broadcast register from +92.3 to +85.5 ps, the broadcast into the
lanes from +538.9 to +516.8 ps, and the new saturation flag's own path has
+194.2 ps. At FF the same paths have 395.9 ps and more.

Slew margin (finding 9): the repair runs with ``ECO_SLEW_MARGIN`` 10 and
``ECO_CELL_SLEW`` 150 ps; the worst slew of the fourth trial's layout is
190 ps at SS, 175 ps at TT and 171.6 ps at FF (limit 200), none on an ECO
cell; the worst ECO cells left are an AOI21x1 at 162.0 ps and an OA211x2
at 158.5 ps on the repair's extraction, which have no stronger size.

Runs A and B of release 1.1
---------------------------

Run A is ``make signoff ROUTE_THREADS=14 NUM_THREADS=8
SIGNOFF_FLAGS=--record`` of a clean checkout of 69c7474 with an empty build
folder, 10:41:29 to 13:00:10 on 2026-12-23 (2 h 19 min, exit status 0). It
built release 1.0.1's final database byte for byte equal to run B's of that
release (sha256 ``ee32a5ca...``), signed ``ssn_tile`` off with SIGNOFF PASS
(29 checks) and ran the tile's project checks, all passing. The variant's
stages wrote ``sat_1_cells.odb`` and ``final.odb`` byte for byte equal to
the fourth trial's (``final.odb`` sha256 ``d4f2a8a8...``), so every
figure of the fourth trial above is run A's as well; its route took the same
course (DRT-1231 on ``swap_request_reg/SE`` in the third pass of the first
session, then 4,723 markers to 0 in seven passes of the second).
``ssn_tile-sat`` ended SIGNOFF OPEN: 29 checks passed and ``rebuilt`` was
open on its pending row, as no views were committed yet; ``record`` wrote
the variant's 16 figures to ``runs/signoff.csv``. Every project check
passed on the variant (``scan-shift``, ``four-state``, ``ir``,
``check-layout``, ``check-clock``, ``sat-timing``, ``scan-report``). Its
views (``views/sat/``) and recorded row were committed in 586c04c, and
``signoff run signoff/ssn_tile_sat.toml --only rebuilt,lock`` on run A's
build folder then passed ``rebuilt`` 4 of 4.

Wall time of run A (stage logs, ``reports/stage_times.txt``):

=========================================================  ==============  ==========
Part                                                       Clock           Wall
=========================================================  ==============  ==========
release 1.0.1's layout, synthesis to GDS                   10:41 to 11:35  53 min
the ECO, synthesis of the patched RTL to GDS               11:35 to 12:31  56 min
the ECO's three routes (11_2, 11_5 in two sessions, 11_7)                  45 min
the variant's hand-off, sign-off and checks                12:31 to 12:58  27 min
the whole run, the tile's sign-off beside the ECO          10:41 to 13:00  2 h 19 min
=========================================================  ==============  ==========

Run B is ``make signoff ROUTE_THREADS=14 NUM_THREADS=8`` of a clean
checkout of 586c04c with an empty build folder, 13:04 to 15:30 (2 h 26 min,
status 0). Both final databases equal run A's byte for byte (``ee32a5ca...``
and ``d4f2a8a8...``). Sign-off gave SIGNOFF PASS for ``ssn_tile`` (30 checks)
and for ``ssn_tile-sat`` (31 checks, ``frozen``, ``goals``, ``rebuilt`` 4 of
4 with 0 differing Liberty entries, and ``record`` equal to run A's row),
and every project check passed on both; so ``rebuilt`` passes for both
designs (finding 5). The ECO's stages, synthesis of the patched RTL to GDS,
took 1 h 0 min (13:58 to 14:58) of the run's 2 h 26 min. Release 1.1 is
declared on it (``runs/release_1_1.rst``).

Weaknesses and what was not done
--------------------------------

- The cone copy builds the register read and the observe stage's rounding
  a second time (902 cells where the RTL adds 21 flops and a few gates),
  and the worst setup at SS fell from +26.8 ps to +11.9 ps, now on the
  observe stage that the copy loads. Cut points at nets equal in both
  netlists would shrink the copy, and were not tried.
- Hold at FF keeps +0.4 ps (release 1.0.1: +3.3 ps), on a source-input
  path that the ECO did not change but whose wires it routed again as
  neighbours of the repair's buffers. The repair judges hold on the
  extraction of the route before it, and no stage repairs hold after the
  last route.
- Every ``clk`` arrival is 24 ps later than release 1.0.1's at SS: the
  ECO's wires around the unchanged port net ``clk`` raised its extracted
  load from 14.2 to 22.0 fF. Skew is unchanged; port timing shifts, which
  the chip reads from the variant's own views.
- Chain balance (at most two new flops a chain) put 17 of the 21 new flops
  0.5 to 57.3 um from the flop before them in their chain.
- Each ECO route goes over every tile: 15 to 19 minutes a route, however
  few its nets. The repair's route needed a second router session after
  DRT-1231 on a kept pin.
- ``SAT_COUNT``'s stop at 0xffff is tested by ``make sat-bench-limit``
  (65,538 steps, 81 s), outside sign-off's twelve bench runs.
