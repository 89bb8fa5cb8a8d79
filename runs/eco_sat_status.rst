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

The route of the trial, a make of the variant in a build folder that held
run B's layout of release 1.0.1 (commit 946bed0 and after), ran as follows
(counts of the router's markers after each pass):

================================  =====  ===============================================  ======
Route                             Nets   Markers after each pass                          Wall
================================  =====  ===============================================  ======
cells (``11_2_sat_route``)        3,711  5,357, 179, 85, 22, 18, 18, 0                    1,146 s
repair (``11_5``), first trial    1,494  3,003, 111, 32, 13, 10, then 4 in 11 passes      1,140 s
clean (``11_7``), first trial     73     306, 5, 1, 0                                     932 s
================================  =====  ===============================================  ======

The repair's route stopped on four end-of-line markers on M4 between a kept
net (``net8889``) and a new one, which kept wires without guides left it no
room to clear. The clean stage took the wires off both nets and 71 kept nets
around the markers, and a third route cleared them. Each route goes over
every tile once, so even the third, with 73 nets, took 15 minutes (on a
machine that ran run A and a CI run beside it).

Repair
------

On sign-off's extraction of the routed cells, the ECO's own timing read
-145.5 ps of setup at SS, on the observe stage (``observe_select_reg`` to
``observe_value``), and -1.3 ps of hold at FF on a scan hop. The copied cone
of ``row_result_clamped`` builds the observe stage's rounding a second time
and loads ``observe_select`` and the write registers, which the port value
already reads. The repair buffered slew on 22 nets (47 buffers), split loads
with 4 buffers, resized 17 cells (5 up, 12 to SLVT, each in place), and put
32 hold buffers in, to +2.1 ps of setup at SS and +4.1 ps of hold at FF by
its own figure (``ECO_HOLD_MARGIN`` 4 ps). No start cell was moved, removed,
cloned or rewired.

The first trial's sign-off then read 207.3 ps of slew at SS on
``sat__081336_/B``, the load of a 75 um net that an AND3x1 of the copied
cone drives (174.3 ps on the repair's extraction; the routes after the
repair lengthened it). The repair now sizes up every ECO cell whose net
reaches 150 ps at SS (13 cells in the second trial, that AND3 among them)
and repairs slew on every net to 180 ps.

Sign-off of the first trial
---------------------------

``signoff run signoff/ssn_tile_sat.toml`` by ``make sat-signoff`` on the
first trial's layout (07:24 to 07:43; its stages ran with the scripts of
968c6b2 to 2a98001 in one build folder, each stage once, the repair after
the fix of a4c707a):
26 checks passed, among them ``frozen`` (11 items, with 396 swept cells and
21 new clock sinks allowed), ``equiv``, ``rtl``, ``gatesim`` (24 runs),
``bench``, ``coverage``, ``mutants``, ``slack`` (36 items), ``routing``,
``drc``, ``lvs``, ``clocks`` and ``goals``. It failed ``electrical`` (the
slew above), ``power`` and ``ir`` (the power run named ``test=virus``, while
the variant's runs also carry the copy's case folder; fixed in e238613),
and ``rebuilt`` and ``record``, which have no committed views or recorded
row until run A.

===========================  ==============================  ==================================================
Figure                       Release 1.0.1, run B            First trial
===========================  ==============================  ==================================================
setup, func, SS / TT / FF    +26.8 / +231.1 / +282.2 ps      +9.4 / +216.1 / +270.5 ps
setup, shift, SS / TT / FF   +693.2 / +786.0 / +835.4 ps     +699.5 / +790.5 / +834.5 ps
hold, SS / TT / FF           +14.2 / +9.9 / +3.3 ps          +14.4 / +10.0 / +4.1 ps
worst setup path at SS       a lane's accumulator            ``observe_select_reg`` to ``observe_value[7]_reg``
cells added / removed        (none)                          1,006 / 396
cells resized / moved        (none)                          12 / 0
nets rerouted                (none)                          4,339
clock-pin slew, TT           41.1 ps                         41.1 ps
===========================  ==============================  ==================================================

The goals hold: ``cells_added`` 1,006 against at most 1,880, ``nets_rerouted``
4,339 against at most 36,284, and ``cells_moved`` 0.

Second trial
------------

The second trial (3dc749f) ran the repair again with the ECO cells' sizing:
13 ECO cells went up a drive strength, 95 buffers went in (slew, split loads
and 32 for hold), 34 cells were resized in place, and 1,907 nets were left
to route, to +1.5 ps of setup at SS and +4.1 ps of hold at FF by the
repair's own figure. Its route stopped in the second pass with DRT-1231 on
``swap_request_reg/SE``, a kept pin whose access point the new wires beside
it took away (a trap that ``signoff help closing`` names). The route stage
routed that pin's net again and started over in the same session (64f3cb6).
In the third trial, from the second's repaired database, the route stopped
on the same pin at 08:46 and took the wires off its net
(``scan_en_net_core_0_260``), but the second ``detailed_route`` of the
session only repeated the first one's 137 markers, with no work in any
pass. The route stage now writes the database with that net routed globally
again and ends with status 3, and the make rule starts a fresh session on
it, up to four sessions (tried with a stand-in router that stops once, and
one that always stops; not yet with the real one). The third trial's clean
stage took up the 137 markers and was still routing at the end of the
session, so it has no sign-off, and the fixes of the slew (the ECO cells'
sizing) and of the power run are not yet shown by a run.

Repeatability
-------------

Run A of this session (a clean clone of 946bed0, ``make signoff
SIGNOFF_FLAGS=--record``, from 06:10) rebuilt the tile's final database
byte for byte equal to run B's of release 1.0.1, signed the tile off with
SIGNOFF PASS (29 checks, ``rebuilt`` 4 of 4, ``lock`` 2 of 2) and recorded
figures equal to the committed ``runs/signoff.csv``. Its variant half wrote
``sat_registers.txt``, ``synth.v``, ``sat_1_cells.odb`` and the chain table
equal byte for byte to the trial's. Its variant route was then stopped, since
its commit lacked the clean stage and the power run's fix; the stop also
ended the run before the tile's project checks, so run A of this session is
not a whole run.

Not done
--------

The variant is not signed off. Runs A and B of release 1.1, its committed
views in ``views/sat/``, its recorded row in ``runs/signoff.csv``, the
project checks on its layout (``scan-shift``, ``four-state``, ``ir``,
``check-layout``, ``check-clock``, ``sat-timing``, ``scan-report``) and
the release note are still to come. The cone copy builds the register read
and the observe stage's rounding a second time (902 cells where the RTL
adds 21 flops and a few gates), and the worst setup at SS fell from
+26.8 ps to +9.4 ps, now on the observe stage that the copy loads. Cut
points at nets equal in both netlists would shrink the copy, and were not
tried.
