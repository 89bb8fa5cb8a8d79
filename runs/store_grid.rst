Store grid: M7 straps over the vector stores
============================================

Cause
-----

Sign-off's ``ir`` failed on the third whole run (runs/signoff_run_3.rst):
VSS 15.7 mV (2.49%) at vector store 1 and VDD 13.6 mV (2.17%) at store 0,
against 2.4%. Sign-off gives each store 7.5 mW at the virus window (its
Liberty power plus the specification's SRAM figure, read from the power
list of sign-off's IR script), on a footprint of 8.36 x 33.6 um. That is
26.7 uW/um2, ten times a bank's 2.0 uW/um2 (6.9 mW on 20.3 x 166.6 um).
A query of the third run's ``final.odb`` counted the supply shapes that
cross store 1 ((135.0, 198.96) to (143.36, 232.56) um):

=====  ==========  ==========
Layer  VDD shapes  VSS shapes
=====  ==========  ==========
M5     3           3
M6     6           6
M7     1           1
M8     3           4
=====  ==========  ==========

The core's M7 straps stand 10.752 um apart for each net, so a store of
8.36 um width gets one of each. Its whole current goes up through the
six M6 to M7 crossings of that one strap (VSS at x = 142.78 to 143.33 um,
on the store's east edge) and its four crossings with M8.

Change
------

``flow/pdn.tcl`` gives the stores a macro grid of their own: the banks' M5
straps, and M7 straps of 0.544 um for each net every 2.688 um (three of
each over a store), joined down to M6 with the cut pitch of the core's
M6 to M7 connection and up to M8. pdngen takes the core's M7 off the
store and its halo. The banks keep their grid.

Trial on the third run's layout
-------------------------------

On a copy of the third whole run's ``final.odb``, the supply wires were
taken off and ``flow/pdn.tcl`` of commit f46b76a built the grid again.
The signal wires stayed as routed, so the new M7 straps overlap some of
them: the copy serves the drop only, not DRC. Sign-off's ``power`` and
``ir`` then ran on it alone (``signoff run --only power,ir -D build=<copy>``,
6 cores, 386 s and 675 s), with the same activity window, 80.77 mW:

=====  ===========================================  ===========================================
Rail   Third whole run                              Store grid, same layout
=====  ===========================================  ===========================================
VDD    13.6 mV, 2.17%, store 0 (110.78, 215.90)     10.8 mV, 1.71%, store 0 (110.78, 215.90)
VSS    15.7 mV, 2.49%, store 1 (139.18, 215.52)     12.6 mV, 2.01%, ``clkbuf_macro_1`` (117.72, 230.58)
=====  ===========================================  ===========================================

The worst VSS point moved from store 1 to the macro clock buffer between
the two stores, 12.9 mV before the change. The figures of the whole run
with the new grid are in the record of that run.
