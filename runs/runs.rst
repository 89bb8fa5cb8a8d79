Runs
====

One row per run that decided something. Slack is at SS with the flow SDC
(5% derates, 30 ps setup and 8 ps hold uncertainty). Routing overflow and
DRC counts exist only from global and detailed routing on.

=================  =======  ==================  ==========  ==========  ========  ========  ===========  ===========  ===========================
Run                Commit   Stage reached       WNS         TNS         Hold      Overflow  DRC          Area (um2)   Record
=================  =======  ==================  ==========  ==========  ========  ========  ===========  ===========  ===========================
trial LANES=5      56e5cd5  synthesis                                                                    26,765       trial_synthesis.rst
trial LANES=6      56e5cd5  synthesis                                                                    30,825       trial_synthesis.rst
trial LANES=7      56e5cd5  synthesis                                                                    34,911       trial_synthesis.rst
place 1            (a)      detailed placement  -2,820 ps   -18,402 ns  +22.8 ps                         34,319       place_timing.rst
place 2            56e5cd5  detailed placement  -5.1 ps     -5.1 ps     +22.7 ps                         33,278       place_timing.rst
place 3 (CI)       0c982c0  detailed placement  -21.5 ps    -94.1 ps    +22.9 ps                         32,888       place_timing.rst
grid IR            (b)      floorplan                                                                                 floorplan_ir.rst
virus power map    56e5cd5  detailed placement                                                           33,278       power_map_place.rst
clock tree         56e5cd5  clock tree, repair  +2.0 ps     0           +0.1 ps                          14,410 (c)   cts_grt.rst
global route       56e5cd5  global route        -21.6 ps    -182 ps     -12.9 ps  0                      14,478 (c)   cts_grt.rst
clock tree 2       5323fc4  clock tree, repair  +1.1 ps     0           +1.2 ps                          13,988 (c)   clock_tree_2.rst
production place   5323fc4  detailed placement  -2.6 ps     -2.6 ps     +22.7 ps                         33,293       signoff_first.rst
production tree    5323fc4  clock tree, repair  +1.1 ps     0           +1.2 ps                          13,988 (c)   signoff_first.rst
production grt     5323fc4  global route        -20.7 ps    -1,158 ps   -1.6 ps   0                      14,057 (c)   signoff_first.rst
production route   daf7605  detailed route (f)                                              21,011 (e)                signoff_first.rst
route diagnosis    daf7605  detailed route (f)                                              21,011 (e)                signoff_first.rst
grt after fixes    e01e871  global route        -20.7 ps    -1,168 ps   -6.7 ps   0                      14,058 (c)   signoff_first.rst
sign-off on grt    e01e871  global route (g)                                                                          signoff_first.rst
density 0.48       e01e871  detailed placement  -25.2 ps    -278.5 ps   +22.8 ps                                      signoff_first.rst
density 0.48 tree  e01e871  clock tree, repair  -1.4 ps     -1.4 ps     -0.5 ps                          14,080 (c)   signoff_first.rst
density 0.48 grt   e01e871  global route (h)    -42.4 ps    -3,045 ps   -20.5 ps  0                      14,080 (c)   signoff_first.rst
grt at 0.48        e01e871  global route        -9.8 ps     -402.8 ps   -3.8 ps   0                      14,177 (c)   routed_first.rst
route at 0.48      4cc501b  detailed route (f)                                              19,422 (e)                routed_first.rst
bounded route      912d3f8  detailed route (i)                                              19,422 (e)                routed_first.rst
sign-off, routed   912d3f8  final layout (j)    +18.7 ps    0           -9.2 ps             254 (k)      14,177 (c)   routed_first.rst
clean grt          c8da7ee  global route        -22.3 ps    -1,230 ps   -5.8 ps   0                      14,175 (c)   signoff_clean.rst
clean route        c8da7ee  detailed route (i)                                              19,606 (e)                signoff_clean.rst
clean sign-off     c8da7ee  final layout (j)    +15.2 ps    0           -7.4 ps             281 (k)      14,175 (c)   signoff_clean.rst
SDFHx2 grt         5b8a354  global route (l)    -22.7 ps    -1,412 ps   -7.7 ps   0                      14,172 (c)   routing_attempts.rst
SDFHx2, layers     5b8a354  global route (m)    -22.9 ps    -810 ps     -12.2 ps  0                      14,172 (c)   routing_attempts.rst
SDFHx2, layers     5b8a354  detailed route (i)                                              16,642 (e)                routing_attempts.rst
clean grt 2        a425501  global route        -27.8 ps    -912 ps     -22.8 ps  0                      14,171 (c)   signoff_clean_2.rst
clean route 2      a425501  detailed route (i)                                              16,583 (e)                signoff_clean_2.rst
clean sign-off 2   a425501  final layout (j)    +19.1 ps    0           -24.3 ps            341 (k)      14,171 (c)   signoff_clean_2.rst
ECO on clean 2     fe44c68  final layout (p)    +18.9 ps    0           +2.7 ps             14,533 (e)   14,219 (c)   signoff_clean_2.rst
ECO, first try     3e1c12d  ECO route (n)                                                                             routing_attempts.rst
ECO, second try    c55fd50  ECO route (n)                                                                             routing_attempts.rst
rail via test      c55fd50  detailed route (o)                                                                        routing_attempts.rst
designed tree 1    (q)      clock tree                                                                                clock_tree_designed.rst
designed tree 2    (q)      clock tree, repair  +2.1 ps     0           +1.0 ps                          13,271 (c)   clock_tree_designed.rst
designed tree grt  (q)      global route        -7.8 ps     -109.6 ps   +2.3 ps   0                      13,344 (c)   clock_tree_designed.rst
whole run 3 grt    cbc4129  global route        -7.4 ps     -61.8 ps    -3.5 ps   0                      12,404 (c)   route_passes.rst
whole run 3 route  d9e85ef  detailed route (r)                                              0 (e)        12,404 (c)   route_passes.rst
whole run 3        d9e85ef  final layout (j)    +26.4 ps    0           -15.7 ps            0 (k)        12,404 (c)   signoff_run_3.rst
balanced taps      59cd993  clock tree                                                                                clock_tree_designed.rst
balanced taps grt  59cd993  global route        -7.6 ps     -30.4 ps    -5.9 ps   0                      12,472 (c)   clock_tree_designed.rst
balanced taps rte  8e0ebb2  detailed route (r)                                              0 (e)        12,472 (c)   route_passes.rst
balanced taps, so  8e0ebb2  final layout (s)    +25.9 ps    0           -7.5 ps                          12,472 (c)   clock_tree_designed.rst
store grid IR      f46b76a  final layout (t)                                                                          store_grid.rst
ECO trial          f46b76a  ECO route (u)                                                   935 (e)                   eco_stage.rst
whole run 4 grt    f46b76a  global route        -7.4 ps     -33.0 ps    -5.2 ps   0                      12,470 (c)   signoff_run_4.rst
whole run 4 route  0f4b6b2  detailed route (r)                                              0 (e)        12,470 (c)   route_passes.rst
whole run 4 ECO    3440284  ECO route (r)       +18.7 ps    0           +0.2 ps             0 (e)        12,474 (c)   signoff_run_4.rst
whole run 4        3440284  final layout (j)    +18.7 ps    0           +0.2 ps             0 (k)        12,474 (c)   signoff_run_4.rst
whole run 5 grt    2a02b7d  global route        -7.4 ps     -33.0 ps    -5.2 ps   0                      12,470 (c)   signoff_run_5.rst
whole run 5 route  2a02b7d  detailed route (r)                                              0 (e)        12,470 (c)   route_passes.rst
whole run 5 ECO    2a02b7d  ECO route (r)       +19.1 ps    0           +0.4 ps             0 (e)        12,474 (c)   signoff_run_5.rst
whole run 5        2a02b7d  final layout (j)    +19.1 ps    0           +0.4 ps             0 (k)        12,474 (c)   signoff_run_5.rst
release sign-off   51ab917  final layout (v)    +19.1 ps    0           +0.4 ps             0 (k)        12,474 (c)   release_1_0.rst
clean 1.0 grt      eaf8d1c  global route (w)    -7.4 ps     -33.0 ps    -5.2 ps   0                      12,470 (c)   repeatability.rst
subtree grt        (x)      global route (w)    -6.2 ps     -53.3 ps    -2.6 ps   0                      12,146 (c)   scan_tree.rst
whole run 6 grt    3ae2a7e  global route        -6.2 ps     -53.3 ps    -2.6 ps   0                      12,146 (c)   signoff_run_6.rst
whole run 6 route  3ae2a7e  detailed route (r)                                              0 (e)        12,146 (c)   signoff_run_6.rst
whole run 6 ECO    3ae2a7e  ECO route (r)       +26.8 ps    0           +3.3 ps             0 (e)        12,151 (c)   signoff_run_6.rst
whole run 6        3ae2a7e  final layout (j)    +26.8 ps    0           +3.3 ps             0 (k)        12,151 (c)   signoff_run_6.rst
whole run 7 grt    637ee92  global route        -6.2 ps     -53.3 ps    -2.6 ps   0                      12,146 (c)   signoff_run_7.rst
whole run 7 route  637ee92  detailed route (r)                                              0 (e)        12,146 (c)   signoff_run_7.rst
whole run 7 ECO    637ee92  ECO route (r)       +26.8 ps    0           +3.3 ps             0 (e)        12,151 (c)   signoff_run_7.rst
whole run 7        637ee92  final layout (j)    +26.8 ps    0           +3.3 ps             0 (k)        12,151 (c)   signoff_run_7.rst
tile, 1.1 run A    946bed0  final layout (z)    +26.8 ps    0           +3.3 ps             0 (k)        12,151 (c)   eco_sat_status.rst
ECO trial 1        (aa)     final layout (j)    +9.4 ps     0           +4.1 ps             0 (k)                     eco_sat_status.rst
ECO trial 4        (ab)     final layout (j)    +11.9 ps    0           +0.4 ps             0 (k)        12,221 (c)   eco_sat_status.rst
1.1 run A          69c7474  final layout (ac)   +11.9 ps    0           +0.4 ps             0 (k)        12,221 (c)   eco_sat_status.rst
1.1 run B          586c04c  final layout (ad)   +11.9 ps    0           +0.4 ps             0 (k)        12,221 (c)   release_1_1.rst
1100 trial         (ai)     detailed placement  -121.4 ps   -7,288 ps   +22.6 ps                                      speed_grade_1100.rst
1100 step 1        (ai)     global route (ae)   -15.3 ps    -740.8 ps   -0.6 ps   0                      12,216 (c)   speed_grade_1100.rst
1100 step 2        ff2d97e  global route (af)   -9.6 ps     -134.6 ps   -3.7 ps   0                      12,235 (c)   speed_grade_1100.rst
1100 step 2        ff2d97e  final layout (ag)   +15.9 ps    0           +0.4 ps             0 (k)        12,242 (c)   speed_grade_1100.rst
1100 step 3        69d80a5  global route (ah)   -20.8 ps    -260.6 ps   -4.2 ps   0                      12,237 (c)   speed_grade_1100.rst
1100 step 4        452dedd  final layout (aj)   +12.3 ps    0           +2.3 ps             0 (k)        12,267 (c)   speed_grade_1100.rst
1100 step 5, one   7f05c7f  final layout (ak)   +12.3 ps    0           -1.4 ps             0 (k)        12,268 (c)   speed_grade_1100.rst
1100 step 5        a5cb7cd  final layout (ak)   +12.3 ps    0           +4.9 ps             0 (k)        12,268 (c)   speed_grade_1100.rst
1.2 run A          a5cb7cd  final layout (al)   +12.3 ps    0           +4.9 ps             0 (k)        12,268 (c)   speed_grade_1100.rst
tile, 1.2 run B    31c2852  final layout (am)   +26.8 ps    0           +3.3 ps             0 (k)        12,151 (c)   speed_grade_1100.rst
release sign-off   637ee92  final layout (y)    +26.8 ps    0           +3.3 ps             0 (k)        12,151 (c)   release_1_0_1.rst
1.0.2 run A        c5d311a  final layout (an)   +24.9 ps    0           +3.7 ps             0 (k)        12,007 (c)   release_1_0_2.rst
1.1.1 run A        c5d311a  final layout (ao)   -37.2 ps    -119.5 ps   +2.9 ps             0 (k)                     release_1_0_2.rst
1.0.2 run B        f7bf01e  ECO repair (ap)                                       0                                   release_1_0_2.rst
1.1.1 round 2      7742dfa  final layout (aq)   -9.7 ps     -16.1 ps                                                  release_1_0_2.rst
1.1.1 margin       dd62a6b  final layout (ar)   -4.9 ps     -7.9 ps     +3.9 ps             0 (k)        12,077 (c)   release_1_0_2.rst
1.1.1 ECO trial    f60e374  ECO route (as)      +12.2 ps    0           +3.9 ps             0                         release_1_0_2.rst
1.0.2 run C        f60e374  final layout (at)   +24.9 ps    0           +3.7 ps             0 (k)        12,007 (c)   release_1_0_2.rst
1.1.1 run C        f60e374  final layout (au)   +12.2 ps    0           +3.9 ps             0 (k)        12,088 (c)   release_1_0_2.rst
keep-out rows N    (av)     clock tree (av)                                                                           release_1_0_2.rst
keep-out rows S    (av)     clock tree (av)                                                                           release_1_0_2.rst
north room half    (aw)     global route (aw)   -13.4 ps    -116.3 ps   -0.9 ps   0                      11,966 (c)   release_1_0_2.rst
north room 1/4     c6f4818  global route (aw)   -9.6 ps     -55.5 ps    -3.0 ps   0                      12,009 (c)   release_1_0_2.rst
1.0.2 run D        c6f4818  final layout (ax)   +29.2 ps    0           +4.2 ps             0 (k)        12,013 (c)   release_1_0_2.rst
1.0.2 run E        a14821f  final layout (ay)   +23.5 ps    0           +4.0 ps             0 (k)        12,014 (c)   release_1_0_2.rst
1.0.2 run G        d1fcaf6  final layout (az)   +29.2 ps    0           +4.2 ps             0 (k)        12,015 (c)   release_1_0_2.rst
1.0.2 run H        39cfeb7  final layout (ba)   +29.2 ps    0           +4.2 ps             0 (k)        12,015 (c)   release_1_0_2.rst
1.1.1 run H        39cfeb7  final layout (bb)   +19.9 ps    0           +4.1 ps             0 (k)        12,097 (c)   release_1_0_2.rst
1.0.2 run I        51ab8b8  final layout (bc)   +29.2 ps    0           +4.2 ps             0 (k)        12,015 (c)   release_1_0_2.rst
1.0.2 run J        74c3875  final layout (bd)   +29.2 ps    0           +4.2 ps             0 (k)        12,015 (c)   release_1_0_2.rst
1.1.1 run J        74c3875  final layout (bd)   +19.9 ps    0           +4.1 ps             0 (k)        12,097 (c)   release_1_0_2.rst
=================  =======  ==================  ==========  ==========  ========  ========  ===========  ===========  ===========================

(a) RTL before the Booth multiplier, not committed. (b) RTL a few hours
before 56e5cd5, not committed; drop 1.46% (VSS) and 0.98% (VDD). (c) Standard-cell area only. Hold after the
tree is the worse of SS and FF. Hold figures at
placement are with ideal clocks. Area is the placed design area including
the macros.
(e) Router violations after its first pass, not a DRC count. (f) Stopped in
the second pass. (g) Every check of sign-off on the global-route database;
those that need routing failed or stayed open. (h) Before repair; stopped
during repair. (i) Bounded at the first pass; fill, final database and GDS
followed. (j) Sign-off's own figures, worst of both modes and three corners;
(k) Sign-off's judged DRC markers on 135 of 675 windows of the GDS; the
routing check counts 12,007 router-rule markers and 1,842 shorts (12,127
and 1,850 in the clean run, 9,879 and 1,581 in the second). (l) ``SCAN_MIN_DRIVE = 2``. (m) As (l), with
``LAYER_ADJUSTMENTS = M2 0.7 M3 0.6 M4 0.4 M5 0.3 M6 0.2 M7 0.2``. (n) ECO repair
on the extracted routed layout of (m), 608 hold and 7 slew buffers, no hold
miss left in repair; its detailed route stopped in the first pass (30% and
10%), no database written. (o) The first pass of (m) on 7 threads with and
without the M1 to M2 rail via arrays, stopped at 20%; a time and memory
measurement only. (p) The ECO stage on the routed layout of the second clean
run, then fill, GDS and sign-off's ``parasitics``, ``slack``, ``electrical``
and ``clocks`` alone; the DRC column is the ECO route's router count. (q) The
designed tree on the placed database of the second clean run (64-row
descriptor table), from the working tree before 6db7988, which adds
``repair_design`` after the stage-one cells and places the SRAM buffers in
one pass; the first with 24 um groups and ``ICGx2``, the second as committed. (r) Converged
in seven passes; the DRC column counts the router's violations after the
last pass. (s) Sign-off's
``parasitics``, ``slack``, ``clocks`` and ``electrical`` alone, on the
converged route without the ECO stage. (t) The third whole run's
``final.odb`` with its supply grid built again by ``flow/pdn.tcl`` of
f46b76a, signal wires kept; sign-off's ``power`` and ``ir`` alone. (u) The
ECO stage run by hand on the balanced taps' route, stopped in the second
pass; the DRC column is the router's count after the first. (v) Sign-off alone
(``signoff run --release``) on the fifth whole run's build folder, with its
views committed; no stage ran again. (w) A clean clone of eaf8d1c built
to global route on this machine, the database that the repeat experiments
and the scan changes started from. (x) The working tree before 3ae2a7e: the
tree stage, its repair and global route with the scan order by clock
subtree and the scan_en tree, from the placed database of (w); run A's
global route equals it byte for byte. Whole runs 6 and 7 are runs A and B
of release 1.0.1; every stage database of run 7 equals run 6's byte for
byte. (y) Sign-off alone with ``--release``, from a clean clone of 637ee92,
on run B's build folder, after run B's own ``make signoff`` had passed.
(z) A clean clone of 946bed0 with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--record``: the tile's half rebuilt run B's final database
byte for byte and signed off (29 checks); the run was stopped in its
variant half, before the tile's project checks. (aa) The first trial of the
release 1.1 ECO (``ssn_tile-sat``), its stages run once each in a build
folder that held run B's layout, with the scripts of 968c6b2 to 2a98001;
slack from its sign-off, which failed ``electrical``, ``power``, ``ir``,
``rebuilt`` and ``record``. (ab) The fourth trial of the release 1.1 ECO: the
repair's route, the clean stage and the route after it, fill, GDS, hand-off
and sign-off of f6c0de9 in the first trial's build folder, on the second
trial's repaired database; hold is sign-off's at FF. Sign-off failed only
the pending rows of ``electrical``, ``power`` and ``ir``, which nothing
failed under, and left ``rebuilt`` open. (ac) Run A of release 1.1: a clean
checkout of 69c7474 with an empty build folder, ``make signoff
ROUTE_THREADS=14 NUM_THREADS=8 SIGNOFF_FLAGS=--record`` (2 h 19 min); the
tile's final database equals run B's of release 1.0.1 byte for byte
(SIGNOFF PASS, 29 checks), and the variant's equals trial 4's (SIGNOFF
OPEN, 29 checks, ``rebuilt`` open until its views were committed); figures
of the variant. (ad) Run B of release 1.1: a clean
checkout of 586c04c with an empty build folder, ``make signoff
ROUTE_THREADS=14 NUM_THREADS=8`` (2 h 26 min); both final databases equal
run A's byte for byte; SIGNOFF PASS for ``ssn_tile`` (30 checks) and
``ssn_tile-sat`` (31 checks).
(ae) The speed grade ``ssn_tile_1100`` at 908 ps with every setting of the
tile; hold at FF. (af) With ``scan_en`` into the ring domain bounded at 1 ns
in the flow's SDC. (ag) Step 2 routed, ECO stage,
fill and sign-off, on its global route; the second ECO route used the
whole double-spacing rule on the root and left 2 router markers; sign-off
``clocks`` failed on port skew. (ah) Step 3 added the rail-end straps, and
was stopped at global route to add the chain-end swap. (ai) The working
tree that became ff2d97e, without the 1 ns bound of ``scan_en`` into the
ring domain.
(aj) Step 4, from step 3's placed database with the chain-end swap and the
grade's ECO hold target of 8 ps, routed, ECO stage, fill and sign-off; setup
and hold from sign-off (hold at FF); sign-off passed 29 checks and failed
``rebuilt`` and ``record``, which need run A.
(ak) Step 5, in one build folder: a clean clone of 58ba1a9 through the
detailed route, then the ECO with the early clock groups of 7f05c7f's
settings (one round; sign-off failed ``slack`` on hold at FF), then the
second ECO round of a5cb7cd on that layout; setup and hold from sign-off
(hold at FF); the second sign-off passed 29 checks, with ``rebuilt`` and
``record`` open until run A.
(al) Run A of release 1.2: a clean checkout of a5cb7cd with an empty build
folder, ``make signoff ROUTE_THREADS=14 NUM_THREADS=8
SIGNOFF_FLAGS=--record``; the tile's and the ECO's final databases equal
release 1.1's run B, both SIGNOFF PASS; the grade's sign-off was started by
hand in its folder (29 checks, ``rebuilt`` and ``record`` left for the
commit of its views and row); the make was stopped during the ECO's
project checks; figures of the grade.
(am) Run B of release 1.2: a clean checkout of 31c2852 with an empty build
folder, ``make signoff ROUTE_THREADS=14 NUM_THREADS=8``, from 06:11 on
2026-12-24; not ended when the session landed. The row is the tile's:
its final database equals release 1.1's run B (``ee32a5ca...``), SIGNOFF
PASS with 30 checks and every project check; the grade's final database
equals run A's (``0388a3af...``), its sign-off had not ended.
(an) Run A of release 1.0.2: a clean checkout of c5d311a (the mended RTL)
with an empty build folder, ``make signoff ROUTE_THREADS=14 NUM_THREADS=8
SIGNOFF_FLAGS=--record``; setup and hold from sign-off (hold at FF), which
failed only ``crossings`` (the echo, unlisted in that commit) and
``rebuilt``; ``make ir`` failed the keep-out criterion (31.9 um). A clean
checkout of 7742dfa on the same build folder then gave SIGNOFF PASS, 29
checks.
(ao) Run A's ECO of release 1.1.1 (first repair round only); setup at SS
and hold at FF from its sign-off, which failed ``slack``, ``crossings``,
``frozen`` and ``rebuilt``.
(ap) Run B of release 1.0.2: a clean checkout of f7bf01e with an empty
build folder; equal to run A byte for byte through ``5_eco_repair.odb``;
its ECO route was killed for want of memory, beside another make's
sign-off and extraction.
(aq) The ECO's second repair round with no setup margin, on run A's folder
from a clean checkout of 7742dfa; sign-off's setup at SS; the make was
stopped during that sign-off.
(ar) The second round repairing setup to 15 ps, on run A's folder from a
clean checkout of dd62a6b (``make sat-signoff SIGNOFF_FLAGS=--record``);
setup at SS and hold at FF from its sign-off, which failed ``slack``
and ``rebuilt`` (release 1.1's views in that commit) and passed 28 checks;
its views and row are committed.
(as) The mended ECO (isolating buffers for the cones' loads, start nets
held from ``repair_design``, placement estimates for changed nets) from
``sat_1_cells`` to the second round's route, on run A's tile in a build
folder of its own, ``ROUTE_THREADS=8 NUM_THREADS=8``; setup and hold from
``signoff run --only parasitics,slack`` on ``second/sat_8_route.odb``, whose
only failure was the pending row that nothing failed under.
(at) Run C: a clean checkout of f60e374 with an empty build folder, ``make
signoff ROUTE_THREADS=14 NUM_THREADS=8 SIGNOFF_FLAGS=--record``, beside the
trial (as); the tile gave SIGNOFF PASS with 29 checks, views and figures
equal to run A's; ``make ir`` failed the keep-out criterion (31.9 um).
(au) Run C's ECO; sign-off failed only ``rebuilt`` (dd62a6b's views) and
the pending row for its slack, both renewed after it (the judging run of
the record).
(av) Tree stage only, on run C's placement, with a scratch copy of
``flow/clock_gates.tcl`` (not committed, on 0d5096a) that starts the clock
taps' rows at the vector stores' north edge (N) or south edge (S); judged
by the power map alone, with placement estimates: the peak window lay
38.8 um (N) and 38.9 um (S) from the keep-out, against 31.9 um without the
change. Timing was not measured.

(aw) From run C's floorplan and grid (its ``3_pdn.odb`` and earlier stages
copied, kept by their content stamps) through the global route at
``NUM_THREADS=4``, with global placement filling the part north of the
vector stores of the windows that hold both stores to a half (a clone of
75eb907 with the change, ``NORTH_ROOM_DENSITY=50``) or a quarter (the
committed value). The tree stage's power map, with placement estimates and
run C's virus activity, put the peak window 24.0 um (half) and 23.9 um
(quarter) from the keep-out, 14.9 and 44.9 uW ahead of the best window
beyond 25 um. Hold is at FF, after the global route's repair.

(ax) A clean checkout with an empty build folder. ``make ir`` passed, the
keep-out criterion at 23.9 um; sign-off failed ``clocks`` (port skew 77.2
ps at SS against 50 ps) and ``make check-clock`` the spread of ``clk``
(141.1 ps against 100 ps). The ECO of release 1.1.1 was stopped in its
repair route.

(ay) A clean checkout with a copy of run D's build folder, rebuilt from
the tree stage with chain ends within 15 ps of their chain's mean arrival and
the ECO's early clock groups at 30 ps. ``clocks``, ``make check-clock`` and
``make ir`` passed; sign-off failed ``electrical`` (29 pins over the slew
limit at SS, up to 225.7 ps, on one net). The ECO of release 1.1.1 was
stopped in its repair.

(az) A clean checkout with a copy of run D's build folder, rebuilt from
the ECO stage with the early clock groups at 30 ps. Sign-off failed only
``rebuilt`` (run C's views), and every project check passed, the keep-out
criterion at 23.9 um and the spread at 85.7 ps included. Release 1.0.2's
views, row and pictures come from it.

(ba) A clean checkout with an empty build folder: the tile gave SIGNOFF
PASS with 29 checks, with views and row equal to run G's, and every project
check passed.
(bb) Run H's ECO; sign-off failed only ``frozen`` and ``rebuilt``, against
the exceptions and views of run C's layout, which its own replaced
(51ab8b8, 5e42abc); with them, ``--release`` on its build folder gave
SIGNOFF PASS with 31 checks.
(bc) A clean checkout of the regenerated exceptions with an empty build
folder; the tile gave SIGNOFF PASS with 30 checks, and the run was stopped
in release 1.1.1's ECO.
(bd) ``make signoff`` of a clean checkout with an empty build folder, run
to its end: the tile gave SIGNOFF PASS with 30 checks and release 1.1.1
SIGNOFF PASS with 31, ``frozen``, ``rebuilt`` and ``record`` included, and
every project check of both passed.
