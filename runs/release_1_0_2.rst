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
stores' halo. No attempt to move the peak was made on this layout, and the
miss stands in ``signoff/pending``.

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
through the lookup's read multiplexer to ``lookup_debug_data``), whose cells
the ECO did not change. The repair had sized three of the path's buffers to
SLVT, and the buffer that drives 23 of the multiplexer's inputs
(``place10873``) could not grow in place. Why the route loses that much on
these nets was not found: the nets of the path that were routed again, and
the repair's estimate of their wires against the routed ones, were not
compared. Release 1.1.1 therefore misses setup at SS by 4.9 ps on 3
endpoints, and ``signoff/pending`` lists it.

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

Judging run
-----------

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

Not run
-------

- No whole ``make signoff`` of a clean checkout with an empty build folder
  reached sign-off: run B was killed in the tile's ECO route.
- The speed grade was not laid out from the mended RTL.
