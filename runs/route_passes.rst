Detailed routing with its passes
================================

Every earlier routing attempt was stopped after the router's first pass,
which took 53 to 57 minutes on 14 threads and left 16,600 to 21,000
violations (runs/routing_attempts.rst). This run lets the router run up to
64 passes. It is the whole ``make signoff`` of a clean clone of commit
cbc4129 (later pulled to d9e85ef, which changed no input of a stage before
detailed routing), with ``SIGNOFF_FLAGS=--record ROUTE_THREADS=14
NUM_THREADS=8``. The layout has every change since the second clean run:
the 32-row descriptor table, the outline held at its freeze, the designed
clock tree (without the taps, which came later), chains restitched by
location, the keep-out at a rise of 53 um with grown obstructions, and one
V1 cut every 0.72 um on the rails.

Stages before routing
---------------------

==================  ==========  ==========================================
Stage               Wall time   Result
==================  ==========  ==========================================
synthesis           102 s       61,912 cells
floorplan to grid   61 s        outline 249.912 x 262.710 um, 51.0% used
global placement    344 s
detailed placement  48 s        17 chains of 904 flops (ring 204)
tree                293 s       1,645 stage-one cells on ``clk``
tree repair         338 s       2,915 hold buffers, 72,375 cells
global route        1,143 s     0 overflow, 698,447 um
==================  ==========  ==========================================

At global route, after repair::

    ss: setup WNS -7.4 ps, TNS -61.8 ps; hold worst 9.4 ps, TNS 0.0 ps
    ff: setup WNS 246.3 ps, TNS 0.0 ps; hold worst -3.5 ps, TNS -8.5 ps
    cells 72623, area 12404.4 um2, SLVT 0.4%, buffers 9589, of them hold buffers 3135

Bin density (10 um): median 0.41, 99th percentile 0.54, highest 0.60.

Passes
------

The route converged after seven passes, with no violation left, in 42 min
51 s of routing (48 min 37 s for the stage) and 8.8 CPU hours on 14
threads, peak 24.5 GB::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 08:48:45, elapsed time = 00:42:51, memory = 20428.59 (MB), peak = 24525.65 (MB)
    Total wire length = 556373 um.
    Total number of vias = 782814.

==========  ===========  ==========  ==========  ===========
Pass        Violations   Wall time   CPU time    Peak memory
==========  ===========  ==========  ==========  ===========
0           13,842       16 min 15   3 h 29      23.1 GB
1           1,058        20 min 47   4 h 20      24.5 GB
2           400          3 min 47    43 min      24.5 GB
3           10           1 min 17    14 min      24.5 GB
4           2            20 s        30 s
5           2            2 s         2 s
6           0            17 s        3 min
==========  ===========  ==========  ==========  ===========

The first pass took 16 minutes against 53 on the second clean run's layout
(16,583 violations, 11.4 CPU hours, 36.3 GB), with a tenth of the rail vias
and 9,500 fewer cells. Its violations by layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    183      0    127      0     12      0      1      0
    EOL                  0    463      0     75      0     35      0     12      0      0      0      0
    Metal Spacing       99    300      0    649      0     62      0     37      0      0      0      0
    Recheck             14   2843      0   1860      0    465      0     43      0      4      0      1
    Short                0   1199      4    170      9     76      6     79      1      3      0      0
    eolKeepOut           0   4518      0    223      0    238      0     31      0      0      0      0

The earlier attempts were stopped after the first pass, so whether those
layouts would also have converged is not known. What changed between the
second clean run and this one is the tree (a third of the hold buffers), the
rail vias, the descriptor cut and the keep-out's place, and no run
separates their shares. The first pass's markers were written to a report
only every fifth pass then, so their spread by band of the die is not
recorded for this run. The flow now writes a report after every pass.

ECO stage on the converged route
--------------------------------

The extracted routed layout missed hold by 1.5 ps at SS and 3.5 ps at FF
(264 endpoints) and met setup by 26.4 ps at SS. The repair session
(``flow/eco.tcl``, 230 s) added 260 hold buffers and one slew buffer and left
522 nets to route, 72,811 keeping their wires. The routing session
(``flow/eco_route.tcl``) again went over every tile in each pass, now of a
clean layout:

==========  ===========  ==========
Pass        Violations   Wall time
==========  ===========  ==========
0           130          15 min 16
1           18           about 15 min
2 to 8      16, then 13  about 3 min each
==========  ===========  ==========

The last 13 did not move: nine M2 spacing markers between clock-tree nets
(the root nets of ``clk`` and ``ring_clk`` and two trunk nets, which carry
the tree's double-spacing rule) and the rails, and four shorts between kept
clock nets below stage one and new hold-buffer nets (for example
``clknet_free_clk_107`` against ``net15511`` on M2 at (6.655, 213.336) um).
Nets that keep their wires have no guides, so the router does not move
them, and the new nets could not get round them. At 3 minutes a pass the
router's 64 passes would have taken three more hours, so the stage was
stopped after 45 minutes, and the whole run went on from the converged
route without the ECO (``ROUTED=5_route``). Finding the cause of the 13, for
example by letting the ECO reroute the clock nets beside new cells, is the
next work on the ECO stage; its cost of a pass over every tile (15 minutes
here, 67 on the unconverged layout) also stands.

Second converged route: the balanced taps
-----------------------------------------

The layout of the balanced taps (a clone of 59cd993 that took the whole
run's placed database, then global routing as recorded in
runs/clock_tree_designed.rst) was routed the same way at commit 8e0ebb2, on
10 threads at low priority beside the third run's sign-off:

==========  ===========  ==========
Pass        Violations   Wall time
==========  ===========  ==========
0           14,667       30 min 19
1           1,010        34 min 34
2           447          5 min 48
3           11           2 min 22
4, 5        11, 11       17 s
6           0            1 min 48
==========  ===========  ==========

It also converged in seven passes, in 81 minutes of routing (4,904 s for the
stage), peak 23.7 GB. Two layouts that differ in their clock tree both
converging makes it likely that the route converges on this floorplan and
grid in general, but no layout of the older grid was let run its passes, so
what made the difference is not settled.

A second ECO try: kept nets beside the new cells routed again
--------------------------------------------------------------

On a copy of the same converged route, the repair session also took the
wires off every kept net whose global-route guide on M1 to M3 met a new
cell's outline grown by 0.5 um (3,141 nets beside the 261 new cells, 3,663
nets routed in all). The routing session then went 6,537, 172, 5, 5, 5, 5
in its first six passes (about 20 minutes for each of the first two), and
was stopped at the end of the session with 5 markers left. The change
halved what stuck but did not converge, so it is not part of the flow; it
is the starting point for the next try.

Fourth whole run: the store grid
--------------------------------

The fourth whole run (a clean clone of f46b76a, later brought to 3440284
before its ECO stages, which changed no input of the stages up to
detailed routing; runs/signoff_run_4.rst) has the balanced taps and the
store grid (runs/store_grid.rst). Its route, on 14 threads alone on the
machine:

==========  ===========  ==========
Pass        Violations   Wall time
==========  ===========  ==========
0           14,397       18 min 01
1           1,118        22 min 16
2           407          6 min 02
3           10           2 min 06
4, 5        7, 7         22 s
6           0            1 min 18
==========  ===========  ==========

It converged in seven passes again, in 50 min 12 s of routing (3,310 s
for the stage, 10.5 CPU hours), peak 24.5 GB. That is the third layout in
a row to converge in seven passes.

Fifth whole run
---------------

The fifth whole run (a clean clone of 2a02b7d, the fourth run's scripts;
runs/signoff_run_5.rst), on 14 threads alone on the machine:

==========  ===========  ==========
Pass        Violations   Wall time
==========  ===========  ==========
0           14,329       12 min 50
1           1,067        15 min 24
2           443          3 min 44
3           8            1 min 16
4, 5        1, 1         10 s
6           0            22 s
==========  ===========  ==========

It converged in seven passes, in 33 min 51 s of routing (2,279 s for the
stage, 7.1 CPU hours), peak 24.4 GB: the fourth layout in a row to converge
in seven passes. Its first pass differs from the fourth run's (14,397) with
the same scripts, thread count and inputs, so the router's result is not
repeated exactly from run to run here; the wires, and with them the
Liberty views, differ (runs/signoff_run_5.rst).
