Grid-only IR analysis at the floorplan stage
============================================

Before any placement the grid was sized with a grid-only static analysis
(``make ir_grid``, ``flow/ir_grid.tcl``) under a uniform load: 52 mW spread
over the standard cells and 28 mW in the eight SRAMs at their footprints,
80 mW in all against the plan's estimate of 70 to 80 mW of power-virus power,
at 0.63 V. The feed points are those of ``flow/bumps.py``: a 5 x 5 bump
array on a 48 um pitch, centred on the die, 13 VDD and 12 VSS bumps, each
feeding eight points on two straps of its own net under its 16 um footprint.
The analysis reads no Liberty, because with Liberty loaded the solver draws
current into the macros even at zero power.

The grid is M1 and M2 rails, M5 straps of 0.12 um and M6 straps of 0.288 um
at 5.376 um per pair, M7 straps of 0.544 um at 10.752 um per pair, and M8
and M9 straps of 1.6 um at 9.6 um per pair (16.7% of the area per net).

The run on the 69,621-cell netlist (die 249.9 x 265 um, an RTL a few hours
before commit 56e5cd5) reported::

    net  variant         drop_mV   drop_%  worst instance
    VDD  grid               5.75     0.91  u_vector_store.gen_store\[0\].u_store.u_macro
    VSS  grid               8.52     1.35  _102293_ (6.7500, 258.1200)
    VDD  signoff_top        6.18     0.98
    VSS  signoff_top        9.17     1.46
    VDD  ideal_top          2.22     0.35
    VSS  ideal_top          2.87     0.46
    VDD  ideal_straps       0.59     0.09
    VSS  ideal_straps       1.16     0.18

``signoff_top`` gives M8 and M9 the sign-off resistance of 0.401 ohm a
square in place of the extraction rules' 0.336 and 0.356. ``ideal_top``
makes M8 and M9 ideal, and ``ideal_straps`` makes M5 to M9 ideal, so the
drop splits into about 1.0 point in M8 and M9, 0.2 in M5 to M7 and 0.2 in
the rails, against the plan's 1.2, 0.6 and 0.6. The worst VSS point lies at
the west edge near the top corner, where the checkerboard has no VSS bump.

At 1.46% the VSS rail holds the 2.4% budget of the power-virus run with
about 6 mV to spare, so the grid was kept. This is an estimate: the load is
uniform, the SRAM power is the specification's estimate, and no placed
activity was used.
