Fourth whole sign-off run: store grid and a converged ECO
=========================================================

What ran
--------

``make signoff SIGNOFF_FLAGS=--record ROUTE_THREADS=14 NUM_THREADS=8`` in a
clean clone of commit f46b76a beside the lock folder, with an empty build
folder under /var/cache. It holds every change up to the balanced taps
(runs/clock_tree_designed.rst), the store grid (runs/store_grid.rst) and the
ECO stage on sign-off's extraction (runs/eco_stage.rst). The run went on in
three pieces, all in the same clone and build folder:

1. 05:24 to 05:58: synthesis to global routing. make was then held for 15
   minutes, so that the ECO trial on the balanced taps' layout could free
   its memory, and stopped.
2. The clone was brought to 0f4b6b2 (``flow/eco.tcl`` takes the tree's
   double-spacing rule off before the ECO's routing; no input of an earlier
   stage changed) and make started again at 06:13. The content stamps
   found every stage to global routing done. Detailed routing ran from
   06:13 to 07:09. The ECO's extraction then stopped at once: sign-off
   refuses an output folder that holds files it did not write, and the
   database's link lay inside it.
3. The clone was brought to 3440284 (the link beside the folder) and make
   went on at 07:20, from the ECO's extraction to the end of the checks at
   09:09.

From the first stage to the end of the checks took 3 h 44 min; the logged
stages add up to 12,353 s (3 h 26 min, ``make stage-times``), of which
sign-off took 1,817 s and the project's checks 1,104 s. The 15 minutes of
holding and the 11 minutes lost to the extraction's folder are in the wall
time and not in the stages.

Stages
------

===================  =======  =============================================
Stage                Seconds  Result
===================  =======  =============================================
1_synth              73       61,904 cells
2_* floorplan        45       outline 249.912 x 262.710 um
3_1_pdn              27       store grid in place
3_* placement        300
4_1_tree             219      designed tree with balanced taps
4_2_cts_repair       349      2,880 hold buffers; SS WNS -0.2 ps
5_1_grt              1,023    0 overflow; SS WNS -7.4 ps, FF hold -5.2 ps,
                              3,228 hold buffers
5_2_route            3,310    0 violations after 7 passes
5_5_eco_extract      249      sign-off's SPEF at SS, TT, FF
5_6_eco              322      49 hold and 3 slew buffers, 896 nets to route
5_7_eco_route        1,945    0 violations after 6 passes
6_* finish, GDS      78
10_* hand-off        1,012    views read back by OpenROAD
8_signoff            1,817    see below
7_* ``make ir``      525
9_checks             1,104    every project check passes
===================  =======  =============================================

Detailed route: 14,397, 1,118, 407, 10, 7, 7, 0 violations
(runs/route_passes.rst). ECO route, 896 nets on 14 threads:

==========  ===========  ==========
Pass        Violations   Wall time
==========  ===========  ==========
0           1,298        14 min 06
1           11           12 min 44
2, 3, 4     6, 1, 1      29 s
5           0            14 s
==========  ===========  ==========

Before the ECO, with sign-off's extraction and the flow's SDC, hold missed
by 5.0 ps at SS and 10.1 ps at FF (TNS -102.0 ps, 50 endpoints); setup met
by 18.8 ps at SS.

Sign-off
--------

Verdict **SIGNOFF FAIL**, 26 checks pass. ``slack`` and ``ir`` failed only
because their pending rows were still listed ("nothing fails under the
pending row ... remove the row"); every other item of both passes. ``rebuilt``
stayed open on the views of the third run, as its row said. The rows were
then removed and the views renewed from this run (576778e), and the sign-off
ran again on the same build folder (below).

Slack, sign-off's own figures:

==========  ============  ============  ============
            SS            TT            FF
==========  ============  ============  ============
setup func  +18.7 ps      +244.5 ps     +290.0 ps
setup shift +702.3 ps     +791.0 ps     +838.1 ps
hold, both  +8.5 ps       +4.2 ps       +0.2 ps
==========  ============  ============  ============

TNS is 0 everywhere. The worst setup path at SS is
``u_config.step_count[1]_reg`` to ``u_config.step_count[31]_reg``. The
worst hold path at FF is a scan hop,
``u_result_out.gen_buffer[0].gen_slot[7].value[18]_reg/QN`` to
``u_result_out.gen_buffer[1].gen_slot[3].value[19]_reg/SI``, with 0.17 ps to
spare: the ECO repaired to 1 ps on the flow's SDC, and sign-off's port
setting and clock view take most of that ps back. This margin is thin.

Clocks (``clocks`` and ``make check-clock``, sign-off's extraction):

==========================  ==================  ==================  ==================
                            SS                  TT                  FF
==========================  ==================  ==================  ==================
``clk`` flops, insertion    368.1 to 431.1 ps   275.7 to 326.4 ps   223.2 to 273.6 ps
flop spread                 63.0 ps             50.7 ps             50.4 ps
mean port-register arrival  378.9 ps            284.4 ps            232.5 ps
port-register skew          30.8 ps             21.0 ps             19.6 ps
SRAM pins from flops' mean  -93.8 to -48.9 ps   -68.0 to -39.6 ps   -53.8 to -35.3 ps
==========================  ==================  ==================  ==================

Clock-pin slew 40.0 ps at TT; local skew -29.0 ps (setup, SS) and +31.2 ps
(hold, FF). ``ring_clk``: 116.1 to 126.6 ps at SS, spread 10.6 ps.

Electrical: no pin over a limit; worst slew 196.7 ps at SS on
``u_lookup.gen_converter[4].gen_entry[9].u_entry_gate.u_icg_4/SE``.

Layout: ``routing`` 0 opens, 0 shorts, 0 rule violations over 73,390
signal nets; ``drc`` passes the deck's 258 rules (109,906 markers in the
rules that stock blocks also break, which sign-off does not judge); ``lvs``
0 shorts, 0 opens. 72,860 placed cells, 61,759 logic cells, 12,474 um2 of
cells, 554,476 um of wire, 785,118 vias.

Power and IR (virus steps, 3,820.5 to 14,530.5 ns, SS): 82.04 mW, 56.47 mW
of it in the SRAMs (Liberty plus the specification's figure), 8.07 mW in
the clock tree.

==========================  ======  ==========  =================================================  =================================================
Analysis                    Level   Power       VDD worst                                          VSS worst
==========================  ======  ==========  =================================================  =================================================
sign-off ``ir``             1.0     82.04 mW    10.9 mV (1.72%), store 0 (110.78, 215.90)          13.8 mV (2.19%), ``clkbuf_3_5__f_clknet_tap_7`` (103.52, 219.24)
``make ir``                 1.0     52.92 mW    7.34 mV (1.17%), ``clkbuf_tap_delay_5`` (146.29, 227.07)  10.14 mV (1.61%), ``clkbuf_tap_7`` (103.73, 225.18)
``make ir``                 1.25    66.15 mW    9.18 mV (1.46%), (146.53, 224.91)                  12.68 mV (2.01%), ``clkbuf_tap_7`` (103.73, 225.18)
==========================  ======  ==========  =================================================  =================================================

Sign-off's limit is 2.4% at virus power, the specification's 3% at 1.25
times. Against the third run, sign-off's VSS drop fell from 2.49% to 2.19%
and VDD from 2.17% to 1.72%. The worst VSS points now lie west of store 0,
on the tap buffer of the tree's tap 7 and its branch buffers, where the
tree's drivers crowd beside the store; ``make ir`` finds 16 clock drivers
within 10 um of the point. ``make ir``'s drop rose from 1.73% to 2.01% at
1.25 times: its power rose from 51.75 to 52.92 mW (tap buffers, ECO), and
the worst point moved to the tap buffer.

Project checks (all pass): scan-shift (17 chains), four-state, ``ir`` at
1.25 times, SLVT 0.7%, outline, keep-out (0 cells, 0 M1 to M5 shapes
inside; 24.0 um from the peak 50 um window, at most 25), check-clock (every
limit), check-floorplan.

Second sign-off on the same layout
----------------------------------

After commit 576778e (this run's views and sign-off figures committed, the
stale pending rows removed), ``make signoff SIGNOFF_FLAGS=--release`` was
started at 09:31 on the same build folder. The machine was shut down before
it ended; no verdict was read, and the build folder under /var/cache did not
survive. The layout of this run is therefore lost: its figures above stand as
this run's record, and the closing run of release 1.0 is a whole run of its
own from a clean checkout (runs/signoff_run_5.rst).
