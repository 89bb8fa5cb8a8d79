Power-virus power map of the placed tile
========================================

The power-virus run (``+test=virus``, 7 steps of 1,512 issue cycles with
every lane and bank busy, 16,624 ``clk`` cycles in all) was simulated by
``signoff`` on the placed netlist of commit 56e5cd5 (``signoff run
--only power,ir`` with ``files.odb`` pointed at ``3_place.odb``). The run
passed the bench on that netlist, and the sign-off power check then stopped
because the layout is not routed::

    BENCH PASS
    SIGNOFF clock clk 1.000000 16624
    error run: extraction found no routed net

Its pin activity (``activity/activity.tcl`` of that run) was read into
``scripts/power_map.tcl`` on the same database at SS with placement
parasitics and ideal clocks, and ``scripts/power_map.py`` binned the
instance power on a 5 um grid, spreading each macro's power over its
footprint.

===================  ==========
Group                Power
===================  ==========
sequential           4.84 mW
combinational        6.99 mW
clock (no tree yet)  0.48 mW
macros (Liberty)     27.93 mW
total                40.24 mW
===================  ==========

The total is about half the plan's estimate of 70 to 80 mW. The clock tree
and its buffers are not built yet and will add to it.

.. image:: ../doc/images/power_map_place.png

The map (square root of power density, north up, keep-out outlined) shows
the two stores as the densest spots, 5.5 mW each over 281 um2, followed by
the banks. Of the standard cells, the densest 25 x 25 um window is centred at
(137.5, 107.5) um in the middle channel, 0.85 mW, about 54 um below the
keep-out's centre at (124.9, 161.3) um. The 35 x 35 um around the keep-out
holds 0.59 mW.

The map therefore does not confirm the planned place of the keep-out. The
cell power peak lies in the same channel between lanes 2 and 3, but lower,
where the lanes' multipliers were pulled toward the south. The keep-out
stays where the plan puts it for now, and the decision is taken on the map of
the clock-tree run, before RTL freeze, because the tree moves power toward
the register-dense north strip. This item is open in ``signoff/pending``.
