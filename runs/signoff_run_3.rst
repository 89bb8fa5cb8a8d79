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
