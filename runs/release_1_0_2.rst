Releases 1.0.2 and 1.1.1
========================

Releases 1.0.2 (``ssn_tile``) and 1.1.1 (``ssn_tile-sat``) carry three
mends of the RTL that both revisions share, found by simulating the tile at
its ports against the interface manual. Release 1.0.2 is a new layout of
the tile from the mended RTL with the flow unchanged, and release 1.1.1 is
the saturation-status ECO of ``eco/`` applied to that layout. The speed
grade (``ssn_tile_1100``) is deferred, and its committed layout and views
predate the mends.

The defects
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Defect
     - Cause
     - Mend
   * - A next-store operand written by two groups of one step was read
       after the first write (bench run ``store_order``, design review
       row 53)
     - one scoreboard bit an entry, set by each producing group's first
       operand and cleared by any write-back of the entry, so the first
       write-back released a read meant for the second
     - the 128-bit scoreboard is replaced by the write wait, which compares
       the entry with every group in flight, from the cycle after its first
       operand until that entry's lane is written
   * - A ring write held across a short core reset was performed and
       answered core in reset (``ring_core_reset``, row 54)
     - the node answered core in reset whenever it saw ``core_ready`` low,
       and the core re-armed before a short reset's low level had reached
       the node
     - the node echoes its synchronized ``core_ready`` (``core_ready_echo``)
       and the core re-arms only when that echo reads low, through a
       two-flop synchronizer of its own
   * - ``res_last`` stayed high one edge into a core reset
       (``reset_last``, row 55)
     - ``res_last`` came straight from the head register, which the
       synchronous reset clears one edge after ``res_valid`` is masked
     - ``res_last`` is masked by the core reset as ``res_valid`` is

Each new run fails on the RTL before the mends (8488a83) and passes after
them, on the tile and on release 1.1's patched copy. The runs are joined to
existing ones (``+test=smoke+store_order``, ``+test=core_reset+reset_last``,
``+test=ring_reset+ring_core_reset``) because sign-off's ``design`` check
allows twelve bench runs. Failure lines on the RTL before the mends::

    ERROR ... step 0, group B of 20 operands: slot 0 (entry 90) holds 0xffe40000, the row of A's write of entry 40, expected 0x00540000 from B's write
    %Error: ssn_store_ram.sv:25: Assertion failed in ssn_tile_tb.dut.u_vector_store.gen_store[1].u_store
    ERROR ... write held across a core reset of 18 cycles from word 1: answered core in reset, yet NODAL_BASE reads 0x454
    ERROR ... clk edge E2 of a core reset asserted 0.05 ns after E0: res_last 1 res_valid 0 src_ready 0 coef_ready 0

Sign-off's ``mutants`` and ``coverage`` pass on the mended RTL, with
survivors 22, 103 and 104 as before. The two mutant proofs
(``make formal-mutants``) name the lines of 22 and 103, which moved to 265
and 551, and the harness of 103 leaves the new ``core_ready_echo`` input
free. Both proofs pass and both wrong variants fail on their own
assertions. The write wait and the re-arm were reviewed against the
requirements, the specification and the interface manual alone (design
review rows 56 to 65), and the documents were corrected where that review
showed a fault.

The mended sequencer has no scoreboard, so synthesis gives 61,168 cells
against 61,904, and the step of the workload keeps 250 cycles.

Run A
-----

``make signoff ROUTE_THREADS=14 NUM_THREADS=8 SIGNOFF_FLAGS=--record`` of a
clean checkout of c5d311a with an empty build folder, from 23:11 on
2026-12-24. That commit holds the mended RTL and release 1.1's regenerated
RTL patch, but not yet the new bench runs or the crossing entry of the
echo. The tile's layout took 1 h 8 min to GDS (detailed route 1,620 s, 7
passes, 8,559 markers after the first; ECO route 936 s).

=================================  ====================  ====================
Figure                             release 1.0.1, run B  release 1.0.2, run A
=================================  ====================  ====================
cells at synthesis                 61,904                61,168
hold buffers before routing        1,279                 922
setup, ``func``, SS / TT / FF      +26.8 / +231.1 /      +24.9 / +250.5 /
                                   +282.2 ps             +289.4 ps
setup, ``shift``, SS / TT / FF     +693.2 / +786.0 /     +709.0 / +791.3 /
                                   +835.4 ps             +840.4 ps
hold, SS / TT / FF                 +14.2 / +9.9 /        +6.1 / +5.5 /
                                   +3.3 ps               +3.7 ps
worst slew                         191.1 ps, SS          195.7 ps, SS, on an
                                                         ICG enable pin
port-register skew, SS / TT / FF   37.9 / 28.7 / 26.1    39.3 / 27.0 / 20.4 ps
                                   ps
clock-pin slew at TT               41.1 ps               46.0 ps
``clk`` insertion at SS            369.3 to 436.7 ps     367.4 to 435.0 ps
flop spread at SS                  67.4 ps               67.6 ps
power over the virus steps, SS     82.07 mW              81.31 mW
sign-off IR, VDD / VSS             1.72% / 2.21%         1.87% / 2.16%
``make ir`` at 1.25x, VDD / VSS    1.44% / 2.01%         1.70% / 2.10%
wire length                        579,332 um            552,918 um
cell area                          12,150.6 um2          12,006.7 um2
SLVT share                         0.6%                  0.3%
scan_en slew at SS                 97.0 ps               123.3 ps
keep-out to hottest 50 um window   24.0 um               31.9 um (limit 25)
=================================  ====================  ====================

Sign-off of the tile passed 27 checks and failed two, both for want of
what that commit could not hold. ``crossings`` found the echo unlisted::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: core_ready_echo_reg (ring_clk) to u_config.u_echo_sync.first_stage_reg (clk)

and ``rebuilt`` found the committed views to be release 1.0.1's. The echo
is listed in ``signoff/shared.toml`` since, and the views in ``views/`` and
the tile's row of ``runs/signoff.csv`` come from this run.

Every project check passed on the tile but one. ``make ir`` passes its
drop limits and fails the keep-out criterion::

    power map: hottest 50 um window centred at (122.0, 216.0) um, 4.998 mW, 1.999 uW/um2
    power map: 50 um window centred on the keep-out 2.603 mW, 52% of the peak
    power map: keep-out centre 31.9 um from the peak window's centre (dx +2.9, dy -31.8), at most 25 um  FAIL

The hottest windows form a plateau over the two vector stores, whose
specification power (2 mW each, spread over their footprints) fills every
window that holds both. Along the keep-out's column the windows centred at
y = 208 to 220 um hold 4.85 to 4.94 mW, and the one at (125, 208) um, 23.8
um from the keep-out's centre, holds 4.941 mW, 98.9% of the peak. Which of
them is the peak turns on about 0.06 mW of cells to the north or the south
of the stores, and in release 1.0.1's layout it fell at (128, 208) um, 24.0
um away. The keep-out already sits at the highest rise that clears the
stores' halo. The miss stands in ``signoff/pending``; the trials that
followed are in Keep-out: what the peak turns on.

.. image:: ../doc/images/power_map_1_0_2.png

Run B
-----

``make signoff ROUTE_THREADS=14 NUM_THREADS=8`` of a clean checkout of
f7bf01e (run A's tile views and row, the new bench runs and the echo's
crossing entry) with an empty build folder, from 00:53 on 2026-12-25, its
routes sharing run A's route lock. Its databases equal run A's byte for
byte through the ECO stage's repair (``5_eco_repair.odb``,
``f265bad4...``; ``5_route.odb``, ``68a1f205...``). Its ECO route was then
killed by the kernel for want of memory at 02:09::

    Out of memory: Killed process 28864 (openroad.bin) total-vm:22197832kB, anon-rss:20402256kB

The route lock keeps two routes apart, but not a route from a sign-off and
an extraction of another make, which were running beside it. Run B was not
started again.

The ECO's second repair round
-----------------------------

Sign-off of run A's ECO (``ssn_tile-sat``) failed ``slack``, besides
``crossings``, ``frozen`` (that commit's table named release 1.0.1's swept
gates) and ``rebuilt``::

    fail setup/func/SS: -0.0372 ns (at least 0), lookup_debug_address[4]_reg/QN to lookup_debug_data[24]_reg/D; 8 of 31121 endpoints miss, by 0.1195 ns in all

The path runs from the configuration's debug address through the lookup's
read multiplexer, and the ECO changed none of its cells. The ECO's repair
had brought setup at SS from -178.3 to +2.1 ps on sign-off's extraction of
its first route, and the repair route then gave new wires to the 180
changed nets and to 1,560 kept nets beside them, which took this path back
by 39 ps. The ECO now repairs a second time on sign-off's extraction of its
last route, with the same script and margins, and routes again
(``eco/sat.mk``, stages ``11_9`` to ``11_13``, in
``build/ssn_tile_sat/second``). On run A's layout the second repair gave::

    ss: setup WNS -37.2 ps, TNS -119.5 ps; hold worst 10.7 ps, TNS 0.0 ps
    ss: setup WNS 0.5 ps, TNS 0.0 ps; hold worst 10.7 ps, TNS 0.0 ps
    repair: 5 buffers added, 6 cells resized in place; 23 fillers taken out
    route: 27 changed nets and 223 kept nets beside them lose their wires

The second round's route gave new wires to those 250 nets, and sign-off
(on a clean checkout of 7742dfa, reusing run A's build folder, whose other
stages its content stamps kept) read::

    fail setup/func/SS: -0.009685 ns (at least 0), lookup_debug_address[4]_reg/QN to lookup_debug_data[18]_reg/D; 3 of 31121 endpoints miss, by 0.01613 ns in all

with ``crossings`` and ``frozen`` (11 of 11) passing. The second round now
repairs setup to 15 ps (``SAT_SECOND_SETUP_MARGIN``), the loss that its
route took back here with a third to spare. The tile's sign-off in the same
make, on the same layout, gave **SIGNOFF PASS** with 29 checks, ``rebuilt``
4 of 4 and ``crossings`` among them, and ``record`` wrote the tile's row
equal to the committed one.

With the margin, on run A's folder from a clean checkout of dd62a6b
(``make sat-signoff SIGNOFF_FLAGS=--record``), the second repair gave::

    ss: setup WNS 18.9 ps, TNS 0.0 ps; hold worst 10.7 ps, TNS 0.0 ps
    repair: place10873 kept at BUFx3_ASAP7_75t_L, since BUFx6f_ASAP7_75t_SL does not fit in place
    repair: 5 buffers added, 12 cells resized in place; 23 fillers taken out
    route: 41 changed nets and 353 kept nets beside them lose their wires

and sign-off, after the route of those 394 nets::

    fail setup/func/SS: -0.004942 ns (at least 0), lookup_debug_address[4]_reg/QN to lookup_debug_data[24]_reg/D; 3 of 31121 endpoints miss, by 0.007932 ns in all

=====================================  =========  ================  ==========
Repair                                 Nets       Repair's figure   Sign-off
                                       routed     at SS             at SS
=====================================  =========  ================  ==========
first round, no margin (run A)         1,740      +2.1 ps           -37.2 ps
second round, no margin (7742dfa)      250        +0.5 ps           -9.7 ps
second round, 15 ps margin (dd62a6b)   394        +18.9 ps          -4.9 ps
=====================================  =========  ================  ==========

Each route took back 10 to 39 ps from the repair's own figure on the same
family of paths, the ring's read of the lookup table (``lookup_debug_address``
through the lookup's read multiplexer to ``lookup_debug_data``). The repair
had sized three of the path's buffers to SLVT, and the buffer that drives 23
of the multiplexer's inputs (``place10873``) could not grow in place.
Release 1.1.1 therefore missed setup at SS by 4.9 ps on 3 endpoints on this
layout. The cause, found afterwards, is in *Cause of the ECO's setup miss*
below.

That sign-off passed 28 checks, ``frozen`` (11 of 11), ``goals`` (0 cells
moved, 1,022 added, 4,608 nets rerouted), ``crossings`` and ``bench`` among
them, and failed ``slack`` and ``rebuilt`` (that commit held release 1.1's
views). Hold kept +15.9, +9.3 and +3.9 ps at SS, TT and FF, the worst slew
was 179.0 ps at SS, power 81.44 mW, and sign-off's IR VDD 1.86% and VSS
2.17%. The project checks ``scan-shift``, ``four-state``, ``check-layout``,
``check-clock`` and ``sat-timing`` passed, and ``make ir`` passed its drop
limits (1.25 times: VDD 1.73%, VSS 2.10%) and failed the keep-out criterion
at 31.9 um, as on the tile. The ECO's views (``views/sat/``) and its row of
``runs/signoff.csv`` come from this layout.

Judging run of fca2a7a
----------------------

On fca2a7a, which holds both designs' views and rows, ``signoff run`` of
each design on run A's build folder (``-j 7`` each, side by side, from
03:58) gave::

    SIGNOFF FAIL ssn_tile (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL ssn_tile-sat (not signed off): 28 passed; failed: rebuilt, record; open: slack; not applicable: antenna, levels, faults

and each failure was one item of the form::

    fail pending/*: nothing fails under the pending row ssn_tile:record: remove the row

so every recorded figure lay within its tolerance and the committed views
equalled the rebuilt ones on both designs. The pending rows for
``rebuilt`` and ``record`` were removed after this run, and the tile's
sign-off was not run again on the commit without them. ``slack`` of the ECO
stays open under its row.

Cause of the ECO's setup miss
-----------------------------

The path ``lookup_debug_address[4]_reg`` to ``lookup_debug_data[24]_reg``
was timed in OpenSTA on sign-off's layout and SS extraction of both designs
(run A's tile, dd62a6b's ECO) and on the ECO's first route
(``sat_2_route``) with its extraction. The tile gives it +48.4 ps at SS.
The ECO had changed the path in two places that the repair's figures did not
show, and its repair counted no wire on the nets that it changed:

- The copied cones read ``lookup_debug_address[4]_reg`` at its output net,
  ahead of the buffer tree that the tile's repair had built there
  (``place11401`` on). The flop's output went from one load of 2.2 fF in
  the tile to 11 loads and 15.7 fF after the cone copy (7 loads and 10.7 fF
  at sign-off), and its clock-to-output at SS from 71.7 to 112.9 ps (98.7
  ps at sign-off). The repair could not rebuffer it (``RSZ-0075
  makeBufferedNet failed for driver lookup_debug_address\[4\]_reg/QN``,
  8 times), since start cells are neither rewired nor cloned.
- ``repair_design`` put a wire buffer (``wire14419``, BUFx6f) on the start
  net ``net10884``, which sign-off's extraction put at 146.7 ps, below the
  margin's 180 ps. A probe with ``-max_wire_length 1000`` inserted the same
  buffer, so it came from the tool's own estimate of the net's wires. It
  cost the path 31 ps (place10884 to place10875: 72.8 ps in the tile, 104.2
  ps in the ECO).
- The repair read sign-off's extraction for every net that it kept, and the
  nets that it changed had no parasitics (``EST-0027 no estimated
  parasitics. Using wire load models.``; the kit has none), so their wires
  counted as nothing until each route took them back.

The mends (f60e374):

- ``eco/sat_cells.py``: a start net that gains ``ECO_ISOLATE_LOADS`` (2) or
  more loads of the copied cones gives them a buffer of their own
  (``ECO_ISOLATE_CELL``, BUFx3) on a free site beside its driver's pin. On
  run A's layout that is 143 start nets with 645 loads.
- ``eco/sat_repair.py``: start nets whose every pin is below the margin's
  slew on the extraction (180 ps, ``ECO_SLEW_LIMIT`` less
  ``ECO_SLEW_MARGIN``) are dont_touch for ``repair_design`` and released
  after it; nets with a pin of an ECO cell stay free. And
  ``estimate_parasitics -placement`` runs ahead of ``read_spef``, so every
  kept net keeps the extraction and a net that the repair changes gets a
  placement estimate in place of none. The figure before the repair is
  unchanged by it: -178.3 ps at SS on run A's first route either way, in a
  probe of ``sat_2_route`` with its extraction.

ECO trial on run A's layout
---------------------------

A checkout of af5851d with ``eco/sat_cells.py`` and ``eco/sat_repair.py``
of f60e374 (its ``eco/sat.mk`` without the new settings, whose defaults the
scripts hold), in a build folder that linked run A's tile folder and
reused its ECO synthesis, ran the ECO from ``sat_1_cells`` to
``sat_9_clean`` with ``ROUTE_THREADS=8 NUM_THREADS=8``, from 05:23 on
2026-12-25. Its repair logs read::

    ss: setup WNS -53.5 ps, TNS -53.5 ps; hold worst 2.6 ps, TNS 0.0 ps
    repair: 69362 start nets below 180 ps held from repair_design, 1650 nets free
    [INFO RSZ-0038] Inserted 35 buffers in 21 nets.
    ss: setup WNS 5.8 ps, TNS 0.0 ps; hold worst 11.0 ps, TNS 0.0 ps
    route: 133 changed nets and 1345 kept nets beside them lose their wires

and, in the second round on sign-off's extraction of the first route::

    ss: setup WNS -3.2 ps, TNS -3.2 ps; hold worst 8.0 ps, TNS 0.0 ps
    ss: setup WNS 19.7 ps, TNS 0.0 ps; hold worst 8.5 ps, TNS 0.0 ps
    route: 27 changed nets and 173 kept nets beside them lose their wires

``signoff run signoff/ssn_tile_sat.toml --only parasitics,slack`` on the
second route (``second/sat_8_route.odb``; the clean stage found no marker)
gave::

    FAIL  slack        36 of 37 items passed, 289 s
            fail pending/*: nothing fails under the pending row ssn_tile-sat:slack: remove the row
    figures: period_ns=1 setup_slack_ns=0.012191 hold_slack_ns=0.003884

The worst path at SS is still ``lookup_debug_address[4]_reg`` to
``lookup_debug_data[24]_reg``, at +12.2 ps.

=====================================  =========  ================  ==========
Repair                                 Nets       Repair's figure   Sign-off
                                       routed     at SS             at SS
=====================================  =========  ================  ==========
run A, first round                     1,740      +2.1 ps           -37.2 ps
run A, second round, 15 ps margin      394        +18.9 ps          -4.9 ps
trial, first round                     1,478      +5.8 ps           -3.2 ps
trial, second round, 15 ps margin      200        +19.7 ps          +12.2 ps
=====================================  =========  ================  ==========

The routes now take back 7.5 to 9.0 ps of the repair's figure, against 10
to 39 ps before.

Run C
-----

``make signoff ROUTE_THREADS=14 NUM_THREADS=8 SIGNOFF_FLAGS=--record`` of a
clean checkout of f60e374 with an empty build folder, from 05:32 to 08:44
on 2026-12-25. The ECO trial above ran beside it until 07:45, and the two
shared one route lock, so stage times include waits for the other's routes.

The tile: its databases equal run A's through the clock tree
(``4_cts.odb``); from the global route on they differ from run A's in 24
bytes (``5_grt.odb``) and 16 bytes (``5_route.odb``, ``5_eco_repair.odb``),
while the logs of the global route, detailed route and ECO stage equal run
A's line for line but for times. Its hand-off views equal the committed ones
byte for byte, its sign-off figures equal run A's to the last digit, and
sign-off gave::

    SIGNOFF PASS ssn_tile: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` wrote a row equal to the committed one. ``make ir`` gave the same
figures as in run A and failed the keep-out criterion at 31.9 um in the same
way; the other project checks passed.

The ECO (release 1.1.1): every repair and route figure equals the trial's
(``-53.5`` to ``+5.8`` ps in the first round, ``-3.2`` to ``+19.7`` ps in
the second), although its routes ran on 14 threads against the trial's 8.
Sign-off gave::

    FAIL  rebuilt      1 of 4 items passed, 0 s
    FAIL  slack        36 of 37 items passed, 349 s
            fail pending/*: nothing fails under the pending row ssn_tile-sat:slack: remove the row
    SIGNOFF FAIL ssn_tile-sat (not signed off): 28 passed; failed: slack, rebuilt; not applicable: antenna, levels, faults, record

``rebuilt`` compared the committed views of dd62a6b's layout, so 180 to 210
Liberty entries a corner differed (the LEF was equal). The pending row and
those views were the only failures, and both are replaced since.

=====================================  ====================  ====================
Figure, release 1.1.1                  dd62a6b on run A      run C (f60e374)
=====================================  ====================  ====================
setup, ``func``, SS / TT / FF          -4.9 / +243.8 /       +12.2 / +251.6 /
                                       +281.6 ps             +290.0 ps
worst setup path at SS                 the ring's lookup     the same path,
                                       read, -4.9 ps         +12.2 ps
hold, SS / TT / FF                     +15.9 / +9.3 /        +10.2 / +8.7 /
                                       +3.9 ps               +3.9 ps
worst slew                             179.0 ps, SS          178.7 ps, SS, on an
                                                             ICG enable pin
output setup at SS, ``src_ready``      +151.6 ps             +134.2 ps
cells added / nets rerouted            1,022 / 4,608         1,138 / 4,745
``clk`` port-register skew, SS         39.2 ps               40.1 ps
power over the virus steps, SS         81.44 mW              81.43 mW
sign-off IR, VDD / VSS                 1.86% / 2.17%         1.86% / 2.17%
``make ir`` at 1.25x, VDD / VSS        1.73% / 2.10%         1.70% / 2.10%
wire length                            566,512 um            563,691 um
=====================================  ====================  ====================

``frozen`` passed 11 of 11 with the committed exception table, which
``eco/frozen_except.py`` writes again unchanged from run C's cell table
(395 swept cells, 21 new flops). The project checks ``scan-shift`` (17
chains), ``four-state``, ``check-layout``, ``check-clock`` and
``sat-timing`` passed; ``make ir`` passed its drop limits and failed the
keep-out criterion at 31.9 um, as on the tile. The ECO's input arcs move
back towards release 1.0.2's: ``coef_valid``'s setup at SS is 234.9 ps, against
233.8 ps in release 1.0.2 and 210.2 ps on dd62a6b's layout, within the
coefficient ports' 500 ps budget, which sign-off's ``constrained`` checks,
and the output setup at ``src_ready`` is +134.2 ps against release 1.0.2's
+139.9 ps.

Judging run of cfac396
----------------------

On a clean checkout of cfac396, which holds run C's ECO views and row and
no pending row for the ECO's slack, ``signoff run`` of each design on run
C's build folder (``-j 7`` each, side by side, from 08:45) gave::

    SIGNOFF PASS ssn_tile: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ssn_tile-sat: 31 passed; not applicable: antenna, levels, faults

``record`` and ``rebuilt`` passed on both, and ``frozen`` 11 of 11 on the
ECO. The figures are run C's. Neither release is declared, since ``make
ir`` fails the keep-out criterion on both layouts.

Judging run of 3101d52
----------------------

On a clean checkout of 3101d52, which changes from cfac396 only documents,
a comment of the bench and ``scripts/power_map_without.py``, with run C's
build folder: the tile's sign-off (``signoff run signoff/ssn_tile.toml -j
8``, the command of ``make signoff``, 11:06 to 11:24) and then, after ``make
sat-source`` had patched the sources again, the ECO's (``signoff run
signoff/ssn_tile_sat.toml -j 6``, 11:45 to 12:08, beside a run of ``.ci/run``)
gave::

    SIGNOFF PASS ssn_tile: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ssn_tile-sat: 31 passed; not applicable: antenna, levels, faults

with run C's figures (setup +24.9 and +12.2 ps at SS, hold +3.7 and +3.9 ps
at FF). The tile's sign-off was started by ``make -n signoff``, whose
recipe runs its sign-off commands even under ``-n``; the ECO's sign-off
started by that recipe ended without a verdict when the make ended, and is
not counted. ``.ci/run`` on a clean clone of 3101d52 with an empty
``HOME`` passed in 1,438 s.

Keep-out: what the peak turns on
--------------------------------

``scripts/power_map_without.py`` bins run C's power-virus map of ``make
ir`` as ``scripts/power_map.py`` does, with a set of cells left out, and
gives the hottest window overall, the hottest within 25 um of the
keep-out, and the margin of the second over the hottest window beyond 25
um. With the cells of 0 to 30 um in both axes left out (1,236 cells, 14.8
uW) it gives the same peak as ``make ir``, (122, 216) um and 4.998 mW.
Run on run C's map (``build/ssn_tile/ir``) with ``--limits
signoff/ssn_tile.limits.toml``::

    --without '^clkbuf_3_' --box 97 233 153 263   6 cells, 134.2 uW    peak (126, 208), 23.8 um; margin +31.1 uW over (126, 211)
    --without '^clkbuf_3_[3-7]__f_clknet_tap_6'   5 cells              peak (127, 211), 26.9 um; margin -5.6 uW
    --without '^clk'                              724 cells, 5,988.6 uW  peak (122, 215), 30.9 um; margin -44.3 uW
    --without '^u_sequencer' --box 90 233 160 263 1,035 cells, 80.3 uW peak (122, 216), 31.9 um; margin -18.9 uW
    --without . --box 90 233 160 237              5,222 cells, 194.4 uW  peak (126, 208), 23.8 um; margin +57.0 uW

So the six BUFx24 buffers of the clock taps' third level north of the
stores move the peak, but a map without any clock cell at all still has
its peak at (122, 215) um, 44.3 uW ahead of the best window within 25 um:
the logic alone decides the miss, and a clock tree that moved those
buffers away would leave a margin of about 31 uW, 0.6% of the window's
power.

The cause is the floorplan's geometry. Only windows that hold both stores
reach the plateau, and they are centred at y = 207.6 to 224.0 um; of
these, only the ones centred at y = 207.6 to 209.2 um lie within 25 um of
the keep-out's centre. Moving such a window north trades a strip along its
south edge, half of which (25 of 50 um) is the empty keep-out, for a full
strip north of the stores, where the sequencer's registers and the control
logic fill every row up to the stores' halo (194.4 uW in the 4 um strip
at y = 233 to 237 um). The window at the keep-out wins only while the
keep-out's flanks draw about twice the power per area of the strip north
of the stores, and the two differ by about 1% of the window's power. In
release 1.0.1's layout, of the RTL before the mends, it won (24.0 um); the
two layouts' maps were not compared cell by cell.

Two trials of the clock tree were run on run C's placement
(``3_place.odb``) with a scratch copy of ``flow/clock_gates.tcl``, not
committed, that moves the origin of the clock taps' rows from the core's
lower edge (taps in rows from y = 5.94 um, so that one row spans y = 205.94
to 245.94 um across the stores) to a given edge; each built the tree stage
(``4_1_tree.odb``, ``NUM_THREADS=4``) and the power map of that database
with placement estimates and run C's virus activity. The same map of run
C's own tree stage gives (122, 216) um, 4.985 mW, 31.9 um, as ``make ir``
gives on the final layout, and of its placement (122, 215) um, 30.9 um::

    rows from the stores' north edge (y = 232.56 um)   peak (126, 223) um, 4.960 mW, 38.8 um
    rows from the stores' south edge (y = 198.96 um)   peak (122, 223) um, 4.997 mW, 38.9 um

Both moved the peak further north: the first put the north taps' subtrees
across the strip north of the stores, the second took tap 7's subtree
away from the keep-out's flanks. Neither went further than the tree.

Neither trial of the clock tree moved the logic's lead: with the whole
clock left out the criterion still fails, and with every clock buffer north
of the stores left out it would hold by 0.6% of a window's power. The
logic north of the stores was taken up next, at global placement (below).
Stores that flanked the keep-out were not tried, since the architecture
places the stores in the north strip and the monitor's place is the
chip's.

Keep-out: the room north of the stores
--------------------------------------

The what-ifs above show that the miss turns on the logic within about 16 um
north of the stores, against the keep-out's flanks, and that only a sliver
of the plateau (windows centred at y = 207.6 to 209.2 um) lies within 25
um. Global placement therefore fills the part north of the stores of the
50 um windows that hold both stores (x = 93.4 to 156.6 um, y = 234.7 to
249.0 um on this floorplan) to at most ``NORTH_ROOM_DENSITY`` percent,
through a partial placement blockage that exists only during global
placement, as the room between the stores' pin edges does
(``flow/place_global.tcl``). The logic that sat there spreads north of
y = 249 um and to the sides, beyond every window that holds both stores.

Two trials ran on a clone of 75eb907 with the change, from run C's
floorplan and grid (``3_pdn.odb`` and the stages before it copied from run
C's folder, so that their content stamps kept them), through the global
route at ``NUM_THREADS=4``, the room filled to a half and to a quarter.
Each power map is ``scripts/power_map.tcl`` with placement estimates and
run C's virus activity, read by ``scripts/power_map_without.py`` with the
cells of 0 to 30 um in both axes left out::

    half, placement      peak (131, 208) um, 4.598 mW, 24.5 um; margin +1.6 uW over (131, 209)
    half, clock tree     peak (128, 208) um, 4.912 mW, 24.0 um; margin +14.9 uW over (128, 210)
    half, after repair   peak (128, 208) um, 4.912 mW, 24.0 um; margin +14.9 uW over (128, 210)
    quarter, placement   peak (123, 208) um, 4.660 mW, 23.9 um; margin +31.8 uW over (123, 210)
    quarter, clock tree  peak (123, 208) um, 5.056 mW, 23.9 um; margin +44.9 uW over (123, 210)
    quarter, after repair peak (123, 208) um, 5.059 mW, 23.9 um; margin +43.6 uW over (123, 210)

against run C's (122, 215) um, 30.9 um at placement and (122, 216) um, 31.9
um at the tree stage. Timing and routing of the three::

                          placement (ideal clocks)   global route, SS         hold, FF   overflow  wire
    run C                 -50.2 ps, -208.1 ps        -9.5 ps, -37.1 ps        -6.6 ps    0         694,885 um
    half                  -46.4 ps, -343.4 ps        -13.4 ps, -116.3 ps      -0.9 ps    0         696,505 um
    quarter               -53.1 ps, -761.5 ps        -9.6 ps, -55.5 ps        -3.0 ps    0         702,194 um

The quarter's worst placement paths add the sequencer's operand entry
(``u_sequencer.operand_entry[5]_reg``, -50.5 ps) to the lane products that
lead in run C; after the clock tree's repair its setup at SS is +2.4 ps
(run C +1.6 ps), with 1,136 hold buffers (run C 922). The quarter keeps
three times the half's margin at the tree stage, 0.9% of the window's
power against 0.3%, so the flow takes the quarter (c6f4818).

Run D
-----

``make signoff ROUTE_THREADS=14 NUM_THREADS=8 SIGNOFF_FLAGS=--record`` of a
clean checkout of c6f4818 (the room north of the stores filled to a
quarter) with an empty build folder, from 13:18 on 2026-12-25. Its
databases equal the quarter trial's through the clock tree, and the tile
reached GDS at 14:14 (detailed route 1,259 s, 7 passes, 13,644 markers
after the first; ECO route 741 s). The release 1.1.1 ECO that followed was
stopped in its repair route once the tile's failures were read.

``make ir`` passed, the keep-out criterion included::

    power map: hottest 50 um window centred at (123.0, 208.0) um, 5.019 mW, 2.008 uW/um2
    power map: keep-out centre 23.9 um from the peak window's centre (dx +1.9, dy -23.8), at most 25 um  PASS
    VDD 1.25 x: worst   9.35 mV  1.48%, ... at (147.58, 226.53) clkbuf_0_clknet_tap_3  PASS (limit 3%)
    VSS 1.25 x: worst  10.52 mV  1.67%, ... at (103.52, 226.26) clkbuf_0_clknet_tap_7  PASS (limit 3%)

and ``scripts/power_map_without.py`` puts the best window beyond 25 um at
(123, 210) um, 19.1 uW behind. Setup at SS rose to +29.2 ps and hold at FF
kept +4.2 ps, but sign-off failed ``clocks`` (and ``rebuilt``, against run
C's views)::

    fail port_skew/func/SS/clk: 0.077167 ns (at most 0.05), gen_lane[0].u_lane.local_address[8]_reg/CLK at 0.3125, mean 0.3897; 2 of 417 port registers over

and ``make check-clock`` failed the spread::

    FAIL clk spread at ss: 141.1 ps over 14345 flops, limit 100 ps
    PASS clk hold skew at ff: +49.3 ps worst over 998 paths, bank_address[1]_reg/CLK to gen_lane[3].u_lane.local_address[1]_reg/CLK, limit +50 ps

The arrivals of every flop of ``clk`` on sign-off's SS extraction (an
OpenSTA probe, not committed) show two groups apart from the rest. The 12
flops behind lane 0's command gate (``gen_lane[0].u_lane.u_command_gate.u_icg``)
arrive at 333.9 to 335.0 ps, and one of them ends chain 1, the subtree
order putting every chain's earliest flop last. The 52 flops behind lane
2's three multiplier gates and lane 3's command gate, at x = 137 to 151 um
and y = 16 to 49 um, arrive at 469.5 to 475.0 ps, against a mean of 418.4
ps. The taps are balanced on placement estimates, and run C's flops spread
over 367.4 to 435.0 ps. The speed grade met the same two failures and
mended them with two settings that the tile had left off, which the tile
now takes:

- ``SCAN_END_WINDOW`` 15 ps, so that a chain end further than that from
  its chain's mean arrival is swapped for a flop within half of it,
- ``ECO_CLOCK_WINDOW`` 30 ps, so that the ECO puts delay cells in front of
  each leaf group whose earliest flop lies more than that before the mean.
  With the latest flops 56.6 ps after the mean, the grade's 40 ps would
  leave the spread at about 97 ps by the ECO's estimate on run D's layout,
  and 30 ps at about 87 ps (14 delay cells in front of 9 leaf cells).

The late group is not moved by either, so the hold skew at FF, 0.7 ps
inside its limit, is not mended by them.

Run E and probe F
-----------------

Run E is ``make signoff ROUTE_THREADS=14 NUM_THREADS=8
SIGNOFF_FLAGS=--record`` of a clean checkout of a14821f (both settings)
with a copy of run D's build folder, whose stages through placement its
content stamps kept, from 14:57. The chain order swapped 17 chain ends, for
example chain 1's ``gen_lane[0].u_lane.local_address[8]_reg`` (391.3 ps on
placement estimates) for ``gen_lane[0].u_lane.local_write_data[37]_reg``
(459.9 ps, chain mean 462.0 ps) 21.2 um away, and the ECO put 15 delay
cells in front of 10 leaf cells. Sign-off passed ``clocks`` (port skew 22.6
ps at SS over 420 port registers), ``make check-clock`` passed with a spread
of 86.1 ps and a hold skew of +47.7 ps at FF, and ``make ir`` kept the
keep-out 23.9 um from the hottest window. Setup at SS kept +23.5 ps and
hold at FF +4.0 ps. Sign-off failed ``electrical``::

    fail slew/func/SS: 29 pins over; worst _064926_/A2 0.2257 ns (at most 0.2), _064928_/A2 0.2256 ns (at most 0.2)
    fail slew/func/FF: 33 pins over; worst _064926_/A2 0.2483 ns (at most 0.2), _064928_/A2 0.2483 ns (at most 0.2)

The pins are loads of ``net8490``, which a BUFx24 from the placement's
repair (``place8490``) drives to 67 AO21 inputs. The ECO's own report
showed the same pins at 248.3 ps before and after its repair, and its
``repair_design`` repaired two other nets. Run D's route of the same net
had no pin over the limit. Why the repair left this net is not found. The
release 1.1.1 ECO of run E was stopped in its repair.

Probe F ran the ECO stage alone, with ``ECO_CLOCK_WINDOW`` at 30 ps and the
chain ends left as they were, on a copy of run D's build folder, at
``NUM_THREADS=4`` and ``ROUTE_THREADS=8``, then sign-off's extraction
alone and ``make check-clock``::

    clk: 14 delay cells in front of 9 leaf cells; earliest group at about 388.9 ps by 15 ps a cell, spread about 87.1 ps (estimate, before repair and routing)
    PASS clk spread at ss: 85.7 ps over 14345 flops, limit 100 ps
    PASS clk hold skew at ff: +48.5 ps worst over 1000 paths, bank_address[1]_reg/CLK to gen_lane[3].u_lane.local_address[1]_reg/CLK, limit +50 ps

Its ECO reported no pin over the slew limit. Since the delay cells in front
of lane 0's command gate also move chain 1's end, the chain-end swap was
taken out again (d1fcaf6).

Run G
-----

``make signoff ROUTE_THREADS=14 NUM_THREADS=8 SIGNOFF_FLAGS=--record`` of a
clean checkout of d1fcaf6 with a copy of run D's build folder, from 16:42
on 2026-12-25. Its content stamps kept run D's stages through the detailed
route, so the layout is run D's with the ECO stage rebuilt: 14 delay cells
in front of 9 leaf cells, as in probe F, then 57 hold and slew cells, and
1,189 nets routed with no marker in 925 s. Sign-off of the tile gave::

    SIGNOFF FAIL ssn_tile (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

``rebuilt`` compared run C's views, which that commit still held. Every
project check passed, ``make ir`` with the keep-out 23.9 um from the
hottest window (19.1 uW ahead of the best window beyond 25 um) and ``make
check-clock`` with a spread of 85.7 ps at SS. The views, the row of
``runs/signoff.csv`` and the pictures come from this run.

=================================  ====================  ====================
Figure                             run C (f60e374)       run G (d1fcaf6)
=================================  ====================  ====================
setup, ``func``, SS / TT / FF      +24.9 / +250.5 /      +29.2 / +245.2 /
                                   +289.4 ps             +289.5 ps
hold, SS / TT / FF                 +6.1 / +5.5 /         +15.8 / +8.3 /
                                   +3.7 ps               +4.2 ps
worst slew                         195.7 ps, SS          198.4 ps, SS, on an
                                                         ICG enable pin
port-register skew, SS / TT / FF   39.3 / 27.0 / 20.4    24.8 / 20.5 / 18.5
                                   ps                    ps
``clk`` insertion at SS            367.4 to 435.0 ps     389.1 to 474.9 ps
flop spread at SS                  67.6 ps               85.7 ps
hold skew at FF (limit +50 ps)     +27.4 ps              +48.5 ps
power over the virus steps, SS     81.31 mW              81.43 mW
sign-off IR, VDD / VSS             1.87% / 2.16%         1.72% / 2.03%
``make ir`` at 1.25x, VDD / VSS    1.70% / 2.10%         1.48% / 1.67%
keep-out to hottest 50 um window   31.9 um (limit 25)    23.9 um
wire length                        552,918 um            560,277 um
cell area                          12,006.7 um2          12,015.0 um2
scan_en slew at SS                 123.3 ps              124.4 ps
=================================  ====================  ====================

The quarter-filled room lowers the drop as well as moving the peak, since
the cells that it moves north were the densest beside the stores. The
slew, hold-skew and keep-out figures keep small margins (0.8%, 1.5 ps and
about 0.4% of the window's power).

Release 1.1.1's ECO of run G started from this layout at 16:58.

Judging run of 77d0150
----------------------

``signoff run signoff/ssn_tile.toml -j 7 --release -D build=<run G's build
folder>`` of a clean checkout of 77d0150 (run G's views, row and pictures,
and an empty ``signoff/pending``), from 17:31 on 2026-12-25, while run G's
ECO of release 1.1.1 ran beside it::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ssn_tile: 30 passed; not applicable: frozen, antenna, levels, faults

``.ci/run`` on a clean clone of 1a57206, which adds only documents to
77d0150, with an empty HOME passed in 1,066 s.

Run H
-----

``make signoff ROUTE_THREADS=14 NUM_THREADS=8 SIGNOFF_FLAGS=--record`` of a
clean checkout of 39cfeb7 with an empty build folder, from 15:41 on
2026-12-26. From 16:58, run I shared its route lock, so stage times include
waits for run I's routes.

The tile: the global route took 635 s, the detailed route 1,602 s (13,644
markers after the first pass, as in run D, and 0 after the seventh), and the
ECO stage put the 14 delay cells of run G in front of the same 9 leaf cells
and routed 1,189 nets with no marker in 1,028 s. Its hand-off views equal
the committed ones (run G's) byte for byte, the row that ``record`` wrote
equals the committed one, and sign-off gave::

    SIGNOFF PASS ssn_tile: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every project check passed, with run G's figures: ``make ir`` put the
keep-out 23.9 um from the hottest window and gave 1.48% on VDD and 1.67% on
VSS at 1.25 times, and ``make check-clock`` a spread of 85.7 ps at SS and a
hold skew of +48.5 ps at FF.

Release 1.1.1's ECO on this layout swept 396 cells and added 1,133, with 21
new flops and 4,830 nets rerouted; its second repair round found no marker
to clean. Its sign-off, with the committed frozen exceptions and views of
run C's layout, gave::

    FAIL  rebuilt      1 of 4 items passed, 1 s
            fail views/sat/ssn_tile_ff.lib: 1682 entries differ from build/ssn_tile_sat/../handoff-sat/ssn_tile_ff.lib: ssn_tile/clk/capacitance (17.2409 against 19.1995), ...
    FAIL  frozen       9 of 11 items passed, 392 s
            fail placement: 21 changes: place10983 (removed), place11001 (removed), place11002 (removed), place11554 (removed), place11555 (removed) and 16 more
            fail listed: 20 frozen.except names that match no change: place10928, place10954, place10955, place10956, place11529 and 15 more
    SIGNOFF FAIL ssn_tile-sat (not signed off): 28 passed; failed: frozen, rebuilt; not applicable: antenna, levels, faults, record

The swept cells include repair buffers of the tile's placement, whose
names follow the tile's layout: of the 396, 21 differ from run C's. The
``frozen`` lines equal the ones reported from a clean ``make signoff`` of
39cfeb7 on other machines, so the layout repeated there. ``eco/frozen_except.py``
on run H's cell table gave the exceptions of 51ab8b8, and run H's views and
row are committed in 5e42abc and 876d78e. Every other check passed, with
setup +19.9 ps at SS on ``u_config.step_count`` and hold +4.1 ps at FF,
and so did every project check of the ECO: ``make ir`` at 1.25 times gave
1.49% on VDD and 1.67% on VSS with the keep-out 23.9 um from the hottest
window, and ``make check-clock`` a spread of 85.8 ps at SS and a hold skew
of +47.8 ps at FF. The make stopped with an error from the ECO's
sign-off, at 20:41, after 13,339 s of stages.

=================================  ====================  ====================
Figure (release 1.1.1)             run C (f60e374)       run H (39cfeb7)
=================================  ====================  ====================
setup, ``func``, SS / TT / FF      +12.2 / +251.6 /      +19.9 / +245.7 /
                                   +290.0 ps             +286.4 ps
hold, SS / TT / FF                 +10.2 / +8.7 /        +14.8 / +7.4 /
                                   +3.9 ps               +4.1 ps
worst slew at SS                   178.7 ps              179.1 ps
port-register skew, SS / TT / FF   40.1 / 27.6 / 20.7    25.7 / 19.8 / 18.0
                                   ps                    ps
cells added / swept                1,138 / 395           1,133 / 396
nets rerouted                      4,745                 4,830
power over the virus steps, SS     81.43 mW              81.57 mW
sign-off IR, VDD / VSS             1.86% / 2.17%         1.73% / 2.03%
wire length                        563,691 um            572,904 um
=================================  ====================  ====================

Run I
-----

``make signoff ROUTE_LOCK=<run H's route lock>`` (the default thread counts,
14 and 8, and no ``--record``) of a clean checkout of 51ab8b8, which adds
the regenerated exceptions to 39cfeb7, with an empty build folder, from
16:58 on 2026-12-26. The shared lock kept the two runs' detailed routes
apart, since each peaks near 25 GB. Its detailed route gave 13,644 markers
after the first pass, as run H's, and the tile's sign-off gave::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ssn_tile: 30 passed; not applicable: frozen, antenna, levels, faults

Run I was then stopped at 19:34, its ECO of release 1.1.1 having been
stopped at 19:06 in its first route, which held the lock that run H's
second repair route waited for. Its project checks and its ECO did not
run to their end.

Judging runs of 5e42abc and 876d78e
-----------------------------------

``signoff run signoff/ssn_tile_sat.toml -j 7 --release`` of a clean
checkout of 5e42abc (the regenerated exceptions and run H's views of
release 1.1.1, run C's row) with ``build`` linked to run H's build folder,
from 19:48 on 2026-12-26, beside run H's own sign-off of the ECO::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    SIGNOFF PASS ssn_tile-sat: 31 passed; not applicable: antenna, levels, faults

On a clean checkout of 876d78e, which adds run H's row of release 1.1.1,
``signoff run -j 7 --release`` of each design, side by side, from 20:15 on
run H's build folder, gave::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ssn_tile: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       11 of 11 items passed, 484 s
            note: placement: frozen.except allows 396 changes
            note: clock_tree: frozen.except allows 21 changes
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ssn_tile-sat: 31 passed; not applicable: antenna, levels, faults

``.ci/run`` on a clean clone of 162f87a, which adds only documents to
876d78e, with an empty HOME passed in 1,664 s.

Run J
-----

``make signoff`` (the default thread counts, 14 and 8, and no ``--record``)
of a clean checkout of 74c3875, which holds the regenerated exceptions,
views and row of release 1.1.1, with an empty build folder and no other run
on the machine, from 21:53 on 2026-12-26 to 01:42 on 2026-12-27. Make ended
with status 0, after 8,595 s of the tile's stages and 9,616 s of release
1.1.1's.

The tile repeated run H: the detailed route gave 13,644 markers after the
first pass and 0 after the seventh (1,745 s), and the ECO route took 1,157
s. Its sign-off gave::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ssn_tile: 30 passed; not applicable: frozen, antenna, levels, faults

and every project check passed with run H's figures: ``make ir`` at 1.25
times 1.48% on VDD and 1.67% on VSS with the keep-out 23.9 um from the
hottest window, ``make check-clock`` a spread of 85.7 ps at SS and a hold
skew of +48.5 ps at FF.

Release 1.1.1's ECO on that layout, with the committed exceptions, views
and row, gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       11 of 11 items passed, 334 s
            note: placement: frozen.except allows 396 changes
            note: clock_tree: frozen.except allows 21 changes
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ssn_tile-sat: 31 passed; not applicable: antenna, levels, faults

Its sign-off figures equal run H's row (``record``), and every project
check of the ECO passed: ``make ir`` at 1.25 times 1.49% on VDD and 1.67%
on VSS with the keep-out 23.9 um from the hottest window, and ``make
check-clock`` a spread of 85.8 ps at SS and a hold skew of +47.8 ps at FF.
The ECO's three routes took 1,845, 1,366 and 1,285 s.

``.ci/run`` on a clean clone of 951c88d, which adds only documents to
74c3875, with an empty HOME passed in 1,871 s.

Not run
-------

- The speed grade was not laid out from the mended RTL.
- The cause of run E's slew miss on ``net8490``, which the ECO's
  ``repair_design`` left, is not found.
