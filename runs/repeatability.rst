Repeatability of the flow: where two runs part
==============================================

Release 1.0 was signed off on the build folder of the fifth whole run, after
its views had been renewed from that same folder. A clean checkout of the
release (commit eaf8d1c) then failed ``slack`` (hold at FF, -0.18 ps) and
``rebuilt`` (71 to 138 Liberty entries differing per corner), although every
figure up to global route had matched the fourth and fifth runs. "The same
inputs" had been judged from figures. This record compares the databases.

How stages were compared
------------------------

``scripts/repeat_stage.sh BUILD TARGET OUT [setarch]`` runs one stage a
second time from the inputs in a build folder into a new folder (every other
entry linked, the stamps copied, so that make reruns that stage alone) and
compares the two outputs by SHA-256. With ``setarch`` every OpenROAD session
of the stage runs under ``setarch -R``, without address-space randomization.
Where the database bytes differ, ``scripts/odb_digest.tcl`` writes each
database's DEF and its global-route guides and hashes them, since two
databases can differ in a few bytes with equal DEF and guides.
``scripts/compare_builds.sh A B OUT`` does this for every stage of two build
folders. Given the experiments' build folder (scripts of eaf8d1c) and run
A's (scripts of 3ae2a7e), it found the placed databases equal and named the
tree stage as the first that differs (19,597 DEF lines), as it should.

The build folder of the experiments was a clean clone of eaf8d1c built on
this machine to global route (``make grt NUM_THREADS=8``, 20:30 to 20:52 on
2026-12-22). Each repeat ran at the flow's pinned thread count (8, and 14
for detailed routing), some of them beside other runs, so that thread
scheduling was not the same in any two.

Results
-------

=====================  ==========================  ===============================================
Stage (output)         Repeats                     Result
=====================  ==========================  ===============================================
1_synth (synth.v)      1                           equal
2_* floorplan          1                           equal
2_5 scan swap          1                           equal
3_1 grid               1                           equal
3_4 global placement   1                           equal
3_5 scan stitch        1                           equal
3_6 detailed place     1, and 1 under setarch -R   equal
4_1 tree               1                           equal
4_2 tree repair        1, and 2 under setarch -R   **differ**: all four DEFs differ from each
                                                   other, in cell orientations only
5_1 global route       1, and 1 under setarch -R   DEF and guides equal; database bytes differ
                                                   (143 bytes) from the first run's, equal
                                                   between the two repeats
5_2 detailed route,    2 (``ROUTE_END_ITER=1``,     equal (database bytes); 14,329 violations after
first passes           14 threads, one after the   the first pass and 1,067 after the second, as
                       other)                      in the fifth whole run
=====================  ==========================  ===============================================

The first stage that differs is the repair after the tree
(``flow/cts_repair.tcl``). Its log is the same line for line in all four
runs up to ``optimize_mirroring``, which mirrored 22,353, 22,342, 22,345 and
22,353 cells (``DPL-0020``); the DEFs differ in the orientation of 8 to 17
cells and in nothing else. ``setarch -R`` does not make it repeat: the two
runs under it differ from each other too. The same command in the detailed
placement stage (``flow/place_detail.tcl``), in a session with no threaded
repair before it, repeated exactly, with and without ``setarch -R``.

Cause
-----

``optimize_mirroring`` picks among cells of equal gain in the order of a
container of pointers. In the repair session the resizer's threads had
allocated and freed before it, so the addresses of the objects it walks
depend on the interleaving of the threads, which address-space
randomization does not govern. In a session that only reads the database
before it, the addresses follow the reader's single thread and keep their
order. This is an inference from the four runs, not read in the tool's
source.

Before this, the runs differed from the repair after the tree on. The
fourth and fifth whole runs and the clean checkout of release 1.0 differed
by the orientation of a few cells after the tree, and everything after it
(the detailed route's first pass of 14,397, 14,329 and 14,425 violations)
followed from that.

Change
------

``flow/cts_repair.tcl`` now writes the repaired database
(``4_2_repaired.odb``), and ``flow/cts_place.tcl`` legalizes and mirrors it
in a session of its own, from which ``4_cts.odb`` comes. Global route,
whose repair runs threaded as well but which mirrors nothing, repeated at the
DEF and guide level without a change.

With the change (and the scan changes of runs/scan_tree.rst), the repair
and legalization after the tree ran three times from one tree database, two
of them side by side: the three ``4_cts.odb`` were equal byte for byte. Run
A's tree, repaired tree and global route, built later from a clean checkout
of 3ae2a7e, were again equal byte for byte to those of that working tree.

Whole runs
----------

Run A (a clean checkout of 3ae2a7e, runs/signoff_run_6.rst) and run B (a
clean checkout of 637ee92, which adds only run A's views, record and
documents, runs/signoff_run_7.rst) each ran ``make signoff`` from an empty
build folder at the flow's pinned thread counts (8, and 14 for the detailed
and ECO routes), one after the other, with other work beside them.
``scripts/compare_builds.sh`` on the two build folders:

========================================  ==============================
First stage at which two runs differ      Runs
========================================  ==============================
4_2 repair after the tree                 four runs from one tree database,
                                          scripts of eaf8d1c (above)
none                                      run A and run B, scripts of
                                          3ae2a7e: every stage database
                                          equal byte for byte, from
                                          ``synth.v`` to ``final.odb``
========================================  ==============================

Beyond the databases, the hand-off LEF and Liberty views, the SPEF files
(past their date line) and the netlist were equal; the GDS files differ
only in the dates of their BGNLIB and BGNSTR records, and the two SDC files
hold the same lines with two of them in another order. So ``rebuilt``
passes on a clean checkout, with 0 Liberty entries differing.

What this does not show: the runs ran at the pinned thread counts only, on
one machine, and two whole runs and the stage repeats above are
few samples. The order of the two SDC lines shows that some output still
follows an order the tool does not fix; the flow's databases did not.
