Rail vias: a sparser V1 cut pitch on the M1 and M2 rails
=========================================================

The M1 and M2 followpin rails overlap along their whole length, and pdngen
joined them with V1 arrays at the minimum cut pitch of 0.036 um. The 2,557
arrays held 3.6 million of the 3.85 million V1 cuts that the router loads,
and in the record "Detailed routing: padding, the scan flop's pins and layer
adjustments" (section "Where a pass's time goes") they cost a tenth of a
routing pass's time and two fifths of its memory. The M1 to M2 connection
of the core grid now has one cut every 0.72 um
(``add_pdn_connect -layers {M1 M2} -cut_pitch 0.72`` in ``flow/pdn.tcl``).

Choice of the pitch
-------------------

The hottest 25 um window of standard cells in the power-virus run of the
second clean sign-off run holds 1.003 mW, which is 1.6 uW/um2, or 2.0 uW/um2
at 1.25 times virus power. A 0.27 um row then draws 0.86 uA per um at
0.63 V, and a rail feeds the two rows beside it, so it carries 1.7 uA per
um. The rail is fed from its net's M5 straps, 5.376 um apart, through V2 to
V4 stacks on M2. At 18 nm the platform gives M1 70.4 ohm/um and M2
46.2 ohm/um, and a V1 cut is 17.2 ohm.

With dense cuts the two rails act as one wire of 27.9 ohm/um, and the drop
halfway between two stacks is 0.18 mV. With sparser cuts the current runs
on M1 to the nearest cut. A two-rail ladder between two stacks, with the
load on M1 and the cuts at every phase against the stacks, gives these
worst drops at 1.7 uA/um:

==============  ==============  ==============
Cut pitch       Worst drop      Cuts per um
==============  ==============  ==============
0.036 um        0.180 mV        27.8
0.288 um        0.211 mV        3.5
0.54 um         0.220 mV        1.9
0.72 um         0.255 mV        1.4
1.08 um         0.311 mV        0.9
2.688 um        0.758 mV        0.4
==============  ==============  ==============

At 0.72 um (20 M1 tracks) the rail adds 0.075 mV, about 0.01% of the
supply, at the hottest rows, and each cut carries about 1.2 uA.

Runs
----

The grid stage and the grid-only IR stage ran twice on the same
``2_scan.odb`` (that of the second clean sign-off run), first with the
unchanged ``flow/pdn.tcl`` and then with the new pitch, from the working
tree over commit 4991841 at 2 threads (``make -o BUILD/2_scan.odb ir_grid``
and ``pdn``). pdngen kept every array,
only with fewer cuts. The V1 cuts of the supply nets, summed over their via
arrays in the database:

===========================  ==============  ==============
Figure                       0.036 um        0.72 um
===========================  ==============  ==============
M1 to M2 arrays              2,557           2,557
V1 cuts, VDD                 1,816,787       91,301
V1 cuts, VSS                 1,818,188       91,370
V1 shapes the router loads   3,846,132       393,828
grid stage                   about 2.7 min   31 s
grid-only IR stage           about 7 min     118 s
===========================  ==============  ==============

The router's count is its own ``V1 shape region query size`` line, from
``drt::check_drc`` on each database (below). The other V2 to V8 cuts did not
change.

``make ir_grid`` under its uniform load (52 mW in 65,493 cells, 28 mW in
the SRAMs, 0.63 V)::

    before  VSS  grid           8.53 mV  1.35%  _093983_ (6.3990, 252.7200)
    after   VSS  grid           8.77 mV  1.39%  _095296_ (6.3450, 255.9600)

=======  ============  =========  =========
Net      Variant       Before     After
=======  ============  =========  =========
VDD      grid          5.56 mV    5.58 mV
VSS      grid          8.53 mV    8.77 mV
VDD      signoff_top   5.96 mV    5.98 mV
VSS      signoff_top   9.24 mV    9.50 mV
VDD      ideal_top     2.22 mV    2.22 mV
VSS      ideal_top     2.38 mV    2.67 mV
VDD      ideal_straps  0.62 mV    0.70 mV
VSS      ideal_straps  1.21 mV    1.27 mV
=======  ============  =========  =========

Over the 72,322 cell terminals of each net the median drop rose by
0.06 mV (VDD) and 0.07 mV (VSS), as the ladder predicts for this load
(1.3 uA per um of rail). The largest rise, 0.38 mV, is at the row ends on
the core's west edge, where a rail runs on past its last stack and all of
its current passes the last few cuts. The worst VSS point stays in the
north-west corner, which has no VSS bump, and its drop rose by 0.24 mV,
0.04 points of the supply.

Vias against the deck
---------------------

pdngen draws the arrays from the platform's M2_M1 rule (18 nm cuts, M2 end
enclosure 2 nm). A wider pitch only moves the cuts apart within the same
rail, so the V1 spacing of 0.018 um is not at stake inside an array, but no
tool has confirmed it. ``drt::check_drc`` on the box (100, 140) to
(150, 180) um of each grid database, with a gcell grid of 1.08 um added in
memory, loaded the shapes and then gave no output for 11.5 minutes, and both
runs were stopped. The grid databases hold 65,000 unplaced cells, and the
check has so far run only on placed ones. The early sign-off check was not
run, because it judges the constraints and the taps and not the supply
vias. No DRC deck has run on a layout with the new vias.

What was not run
----------------

Sign-off's ``ir`` check needs a routed layout and its power-virus activity,
and no layout has been routed with the new grid. Its last figures were
2.17% on VDD and 2.31% on VSS. The largest rise of the grid-only run, scaled
from its 1.3 uA/um to the 1.7 uA/um of the hottest rows, is 0.5 mV, or
0.08 points, so the sign-off figure is expected below 2.4% against the
specification's 3%. This is an estimate until the next whole run. The
router's time and memory with the new arrays were not measured either.
