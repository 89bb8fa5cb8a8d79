Third whole sign-off run: a converged route
===========================================

This is the first whole run whose detailed route converged. It is ``make
signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit d9e85ef beside
the lock folder, with ``ROUTE_THREADS=14 NUM_THREADS=8 SIGNOFF_CORES=8``.
The clone was made at 96daea3 and pulled to cbc4129 and d9e85ef while it
ran; those commits changed no input of a stage that had already run, which
the content stamps confirmed by building nothing again. The route is
recorded in runs/route_passes.rst.

The ECO stage was stopped after 45 minutes of routing, stuck at 13 markers
(runs/route_passes.rst, "ECO stage on the converged route"), and the run
went on from the converged route with ``ROUTED=5_route``. A ``git pull`` to
a later commit during that restart rewrote the stamps of the tree's scripts
and began the tree stage again; it was stopped before it wrote a database,
the clone was checked out at d9e85ef again, and the four rewritten stamps,
whose hashes then matched d9e85ef's files, were given back an earlier date.
No stage output came from another commit's inputs. This layout has the
designed tree without the taps, which came later (59cd993).

Verdict
-------

::

    SIGNOFF FAIL ssn_tile (not signed off): 21 passed; failed: routing, ir, drc, lvs, rebuilt; open: slack, clocks, electrical

``routing``, ``drc`` and ``lvs`` failed only because their rows were still
in signoff/pending ("nothing fails under the pending row ...: remove the
row"): every other item of the three passed, so the routed layout is clean
by sign-off's routing check, the kit's DRC deck (110,166 markers in the
rules that stock blocks also break, not judged) and LVS. Those rows are now
removed. ``ir`` and ``rebuilt`` failed outright:

- ``ir``: VSS drops 15.7 mV (2.49%) at vector store 1 at (139.18, 215.52) um
  against 2.4%, VDD passes. The virus power now counts only the virus steps
  (80.77 mW, 56.47 mW of it in the SRAMs, Liberty plus the specification's
  figure). On the second clean run's layout the same window gave 2.34%.
- ``rebuilt``: the committed views were those of the second clean run. They
  are now renewed from this run.

Timing
------

Sign-off's extraction, 5% OCV, both modes:

===========  ============  ============  ============
Item         SS            TT            FF
===========  ============  ============  ============
setup func   +26.4 ps      +257.7 ps     +302.0 ps
setup shift  +680.0 ps     +774.5 ps     +825.2 ps
hold         -15.7 ps (88) -13.4 ps (128) -13.9 ps (235)
===========  ============  ============  ============

Hold is the same in both modes, worst from ``gate_vec[33]`` to
``u_lookup.sample_data[33]_reg/D``, an input port's path; the endpoint count
is out of 31,287. The ECO stage, which this run left out, is what repairs
these. ``clocks``: clock-pin slew passes at TT (39.9 ps worst), and one of
419 port registers lies 55.6 ps (SS) and 52.1 ps (TT) from the mean arrival
(``gen_lane[2].u_lane.result[27]_reg``), against 50; FF passes.
``electrical``: one pin over 200 ps at SS (``wire12017/A``, 201.3 ps).

Other figures
-------------

==============================  ========================================
Figure                          Value
==============================  ========================================
cells at synthesis              61,904
placed cells                    72,623 (61,759 logic cells)
cell area                       12,404.4 um2
utilization                     56.1% (sign-off's figure)
wire                            556,374 um, 782,814 vias
router violations               0 after 7 passes
power at SS, virus steps        80.77 mW (SRAMs 56.47, clock 6.76)
IR drop, sign-off               VSS 2.49% (fail), VDD 2.17% at store 0
setup, hold                     see above
coverage, mutants               99.5% lines, 99.1% branches; 29 of 30
==============================  ========================================

Stage times (``reports/stage_times.txt`` of the run, seconds): synthesis
102, floorplan to grid 61, placement 392, tree 293, tree repair 338, global
route 1,143, detailed route 2,926, extraction 51, ECO repair 230, ECO route
stopped after about 2,700, finish and GDS 106, hand-off views 1,241 (of
which sign-off's extraction 610), sign-off 2,165.

Project checks
--------------

``make checks`` in the same run (the lines of each script)::

    SCAN SHIFT PASS   (17 chains, 904 flops on clk, 204 on ring_clk)
    FOUR STATE PASS
    power map: keep-out centre 24.5 um from the peak window's centre (dx -6.1, dy -23.8), at most 25 um  PASS
    VDD 1.25 x: worst  10.72 mV  1.70%, at (97.85, 154.17)  PASS (limit 3%)
    VSS 1.25 x: worst  10.90 mV  1.73%, at (152.23, 63.18) clkbuf_5_22_0_clk  PASS (limit 3%)
    PASS slvt share: 324 of 72623 logic cells, 0.4%, limit 35%
    PASS outline: die height 262.710 um, fixed at RTL freeze; 50.99% of the core at floorplan
    PASS keep-out signal wires: 0 M1 to M5 shapes of 73072 routed nets inside
    PASS clk insertion at ss: flops 320.8 to 422.0 ps, mean 356.5, SRAM pins up to 269.6, limit 550 ps
    FAIL clk spread at ss: 101.2 ps over 14470 flops, limit 100 ps
    FAIL clk SRAM pins at ss: 10 of 10 pins, -161.3 to -87.0 ps from the flops' mean, limits -150 and +0 ps
    FAIL clk setup skew at ss: -74.4 ps worst over 757 paths, limit -50 ps
    PASS clk hold skew at ff: +37.2 ps worst over 1000 paths, limit +50 ps

The keep-out at its new place meets its criterion on this layout's own
power-virus map (51.75 mW in ``make ir``, the SRAMs at the specification's
figures), and no routed shape lies inside it, so both keep-out rows are
gone from signoff/pending. ``make ir`` at 1.25 times virus power passes on
both rails. The clock check fails on the tree without the balanced taps,
as the tree stage's reports predicted (runs/clock_tree_designed.rst).

``make stage-times`` ended with an error, as it should: the log of the tree
stage was overwritten by the stopped restart and that of the ECO route has
no end line. The other stages add up to 10,560 s (2 h 56 min), to which the
tree's 293 s and a converging ECO stage belong.
