RTL freeze
==========

The RTL is frozen at commit 5323fc4: the files that ``design.json`` lists
under ``rtl/``, the macro models under ``macros/`` and ``LANES = 6``. From here
on an RTL change needs a reason from a report, a review finding or a failing
test, named in its commit message and in this file.

Outline
-------

The outline is the one that ``flow/floorplan.tcl`` sizes from the
synthesized netlist of 5323fc4 at 52% starting utilization of the core
(standard cells and the eight macros, with their halos counted as blocked).
It was read from ``2_floorplan.odb`` and ``3_place.odb`` of the production
run (``make place``, 8 threads) by ``scripts/check_floorplan.py``::

    PASS utilization: 52.00% of the core at floorplan, target 52% +-1
    PASS macro orientation: 6 banks, 2 stores, as planned
    PASS keep-out: 25 x 25 um at (112.428, 148.770), routing blockage on M1 M2 M3 M4 M5, ...

==========================  ===========================
Die                         249.912 x 262.710 um
Die area                    65,654 um2
Core                        238.032 x 250.830 um (5.940 um margin)
Utilization at floorplan    52.00%
==========================  ===========================

This outline is the one to fix as a goal. The floorplan still sizes the die
from the netlist at 52%; taking the outline as given is not yet done.

Changes since the freeze
------------------------

None.
