Detailed routing with its passes
================================

Every earlier routing attempt was stopped after the router's first pass,
which took 53 to 57 minutes on 14 threads and left 16,600 to 21,000
violations (runs/routing_attempts.rst). This run lets the router run up to
64 passes. It is the whole ``make signoff`` of a clean clone of commit
cbc4129 (later pulled to d9e85ef, which changed no input of a stage before
detailed routing), with ``SIGNOFF_FLAGS=--record ROUTE_THREADS=14
NUM_THREADS=8``. The layout has every change since the second clean run:
the 32-row descriptor table, the outline held at its freeze, the designed
clock tree (without the taps, which came later), chains restitched by
location, the keep-out at a rise of 53 um with grown obstructions, and one
V1 cut every 0.72 um on the rails.

Stages before routing
---------------------

==================  ==========  ==========================================
Stage               Wall time   Result
==================  ==========  ==========================================
synthesis           102 s       61,912 cells
floorplan to grid   61 s        outline 249.912 x 262.710 um, 51.0% used
global placement    344 s
detailed placement  48 s        17 chains of 904 flops (ring 204)
tree                293 s       1,645 stage-one cells on ``clk``
tree repair         338 s       2,915 hold buffers, 72,375 cells
global route        1,143 s     0 overflow, 698,447 um
==================  ==========  ==========================================

At global route, after repair::

    ss: setup WNS -7.4 ps, TNS -61.8 ps; hold worst 9.4 ps, TNS 0.0 ps
    ff: setup WNS 246.3 ps, TNS 0.0 ps; hold worst -3.5 ps, TNS -8.5 ps
    cells 72623, area 12404.4 um2, SLVT 0.4%, buffers 9589, of them hold buffers 3135

Bin density (10 um): median 0.41, 99th percentile 0.54, highest 0.60.

Passes
------

==========  ===========  ==========  =============  ==========
Pass        Violations   Wall time   CPU time       Peak memory
==========  ===========  ==========  =============  ==========
0           13,842       16 min 15   3 h 29         23.1 GB
==========  ===========  ==========  =============  ==========

The first pass took 16 minutes against 53 on the second clean run's layout
(16,583 violations, 11.4 CPU hours, 36.3 GB), with the rail vias a tenth as
many and 9,500 fewer cells.
