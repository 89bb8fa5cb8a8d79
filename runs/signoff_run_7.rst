Seventh whole sign-off run: run B of release 1.0.1
==================================================

What ran
--------

``make signoff ROUTE_THREADS=14 NUM_THREADS=8`` in a clean clone of commit
637ee92 beside the lock folder, with an empty build folder under
/var/cache, from 23:31 to 01:13 on 2026-12-22 and 23 (1 h 42 min wall
time; ``make stage-times`` adds the logged stages to 6,547 s, counting
``make ir``'s three stages both alone and inside ``9_checks``, and 5 s for
the routed picture, made from its final database while the hand-off ran).
``make`` ended with status 0. Commit 637ee92 holds run A's views and record
of figures (runs/signoff_run_6.rst); the scripts of every stage are those of
run A (3ae2a7e). From 23:55 to 00:06 a CI run (``.ci/run``) shared the
machine at the lowest priority, and the stage comparisons below ran beside
the run, so its stages took up to 30% longer than run A's.

Run B against run A
-------------------

``scripts/compare_builds.sh`` on the two build folders (each stage's DEF and
global-route guides, and the database bytes):

================  ===========================================
Stage             Run B against run A
================  ===========================================
synth.v           equal
2_floorplan       DEF, guides and database bytes equal
2_scan            equal, as above
3_pdn             equal
3_place_global    equal
3_place_chains    equal
3_place           equal
4_1_tree          equal
4_2_repaired      equal
4_cts             equal
5_grt             equal
5_route           equal
5_eco_repair      equal
5_eco             equal
final             equal
================  ===========================================

No stage differs: every database of run B equals run A's byte for byte.
Beyond the databases: the ECO's extraction, the hand-off SPEF files and
the final netlist are equal (the SPEF files past their date line); the
hand-off LEF and the three Liberty views are equal byte for byte; the GDS
files are of equal size and differ only in the dates of the library and
its 196 structures (their BGNLIB and BGNSTR records); the two hand-off SDC
files hold the same lines, of which two (the derates of the vector store
master) stand in another order. The detailed route's seven passes gave
14,728, 1,208, 439, 21, 8, 8 and 0 violations in both runs, and the ECO
route's six passes 2,709, 37, 5, 1, 1 and 0.

Sign-off
--------

Verdict **SIGNOFF PASS** at ``ssn_tile``: 30 checks pass, and frozen,
antenna, levels and faults do not apply. ``rebuilt`` passes 4 of 4: the
committed LEF equals the rebuilt one, and 0 entries of each Liberty view
differ. ``record`` passes 18 of 18, every figure equal to run A's. Every
item of every check reads as in run A's sign-off, but for the folders that
they name, ``rebuilt`` and ``record``; among the figures only the RTL
simulation's seconds differ.

The lines of its summary::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed
    PASS  crossings    6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  placement    4 of 4 items passed
    PASS  corners      11 of 11 items passed
    PASS  grid         7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  macros       11 of 11 items passed
    PASS  rtl          6 of 6 items passed
    PASS  ir           2 of 2 items passed, 609 s
    PASS  exceptions   3 of 3 items passed, 716 s
    PASS  constrained  19 of 19 items passed, 716 s
    PASS  clocks       16 of 16 items passed, 716 s
    PASS  sdc          21 of 21 items passed, 716 s
    PASS  mutants      2 of 2 items passed, 787 s
    PASS  drc          3 of 3 items passed, 813 s
    PASS  routing      6 of 6 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ssn_tile: 30 passed; not applicable: frozen, antenna, levels, faults

(The seconds of the lines before ``ir`` were not kept in this record.)

Figures
-------

Every figure of run A's record holds for run B (runs/signoff_run_6.rst):
setup +26.8 / +231.1 / +282.2 ps at SS / TT / FF in ``func``, hold +14.2
/ +9.9 / +3.3 ps in both modes; worst slew 191.1 ps at SS on a scan hop's
SI pin; clocks, IR (sign-off VDD 1.72%, VSS 2.21%; ``make ir`` at 1.25
times VDD 1.44%, VSS 2.01%), power 82.07 mW, 71,089 logic cells, 579,332 um
of wire. ``make check-clock``'s reports, ``make ir``'s reports and ``make
scan-report``'s reports are equal to run A's file for file: the scan_en
tree's worst slew is 97.0, 80.1 and 75.7 ps at SS, TT and FF, and 76 hold
buffers lie on scan hops (58 after global route).

Stages
------

===================  =======  ========
Stage                Run B    Run A
===================  =======  ========
1_synth              52       43
3_4_place_global     197      142
4_1_tree             186      134
4_2_cts_repair       209      148
4_2_cts_place        47       44
5_1_grt              589      437
5_2_route            1,631    1,353
5_5_eco_extract      125      116
5_6_eco              202      165
5_7_eco_route        901      770
10_* hand-off        605      574
8_signoff            924      1,027
9_checks             387      431
===================  =======  ========

Project checks
--------------

All pass (``9_checks``, 387 s): ``scan-shift`` flushes all 17 chains
(16 of 904 flops on ``clk``, 204 on ``ring_clk``, all non-inverting),
``four-state``, ``ir`` at 1.25 times, ``check-layout``, ``check-clock`` and
``check-floorplan``.
