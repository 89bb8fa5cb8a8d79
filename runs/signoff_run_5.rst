Fifth whole sign-off run: the closing run of release 1.0
=========================================================

What ran
--------

``make signoff SIGNOFF_FLAGS=--record ROUTE_THREADS=14 NUM_THREADS=8`` in a
clean clone of commit 2a02b7d beside the lock folder, with an empty build
folder under /var/cache. The scripts are those of the fourth whole run
(runs/signoff_run_4.rst); the commits between changed records and the
committed views only. The run went through in one piece, from 14:12 to
17:24 on 2026-12-22 (3 h 11 min 34 s wall time; ``make stage-times`` adds
the logged stages to 12,170 s, counting ``make ir``'s three stages both
alone and inside ``9_checks``). The fourth run's build folder had not survived, so no stage
was reused.

Stages
------

From ``make stage-times`` of the run (seconds):

===================  =======  =============================================
Stage                Seconds  Result
===================  =======  =============================================
1_synth              91       61,904 cells
2_* floorplan        28       outline 249.912 x 262.710 um
3_1_pdn              30       grid with the store grid
3_* placement        496
4_1_tree             288      designed tree with balanced taps
4_2_cts_repair       421
5_1_grt              943      0 overflow; SS WNS -7.4 ps (TNS -33.0 ps),
                              FF hold -5.2 ps, 3,228 hold buffers
5_2_route            2,279    0 violations after 7 passes, peak 24.4 GB
5_5_eco_extract      231      sign-off's SPEF at SS, TT, FF
5_6_eco              319      45 hold and 2 slew buffers, 793 nets to route
5_7_eco_route        1,723    0 violations after 6 passes, peak 24.5 GB
6_* finish, GDS      99
10_* hand-off        1,183    views read back by OpenROAD
8_signoff            1,861    see below
7_* ``make ir``      682      inside 9_checks
9_checks             1,496    every project check passes
===================  =======  =============================================

Detailed route on 14 threads: 14,329, 1,067, 443, 8, 1, 1 and 0 violations
after its seven passes (the fourth run: 14,397, 1,118, 407, 10, 7, 7, 0).
The first pass took 12 min 50 s.

ECO stage: before it, with sign-off's extraction and the flow's SDC, setup
met by 19.1 ps at SS, and hold missed by 5.6 ps at SS and 9.1 ps at FF
(TNS -86.8 ps, 44 endpoints). ``repair_design`` added 2 buffers on one slew
miss and ``repair_timing`` 45 hold buffers; 93 nets changed pins, and 700
kept nets beside the 47 new cells lost their wires, so 793 nets were routed
and 72,587 kept theirs. The ECO route took six passes, 1,120, 23, 11, 1, 1
and 0 violations, in 1,723 s, of which the router's passes took 23 min 57 s (design review
finding 4: against 67 minutes for one pass of an unconverged layout).

Sign-off
--------

Verdict **SIGNOFF FAIL**: 28 checks pass, and ``rebuilt`` fails. The
committed Liberty views were the fourth run's, and the fifth run's differ
from them in 346 (SS), 405 (TT) and 431 (FF) entries, pin capacitance and
constraint values, beyond the check's tolerance (``coef_valid``
capacitance 1.0473 against 1.1015 fF at SS, for one). The LEF is equal.
The run repeated the fourth run's scripts, but its detailed route took
another first pass, so its wires and with them the views differ. The
views were then renewed from this run (51ab917), and the sign-off ran again
with ``--release`` on this build folder (runs/release_1_0.rst).

Slack, sign-off's own figures:

===========  ============  ============  ============
             SS            TT            FF
===========  ============  ============  ============
setup func   +19.1 ps      +243.0 ps     +289.8 ps
setup shift  +700.5 ps     +789.9 ps     +837.3 ps
hold, both   +8.2 ps       +4.1 ps       +0.4 ps
===========  ============  ============  ============

TNS is 0 everywhere; 62,950 endpoints are timed. The worst setup path at SS
is ``u_config.step_count[1]_reg`` to ``u_config.step_count[31]_reg``. The
worst hold path at SS and TT is ``bank_write_data[22]_reg`` to
``gen_lane[2].u_lane.local_write_data[22]_reg/D``; at FF it is a scan hop,
``gen_lane[5].u_lane.accumulator_carry[21]_reg/QN`` to
``u_result_out.gen_buffer[1].gen_slot[14].value[25]_reg/SI``, with 0.4 ps
to spare. The ECO repairs to 1 ps on the flow's SDC with sign-off's
extraction, and sign-off's view takes most of that ps back: the margin at
FF is thin. Output paths: setup +156.9 ps at SS (``res_valid``), hold
+35.9 ps at FF (``scan_out[13]``).

Clocks (``clocks`` and ``make check-clock``, both on sign-off's
extraction):

==========================  ==================  ==================  ==================
                            SS                  TT                  FF
``clk`` flops, insertion    368.1 to 432.1 ps   275.7 to 326.0 ps   223.3 to 273.2 ps
flop spread                 64.0 ps             50.3 ps             49.9 ps
mean flop insertion         407.9 ps            306.1 ps            250.1 ps
mean port-register arrival  379.6 ps            285.1 ps            233.2 ps
port-register skew          31.5 ps             21.6 ps             18.8 ps
SRAM pins from flops' mean  -94.6 to -49.6 ps   -68.6 to -40.1 ps   -54.4 to -35.4 ps
==========================  ==================  ==================  ==================

Clock-pin slew 40.4 ps at TT (limit 60); local skew -29.4 ps (setup, SS)
and +29.9 ps (hold, FF), limit 50. ``ring_clk``: 116.0 to 126.6 ps at SS,
spread 10.7 ps, port registers within 3.6 ps of their mean.

Electrical: no pin over a limit; worst slew 193.7 ps at SS, 197.1 ps at
FF, on ``u_sequencer.gen_descriptor[2].u_row_gate.u_icg/SE`` (limit 200
ps); worst load 9.54 fF at FF.

Layout: ``routing`` 0 opens of 73,385 signal nets, 0 shorts, 0 rule
violations; ``drc`` passes the deck's 258 rules on 135 of 675 windows
(109,941 markers in the 17 rules that stock blocks also break, which
sign-off does not judge); ``lvs`` 0 shorts, 0 opens of 73,387 nets.
72,855 logic cells by ``make check-layout`` (taps, fillers and decaps left
out), 12,474 um2 of cells (32.1% of the core less the macros), 554,405 um
of wire.

Power and IR
------------

Sign-off's ``power`` over the virus steps (3,820.5 to 14,530.5 ns, SS):
82.04 mW, of which the SRAMs take their Liberty power plus the
specification's 28 mW.

==========================  ======  ==========  ====================================================  ====================================================
Analysis                    Level   Power       VDD worst                                             VSS worst
==========================  ======  ==========  ====================================================  ====================================================
sign-off ``ir``             1.0     82.04 mW    10.9 mV (1.72%), store 0 (110.776, 215.904)           13.8 mV (2.20%), ``clkbuf_3_5__f_clknet_tap_7`` (103.518, 219.240)
``make ir``                 1.0     52.93 mW    7.34 mV (1.16%), ``clkbuf_tap_delay_5`` (146.29, 227.07)  10.14 mV (1.61%), ``clkbuf_tap_7`` (103.73, 225.18)
``make ir``                 1.25    66.16 mW    9.17 mV (1.46%), ``clkbuf_tap_delay_5`` (146.29, 227.07)  12.67 mV (2.01%), ``clkbuf_tap_7`` (103.73, 225.18)
==========================  ======  ==========  ====================================================  ====================================================

Sign-off's limit is 2.4% at virus power, the specification's 3% at 1.25
times. The figures and places equal the fourth run's to the printed digit:
the grid, the tree and the cells near the worst points are the same, and
the route changed only wires. ``make ir``'s power map puts the hottest
50 um window at (128.0, 208.0) um (5.095 mW) and the keep-out's centre
24.0 um from it (at most 25).

Project checks
--------------

All pass (``9_checks``): ``scan-shift`` flushes all 17 chains of the final
netlist (16 of 904 flops on ``clk``, 204 on ``ring_clk``, all
non-inverting); ``four-state`` (no control output unknown after reset);
``ir`` at 1.25 times (above); ``check-layout`` (SLVT 533 of 72,855 logic
cells, 0.7%, limit 35%; outline fixed at freeze; keep-out 0 cells, 0 M1 to
M5 shapes, 0 pins inside, 85 supply shapes on M6 and above cross it);
``check-clock`` (every limit above); ``check-floorplan`` (macros, keep-out,
ports on their edges, signals up to M7, 17 chains).

Hand-off files
--------------

``make handoff`` of the run wrote into ``build/handoff``:

======================  ============  ====================================
File                    Bytes         Contents
======================  ============  ====================================
ssn_tile.gds            153,651,588   filled layout
ssn_tile.lef            80,645        abstract (committed in views/)
ssn_tile.v              41,434,979    final netlist
ssn_tile_ss.lib         377,054       timing view, SS (committed)
ssn_tile_tt.lib         376,548       timing view, TT (committed)
ssn_tile_ff.lib         376,358       timing view, FF (committed)
ssn_tile_ss.spef        126,021,904   sign-off's extraction, SS
ssn_tile_tt.spef        126,021,904   sign-off's extraction, TT
ssn_tile_ff.spef        126,021,904   sign-off's extraction, FF
ssn_tile_func.sdc       231,158       constraints, ``func``
ssn_tile_shift.sdc      230,071       constraints, ``shift``
======================  ============  ====================================

Each Liberty view was written by an OpenROAD run of its own with one
corner loaded, and the LEF and the three views were read back by OpenROAD
and OpenSTA without a warning (``10_4`` and ``10_5``).
