Designed clock tree and chains restitched by location
=====================================================

The stock tree of the second clean run (commit a425501) spread flop insertion
over 234 ps at SS at the tree stage, and 220 ps at sign-off. The builder put
the 576 clock gates early on the tree, built a subtree of one to three levels
below each, and padded the free register tree with a chain of delay buffers
to meet them. The chains, restitched in order of clock arrival to keep shift
hold, grew from 40 to 69 mm of wire, and hold repair added 6,334 buffers at
the tree stage and 7,028 by global route.

Structure
---------

The tree is now built in two parts (``flow/clock_gates.tcl``,
``flow/cts.tcl``). Every flop is clocked through exactly one stage-one cell,
a clock gate or a ``BUFx4f`` for free flops, placed at the centre of a group
of at most ``CLOCK_GROUP_SINKS`` flops within a half-perimeter of
``CLOCK_GROUP_SPAN`` um, found by halving the longer side of a gate's flops
until every group fits. A gate with more than one group is cloned, with the
gate's enable and test enable on every clone. The tree builder is then given
only the port nets (``clock_tree_synthesis -clk_nets {clk ring_clk}``), so it
balances the stage-one inputs and leaves the nets below them alone. After
the tree the SRAM buffers are hung on the tree path above the nearest
stage-one cell (``flow/macro_clock.tcl``), and each chain keeps its flops and
is stitched again in its walk over the legalized places
(``flow/scan_order.tcl``).

Both runs below start from the placed database of the second clean run
(``3_place.odb`` of a425501, 64-row descriptor table), so they compare the
trees alone. Figures are from ``scripts/clock_report.tcl`` on the database
after the tree stage, with placement parasitics.

Runs
----

The first run (group of at most 16 flops within 24 um, ``ICGx2``) cloned 1,666
gates into 2,239 gates and 189 free-flop buffers. Its spread at SS was 80 ps,
but 313 gates drove their flops with more than 60 ps of slew at SS (91.5 ps
worst, 61.0 ps at TT), because an ``ICGx2`` drove up to 16 flops, and 203
groups held a single flop. The ``ICG`` cells all load their clock input with
2.27 fF, whatever their drive, so the second run used ``ICGx4`` and groups of
32 um (1,347 clones, 1,927 gates and 190 buffers). Its gates drive their
flops with at most 41.3 ps of slew at TT, and the stage's delay runs from
16.1 to 34.5 ps at TT (mean 24.1 ps), against 15.4 to 25.7 ps for the
buffers.

The clones load the enables and test enables of their gates. Timing repair
after the tree found up to 679 ps of slew on them, so ``repair_design`` now
runs after the stage-one cells are placed and before the tree is built; the
second run predates that line and relied on the repair after the tree.

=============================================  ==============  ==============
Figure, after the tree stage, placement RC     stock tree      designed tree
=============================================  ==============  ==============
flop insertion at SS (ps)                      385.7 to 620.2  375.2 to 442.6
spread at SS, TT and FF (ps)                   234.4, 191.3,   67.3, 57.8,
                                               167.0           52.8
local setup skew, worst at SS (ps)             -62.0           -28.9
local hold skew, worst at FF (ps)              +49.9           +24.5
SRAM pins from the flops' mean at SS (ps)      -116.9 to       -123.4 to
                                               -101.3          -96.8
hold before repair at SS, worst and TNS (ps)   -173.0,         -52.9,
                                               -32,471.8       -7,990.1
hold buffers after the tree's repair           6,334           2,572
cells after the tree's repair                  81,340          76,104
scan chain wire, 16 chains of clk (mm)         69.0            43.3
=============================================  ==============  ==============

The chains stitched by location before the tree held 39.8 mm; the walk after
the tree adds 3.5 mm as cells move in legalization.

Global routing of the second run (``global_route.tcl`` with its repair, 8
threads, 24 min), against that of the second clean run::

    ss: setup WNS -7.8 ps, TNS -109.6 ps; hold worst 17.3 ps, TNS 0.0 ps
    ff: setup WNS 245.8 ps, TNS 0.0 ps; hold worst 2.3 ps, TNS 0.0 ps
    cells 76701, area 13344.1 um2, SLVT 0.4%, buffers 9607, of them hold buffers 2969

=============================================  ==============  ==============
Figure at global route, after repair           stock tree      designed tree
=============================================  ==============  ==============
setup WNS and TNS at SS (ps)                   -27.8, -912     -7.8, -109.6
hold, worst of SS and FF (ps)                  -22.8           +2.3
hold buffers                                   7,028           2,969
cells                                          82,121          76,701
wire (um), overflow                            773,580, 0      730,856, 0
bin density, 10 um, 99th percentile and max    0.65, 0.68      0.57, 0.63
=============================================  ==============  ==============

The density figures are from ``scripts/density_map.py`` (cell area over the
free row area of each 10 um bin). On the second clean run's first routing
pass the router's markers rose steadily with the density of their bin, from
35 a bin at 0.3 to 0.4 to 74 a bin at 0.6 to 0.7, and 43% of them lay between
y = 180 and 240 um, where the bins are no fuller than elsewhere
(``scripts/route_markers.py``). The markers show no density
at which routing breaks down, so the script's limit of 0.80 is not derived
from the router. It sits above the densest bin of either run and only
guards against a placement that packs a region, and no partial blockage was
added.

Taps and their balance
----------------------

The whole run of the 32-row netlist with the keep-out at its new place
(``runs/route_passes.rst``) built the same structure with a spread of 124
ps at SS, a local setup skew of -92.8 ps and SRAM pins up to 166.6 ps before
the flops' mean. A late gate's path ran from the root at (125.2, 138.8) um
down the east side of the middle channel to a branch at (151.7, 36.2) um and
back up through a repeater at (200.3, 111.2) um to a leaf buffer at (174.7,
178.7) um, 452 ps at its input against a mean of 375 ps: the builder's H-tree
split the stage-one cells, which fill the channels' upper halves and the
north strip, at region centres far from them.

The stage-one cells of ``clk`` now hang on taps, one for each 40 um square
that holds any (42), and the builder is given the port net and the 42 tap
nets. Every tap's subtree came out two levels deep and the trunk three, but
the taps' flops still arrived 263 to 368 ps on average, from region to
region (third run, spread 107 ps at SS). Each early tap then gets buffers in
front of it, one for each 15 ps that it leads the latest tap: 103, 39 and 10
buffers in three rounds took the taps' means to 360 to 383 ps (fourth run).
All three start from the placed database of that whole run:

=============================================  ========  ========  ========
Figure, after the tree stage, placement RC     no taps   taps      balanced
=============================================  ========  ========  ========
flop insertion at SS (ps)                      368.1 to  349.2 to  418.3 to
                                               492.1     456.5     472.5
spread at SS, TT and FF (ps)                   124.1,    107.2,    54.2,
                                               107.7,    91.2,     43.9,
                                               98.5      82.5      44.3
local setup skew, worst at SS (ps)             -92.8     -62.9     -25.6
local hold skew, worst at FF (ps)              +89.0     +60.2     +31.6
SRAM pins from the flops' mean at SS (ps)      -166.6 to -175.0 to -81.4 to
                                               -65.6     -73.7     -57.7
=============================================  ========  ========  ========

The balanced tree meets every limit of the specification's clock table at
every corner on placement parasitics. Through the tree's repair and global
routing with its repair (commit 59cd993, the fourth run's settings in a
clone that took the whole run's placed database), with global-route
parasitics::

    clk      14470 flops: insertion 448.3 mean, 411.9 to 471.1, spread 59.2            (SS)
    clk      539 setup paths: local skew -31.4 worst (capture minus launch)             (SS)
    clk      1000 hold paths: local skew +31.1 worst (capture minus launch)             (FF)
    clk         10 SRAM pins: -89.6 to -63.2 from the flops' mean                        (SS)
    ss: setup WNS -7.6 ps, TNS -30.4 ps; hold worst 10.2 ps, TNS 0.0 ps
    ff: setup WNS 240.4 ps, TNS 0.0 ps; hold worst -5.9 ps, TNS -55.3 ps
    cells 72820, area 12471.5 um2, SLVT 0.8%, buffers 9856, of them hold buffers 3239

Global routing had no overflow and 696,101 um of wire. The 152 tap buffers
cost no hold buffers against the unbalanced tree of the whole run (3,239
against 3,135 at global route, 2,880 against 2,915 after the tree).

Sign-off on the balanced taps
-----------------------------

The balanced taps' layout was routed to convergence (runs/route_passes.rst,
"Second converged route"), finished without the ECO stage and judged by
sign-off's ``parasitics``, ``slack``, ``clocks`` and ``electrical`` alone
(commit 8e0ebb2, ``signoff run --only``), then by ``make check-clock`` on
sign-off's extraction::

    port_skew/func/SS/clk pass 0.0301 ns (at most 0.05); 0 of 419 port registers over
    port_skew/func/TT/clk pass 0.020496 ns (at most 0.05); 0 of 419 port registers over
    port_skew/func/FF/clk pass 0.019564 ns (at most 0.05); 0 of 419 port registers over
    slew/func/TT pass 41.789 ps (at most 60); 0 of 14680 pins over
    PASS clk insertion at ss: flops 367.6 to 432.2 ps, mean 406.0, SRAM pins up to 357.2, limit 550 ps
    PASS clk spread at ss: 64.6 ps over 14470 flops, limit 100 ps
    PASS clk SRAM pins at ss: 10 of 10 pins, -93.1 to -48.8 ps from the flops' mean
    PASS clk setup skew at ss: -28.2 ps worst over 658 paths, limit -50 ps
    PASS clk hold skew at ff: +30.7 ps worst over 1000 paths, limit +50 ps
    clock check: 0 failed

============================================  =============  ============  ============
Figure, sign-off extraction                   second clean   third whole   balanced
                                              run            run           taps
============================================  =============  ============  ============
flop insertion at SS (ps)                     355.5 to 575.7 320.8 to      367.6 to
                                                             422.0         432.2
spread at SS (ps)                             220.2          101.2         64.6
port-register skew, SS, TT, FF (ps)           103.0, 91.0,   55.6, 52.1,   30.1, 20.5,
                                              86.2           49.8          19.6
clock-pin slew at TT, worst (ps)              73.9           39.9          41.8
local setup skew at SS, hold skew at FF (ps)  -76.5, +74.1   -74.4, +37.2  -28.2, +30.7
setup at SS, TT, FF in func (ps)              +19.1, +185.3, +26.4,        +25.9,
                                              +265.0         +257.7,       +242.1,
                                                             +302.0        +286.4
hold at SS, TT, FF (ps), without ECO          -13.0, -14.9,  -15.7, -13.4, +6.5, +1.5,
                                              -24.3          -13.9         -7.5
============================================  =============  ============  ============

Every item of sign-off's ``clocks`` and ``electrical`` passes on this
layout, and only 25 hold endpoints miss, at FF (-7.5 ps worst, from
``u_result_out.gen_buffer[1].gen_slot[5].value[28]_reg/QN`` to a scan input),
which the ECO stage is there to repair. No whole run has yet judged this
layout's routing, DRC, LVS, power and IR.

Open points
-----------

The gates' delay grows with their group (14 ps for one flop, 35 ps for 16
at TT), which is most of the spread left within a tap. On the second run at global
route, a throw-away script that takes every register behind an input port
or ahead of an output port put them at most 39 ps from the flops' mean at SS
(none over 50 ps), against up to 103 ps in the second clean run's sign-off.
