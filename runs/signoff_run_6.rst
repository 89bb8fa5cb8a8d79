Sixth whole sign-off run: run A of release 1.0.1
================================================

What ran
--------

``make signoff SIGNOFF_FLAGS=--record ROUTE_THREADS=14 NUM_THREADS=8`` in a
clean clone of commit 3ae2a7e beside the lock folder, with an empty build
folder under /var/cache, from 22:07 to 23:36 on 2026-12-22 (1 h 29 min wall
time; ``make stage-times`` adds the logged stages to 5,897 s, counting
``make ir``'s three stages both alone and inside ``9_checks``). This is the
first whole run with the changes of release 1.0.1: the repair after the tree
legalizes and mirrors in a session of its own (runs/repeatability.rst), the
chains follow the clock subtrees, scan_en is a designed tree
(runs/scan_tree.rst), the ECO repairs hold to 4 ps (runs/eco_stage.rst), and
the views and the checks run three at a time. Its views and its record of
figures were committed afterwards (637ee92).

Stages
------

From ``make stage-times`` of the run (seconds):

===================  =======  =============================================
Stage                Seconds  Result
===================  =======  =============================================
1_synth              43       61,904 cells
2_* floorplan        14       outline 249.912 x 262.710 um
3_1_pdn              16       grid with the store grid
3_* placement        169
4_1_tree             134      designed clock tree, scan_en tree, chains by
                              clock subtree
4_2_cts_repair       148      1,180 hold buffers
4_2_cts_place        44       legalized and mirrored in a session of its own
5_1_grt              437      0 overflow; SS WNS -6.2 ps (TNS -53.3 ps),
                              FF hold -2.6 ps, 1,279 hold buffers
5_2_route            1,353    0 violations after 7 passes, peak 24.5 GB
5_5_eco_extract      116      sign-off's SPEF at SS, TT, FF
5_6_eco              165      58 hold and 4 slew buffers, 1,197 nets to route
5_7_eco_route        770      0 violations after 6 passes
6_* finish, GDS      46
10_* hand-off        574      three at a time (stage sum), read back
8_signoff            1,027    see below
7_* ``make ir``      410      inside 9_checks
9_checks             431      three at a time; every project check passes
===================  =======  =============================================

The hold buffers before routing fell from 3,228 in the fifth run to 1,279,
since the chains' hops between tap subtrees now run from a later clock to an
earlier one (runs/scan_tree.rst).

Detailed route on 14 threads: 14,728, 1,208, 439, 21, 8, 8 and 0 violations
after its seven passes (the fifth run: 14,329 to 0, also in seven).

ECO stage, on sign-off's extraction of the routed layout with the flow's
SDC: before it, setup +27.4 ps at SS and hold +11.4 ps at SS and -4.8 ps at
FF (TNS -18.5 ps, 57 endpoints). ``repair_design`` added 4 buffers on two
slew misses (237 ps on a scan hop's SI pin, 203 ps on a repair buffer's
input) and ``repair_timing`` 58 hold buffers to its target of 4 ps. The
ECO's own figure after the repair: hold +14.2 ps at SS and +4.0 ps at FF.
1,075 kept nets beside the 62 new cells lost their wires, so 1,197 nets
were routed: 2,709, 37, 5, 1, 1 and 0 violations after six passes.

Sign-off
--------

Verdict **SIGNOFF FAIL**: 28 checks pass, and ``rebuilt`` fails, against the
views of release 1.0 then committed (1,061, 1,022 and 1,009 Liberty entries
differ at SS, TT and FF; the LEF is equal). ``record`` wrote 16 figures to
``runs/signoff.csv`` and compared none.

Slack, sign-off's own figures:

===========  ============  ============  ============
             SS            TT            FF
===========  ============  ============  ============
setup func   +26.8 ps      +231.1 ps     +282.2 ps
setup shift  +693.2 ps     +786.0 ps     +835.4 ps
hold, both   +14.2 ps      +9.9 ps       +3.3 ps
===========  ============  ============  ============

TNS is 0 everywhere; 62,950 endpoints are timed. The worst setup path at SS
is ``gen_lane[2].u_lane.accumulator_carry[1]_reg`` to
``gen_lane[2].u_lane.result[57]_reg``. The worst hold path at SS and TT is
``bank_write_data[22]_reg`` to
``gen_lane[2].u_lane.local_write_data[22]_reg/D``; at FF it is
``gen_lane[3].u_lane.product[10]_reg`` to
``gen_lane[3].u_lane.accumulator_carry[11]_reg/D``, a functional path, with
3.3 ps to spare. The worst hold at FF is no longer a scan hop. The ECO's
figure at FF was 4.0 ps, so sign-off's extraction of the ECO's layout took
0.7 ps of it; at SS it took nothing (14.2 ps both).

Clocks (``clocks`` and ``make check-clock``, both on sign-off's
extraction):

==========================  ==================  ==================  ==================
                            SS                  TT                  FF
``clk`` flops, insertion    369.3 to 436.7 ps   277.5 to 336.6 ps   224.6 to 282.9 ps
flop spread                 67.4 ps             59.1 ps             58.3 ps
mean flop insertion         412.4 ps            310.1 ps            253.9 ps
mean port-register arrival  383.8 ps            288.9 ps            236.7 ps
port-register skew          37.9 ps             28.7 ps             26.1 ps
SRAM pins from flops' mean  -96.9 to -57.4 ps   -70.9 to -47.1 ps   -56.8 to -38.9 ps
==========================  ==================  ==================  ==================

Clock-pin slew 41.1 ps at TT (limit 60); local skew -31.4 ps (setup, SS)
and +28.2 ps (hold, FF), limit 50. ``ring_clk``: 115.7 to 126.8 ps at SS,
spread 11.1 ps, port registers within 6.2 ps of their mean. The port
registers counted by ``clocks`` are 417 on ``clk`` and 68 on ``ring_clk``.

Electrical: no pin over a limit; worst slew 191.1 ps at SS on
``gen_lane[2].u_lane.local_write_data[38]_reg/SI``, a scan hop, 176.3 ps at
TT and 183.1 ps at FF on ``_083351_/A`` (limit 200 ps); worst load 9.13 fF
at FF. The scan_en tree, on sign-off's extraction (``make scan-report``):
worst 97.0 ps at SS on an SE pin in lane 0's multiplier, 80.1 ps at TT and
75.7 ps at FF on the ring leaves' inputs, against 193.7 and 197.1 ps at SS
and FF in the fifth run, so it keeps 51% of the 200 ps limit at SS, 60% at
TT and 62% at FF.

Layout: ``routing`` 0 opens of 71,617 signal nets, 0 shorts, 0 rule
violations; ``drc`` passes the deck's 258 rules on 135 of 675 windows;
``lvs`` 0 shorts, 0 opens of 71,619 nets. 71,089 logic cells by ``make
check-layout`` (taps, fillers and decaps left out), 12,151 um2 of cells,
579,332 um of wire (the fifth run: 72,855 cells, 12,474 um2, 554,405 um).
Scan hops (``make scan-report``): 117 of 14,668 hops have a cell between
the flops, 203 cells in all, of which 76 hold buffers (58 after global
route).

Power and IR
------------

Sign-off's ``power`` over the virus steps (3,820.5 to 14,530.5 ns, SS):
82.07 mW.

==========================  ======  ==========  ====================================================  ====================================================
Analysis                    Level   Power       VDD worst                                             VSS worst
==========================  ======  ==========  ====================================================  ====================================================
sign-off ``ir``             1.0     82.07 mW    10.9 mV (1.72%), store 0 (110.776, 215.904)           13.9 mV (2.21%), ``clkbuf_3_5__f_clknet_tap_7`` (103.518, 219.240)
``make ir``                 1.0     52.95 mW    7.27 mV (1.15%), (146.53, 224.91)                     10.12 mV (1.61%), ``clkbuf_tap_7`` (103.73, 225.18)
``make ir``                 1.25    66.19 mW    9.08 mV (1.44%), (146.53, 224.91)                     12.65 mV (2.01%), ``clkbuf_tap_7`` (103.73, 225.18)
==========================  ======  ==========  ====================================================  ====================================================

Sign-off's limit is 2.4% at virus power, the specification's 3% at 1.25
times. ``make ir``'s power map puts the hottest 50 um window at (128.0,
208.0) um (5.099 mW) and the keep-out's centre 24.0 um from it (at most 25).

Project checks
--------------

All pass (``9_checks``, 431 s): ``scan-shift`` flushes all 17 chains of
the final netlist (16 of 904 flops on ``clk``, 204 on ``ring_clk``, all
non-inverting); ``four-state``; ``ir`` at 1.25 times (above);
``check-layout`` (SLVT 404 of 71,089 logic cells, 0.6%; outline; keep-out 0
cells, 0 M1 to M5 shapes, 0 pins); ``check-clock`` (every limit above);
``check-floorplan``.

Hand-off files
--------------

======================  ============  ====================================
File                    Bytes         Contents
======================  ============  ====================================
ssn_tile.gds            154,410,964   filled layout
ssn_tile.lef            80,645        abstract (committed in views/)
ssn_tile.v              42,034,656    final netlist
ssn_tile_ss.lib         377,031       timing view, SS (committed)
ssn_tile_tt.lib         376,540       timing view, TT (committed)
ssn_tile_ff.lib         376,350       timing view, FF (committed)
ssn_tile_ss.spef        126,528,954   sign-off's extraction, SS
ssn_tile_tt.spef        126,528,954   sign-off's extraction, TT
ssn_tile_ff.spef        126,528,954   sign-off's extraction, FF
ssn_tile_func.sdc       247,546       constraints, ``func``
ssn_tile_shift.sdc      230,343       constraints, ``shift``
======================  ============  ====================================

The LEF, the three Liberty views and ``runs/signoff.csv`` were committed
from this run (637ee92); run B is a clean checkout of that commit
(runs/signoff_run_7.rst).
