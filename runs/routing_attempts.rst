Detailed routing: padding, the scan flop's pins and layer adjustments
====================================================================

The router's first pass leaves about 19,500 violations and costs 12 CPU
hours, and each later pass touches nearly every tile again, so no converging
route fits a working session (``runs/routed_first.rst``). Global routing
shows no shortage: after repair M2 and M3 are at 35% of their capacity, M4
at 16%, M5 at 10% and M6 and M7 below 6%. The trouble is local, on M2 and
M3 next to the cells' pins. This record keeps three attempts at it, each
judged by its first pass.

Padding the marker-dense gates
------------------------------

Commit c8da7ee kept AO221x1, AO222x2, AO32x1, OA211x2, OA22x2, OA222x2
and OA33x2 one site from their neighbours. The whole run from a clean
checkout used it (``runs/signoff_clean.rst``): 19,606 violations against
19,422, M2 end-of-line keep-out 5,709 against 5,793, and 13 ps less setup
slack at global route. It did not help, and is taken out.

The scan flop's M2 pins
-----------------------

Every flop is a scan flop, and the scan swap takes the twin of the
synthesized drive, SDFHx1. Its LEF has D and SI as short M2 pins on one
track, SE on M2 along almost the whole cell, and four M2 obstructions, so
five of the six M2 tracks over a flop are taken and D and SI can be reached
only from M3::

    SDFHx1_ASAP7_75t_L 1.35 um   M2: D, SE, SI, 4 obstructions
    SDFHx2_ASAP7_75t_L 1.404 um  M2: SE, 4 obstructions (D and SI on M1)

With 16,013 flops making 41% of the cell area, that is a large share of the
M2 layer. ``SCAN_MIN_DRIVE = 2`` (commit 5b8a354) swaps every flop to
SDFHx2 instead, 4% wider. The stages up to global route, from the sources,
in ``build/sdfh2`` (4 threads)::

    13:00 cts: ss WNS 0.6 TNS 0.0 hold 5.6; ff WNS 210.9 TNS 0.0 hold -3.9; cells 81316,
          area 14106.7 um2, SLVT 0.5%, hold buffers 6310, 479 s
    13:53 grt: ss WNS -22.7 TNS -1412.2 hold -3.2; ff WNS 192.8 TNS 0.0 hold -7.7; cells 82131,
          area 14171.6 um2, SLVT 0.6%, hold buffers 7040, 3099 s

The stronger flop's slower clock-to-output mends many shift paths by
itself: the tree stage added 6,310 hold buffers against 9,245, and global
route ended with 3,663 fewer cells.

Layer adjustments
-----------------

With the upper layers nearly empty, global routing was given less of M2
and M3 (``LAYER_ADJUSTMENTS = M2 0.7 M3 0.6 M4 0.4 M5 0.3 M6 0.2 M7 0.2``
against 0.5, 0.4 and 0.2), so that its guides take more wire to M4 and M5
and leave the lower layers to pin access. The same tree database, in
``build/sdfh2adj``::

    14:42 grt: ss WNS -22.9 TNS -810.2 hold -2.7; ff WNS 195.8 TNS 0.0 hold -12.2; cells 82126,
          area 14171.8 um2, SLVT 0.6%, hold buffers 7037, 2483 s

=====  =============  =============
Layer  Demand before  Demand after
=====  =============  =============
M2     279,191        178,862
M3     408,362        323,977
M4     181,314        248,976
M5     133,138        210,633
M6     69,518         102,207
M7     9,061          20,429
=====  =============  =============

Wire length grew from 768,682 to 774,733 um, with no overflow.

First pass of both changes
--------------------------

``make BUILD=build/sdfh2adj SCAN_MIN_DRIVE=2 ROUTE_THREADS=10
LAYER_ADJUSTMENTS=... route`` on that global route, with the bound at the
first pass::

    [INFO DRT-0199]   Number of violations = 16642.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    286      0    303      0      7      0     21      0
    EOL                  0      0    482      0     75      0     62      0      8      0      1      0      2
    Metal Spacing       88      0    303      0    844      0    384      0    280      0     19      0     34
    Recheck             14      0   2994      0   2026      0    792      0    176      0      3      0      0
    Short                0      1   1228     14    216     11    233     69    198      0     14      0     11
    eolKeepOut           0      0   4767      0    268      0    360      0     33      0      9      0      6
    [INFO DRT-0267] cpu time = 10:52:17, elapsed time = 01:08:46, memory = 33545.94 (MB), peak = 35515.05 (MB)

===============================  ==============  ===================
Figure                           c8da7ee         SDFHx2 and layers
===============================  ==============  ===================
cells after global route         85,794          82,126
hold buffers after global route  10,221          7,037
violations after the first pass  19,606          16,642
M2 end-of-line keep-out          5,709           4,767
M2 shorts                        1,386           1,228
M3 spacing                       1,271           844
first pass, CPU time             12.1 h          10.9 h
peak memory                      35.9 GB         35.5 GB
wire on M2, M3                   146,664 um,     102,533 um,
                                 244,001 um      192,949 um
wire on M4, M5                   117,052 um,     145,250 um,
                                 67,144 um       110,393 um
===============================  ==============  ===================

Both changes help, by 15% in violations and 10% in CPU time, and neither
comes near a converging route: the markers still spread over nearly every
tile, so a second pass would again rip up and reroute most of the die.
This was the third well-founded attempt (lower density, padding, the scan
flop and the layers), and routing stays open with this pass as its best
figure. ``SCAN_MIN_DRIVE = 2`` and the new adjustments are the flow's
defaults from commit e3a8ea0, since they give fewer cells,
fewer hold buffers and fewer violations at equal setup slack. No sign-off
has run on a layout built with them yet.

The ECO stage, first try
------------------------

``make BUILD=build/sdfh2adj ROUTE_THREADS=8 eco`` then ran ``flow/eco.tcl``
for the first time, on this routed database and its extraction
(``flow/extract.tcl``). On the extracted wires, with the flow SDC at SS and
FF together::

    eco_pre_repair: ss WNS 18.9 ps, TNS 0.0 ps; hold worst -9.1 ps, TNS -156.5 ps
                    ff WNS 224.7 ps, TNS 0.0 ps; hold worst -12.1 ps, TNS -215.5 ps
    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0038] Inserted 7 buffers in 4 nets.
    [INFO RSZ-0046] Found 642 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 608 hold buffers.
    [INFO RSZ-0033] No hold violations found.
    ECO: 615 cells added, 0 resized, 1223 nets to route

Repair itself is quick and complete. Its detailed route, though, read
guides for every net (938,660), assigned tracks to every wire again and
started a whole first pass, so an ECO on this layout costs as much as the
route. Its pass went worse than the route's own: at 30% it had 7,154
violations against 3,400 at the same point of the route, after 29 minutes on
8 threads and with 37 GB in use, so it was stopped there, and no ECO
database was written.

The ECO stage, second try
-------------------------

The global route's guides stay in the database for every net, and the
router routes each net that has guides. ``flow/eco.tcl`` now clears the
guides of every net that kept its wires, after the incremental global
route, so that only the 1,223 changed nets have guides. The same repair ran
again on the same database (8 threads)::

    ECO: 615 cells added, 0 resized, 1223 nets to route
    ECO: 81278 nets keep their wires, 1223 nets with guides to route
    [INFO DRT-0184] Done with 4433 vertical wires in 9 frboxes and 2872 horizontal wires in 10 frboxes.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:11:14, memory = 17721.46 (MB).

Track assignment now had 4,433 vertical wires against 441,304, so only the
changed nets were routed. The pass still went over every tile, as slowly as
the whole route's pass: 11 minutes for its first tenth on 8 threads (the
route took 3 minutes on 10), with memory growing by 12 GB in that tenth.
The first try had reached 37 GB at 30%, so this one was stopped at 10%
before it could exhaust the machine's 47 GB. The cost of a pass therefore
does not come from the nets being routed.

On the layout of the second clean run, with nothing else on the machine
after its sign-off, the stage ran to the end: 67 minutes and 12.8 CPU hours
on 12 threads, a peak of 37.0 GB, 14,533 router violations, and every
setup and hold item of sign-off passing on the result
(``runs/signoff_clean_2.rst``).

Where a pass's time goes
------------------------

The router checks the design rules of every tile it works on, fixed shapes
included. ``drt::check_drc`` on one 20 x 20 um box, (40, 120) to (60, 140)
um, of the global-route database of ``build/sdfh2adj`` (cells and supply
grid, no signal wires) and of its routed database, on 2 threads, the two
runs side by side::

    global route   35.4 s, 0 markers
    routed         41.2 s, 84 markers

and of the global-route database on one thread, four runs side by side::

    as built                                       51.8 s, 49.1 s, 42.6 s
    M1-M2 rail via arrays removed (2,557 arrays)   30.7 s

The box is 1/164 of the die, so one check of the whole die on the fixed
shapes alone costs about two CPU hours. The 2,557 via arrays that join the
M1 and M2 rails hold 3.6 million of the 3.85 million V1 cuts that the router
loads (``V1 shape region query size = 3846132`` against 211,157 without
them). The first pass of the same global route, 7 threads each, the two runs
side by side with nothing else on the machine but the clean run's global
route::

    rail via arrays kept      10% at 5:16, 10.8 GB; 20% at 12:13, 21.9 GB
    rail via arrays removed   10% at 4:28,  7.1 GB; 20% at 10:52, 13.4 GB

Both were stopped at 20%, when the machine had 6 GB left. The rail vias
account for about a tenth of the pass's time and two fifths of its memory;
the rest of the time goes on the cells' own M1 shapes and pins. A layout
without those vias is not a supply grid, so this only measures them: a
sparser cut pitch on the M1 to M2 connection (``add_pdn_connect -cut_pitch``)
is the change it supports, judged by the drop at the rails, and it is not
yet made.

What was not tried, and why
---------------------------

- A second pass was not let run on any of these layouts: at 10 to 12 CPU
  hours a pass, a converging route does not fit one working session.
- A lower placement density after the stores' north strip filled, a
  soft blockage there, and dont-use of the complex gates would each change
  the placement; the first two do not address the scan flops' M2 pins,
  which sit all over the die, and the padding run showed that the gates'
  neighbourhood rather than their abutment carries the markers.
