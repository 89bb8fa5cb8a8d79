IR hot spots and the keep-out on the second clean run's layout
===============================================================

This record looks at where the static drop of ``make ir`` peaks on the
routed layout of the second clean run (``runs/signoff_clean_2.rst``) and what
the grid and the clock tree look like there. It also applies the keep-out
criterion of the plan to the same layout. The section *On the fifth whole
run's layout* at the end gives the hot spots of the final layout.

Run
---

``make ir`` on a copy of that run's ``final.odb``, with the sign-off run's
virus activity (``activity/activity.tcl``) and SS extraction, and ``-o`` on
the database and the activity, so that no flow stage ran again::

    make ir BUILD=<copy>/ssn_tile SIGNOFF_OUT=<copy>/signoff IR_OUT=<copy>/ssn_tile/ir \
        NUM_THREADS=3 -o <copy>/ssn_tile/final.odb -o <copy>/signoff/activity/activity.tcl

It took 15.2 minutes on 3 threads, 119 s of it for the power and 741 s for
the two levels of the solver. The power and the drop are those of the
clean run, since the inputs are the same. For each rail and level,
``scripts/ir_drop.tcl`` now writes the three worst points at least 24 um
apart, with what lies within 10 um of each, into ``ir_drop.txt``.
``scripts/ir_map.py`` copies them into ``ir.rpt`` and marks the worst one on
each map. Lines from ``ir.rpt``::

    VDD 1.25 x: worst   9.03 mV  1.43%, mean   2.24 mV over 821287 terminals, at (98.06, 143.37) delaybuf_59_clk  PASS (limit 3%)
      spot 1 at (98.06, 143.37) um, 9.03 mV 1.43%, delaybuf_59_clk
        563 logic cells within 10.0 um, nearest delaybuf_59_clk (BUFx24_ASAP7_75t_L) 0.1 um, ...
        11 clock drivers within 10 um (34.7 at their mean density outside the macros), nearest delaybuf_59_clk (BUFx24_ASAP7_75t_L) 0.1 um,
          delaybuf_60_clk (BUFx24_ASAP7_75t_L) 1.9 um, delaybuf_58_clk (BUFx24_ASAP7_75t_L) 2.0 um
        gen_lane[2].u_lane.u_bank.u_macro at 3.1 um, keep-out at 15.3 um
        distance to the nearest VDD shape in um: M1 0.0, M2 0.0, M3 3.7, M5 3.6, M6 0.1, M7 3.1, M8 4.0, M9 3.5
        VDD shapes ending within 10.0 um: M1 37, nearest 0.9 um at (97.1, 143.4); M2 37, nearest 0.9 um at (97.1, 143.4); ...
    VSS 1.25 x: worst  10.27 mV  1.63%, mean   3.03 mV over 821287 terminals, at (117.72, 230.58) FILLER_832_2069  PASS (limit 3%)
      spot 1 at (117.72, 230.58) um, 10.27 mV 1.63%, FILLER_832_2069
        77 clock drivers within 10 um (34.7 at their mean density outside the macros), nearest clkbuf_macro_1 (BUFx12f_ASAP7_75t_L) 0.1 um,
          clkbuf_4_12_0_clk (BUFx12f_ASAP7_75t_L) 1.5 um, clkbuf_1_1__f_u_sequencer.gen_operand[48].row_clock (BUFx24_ASAP7_75t_L) 2.1 um
        0.985 mW in the 20 um square around the point, 2.49 times the tile's mean density
        u_vector_store.gen_store[0].u_store.u_macro at 2.8 um, keep-out at 56.8 um

Hot spots
---------

The three worst points of each rail at 1.25 times virus power (59.07 mW).
Clock drivers are cells that drive a clock net, counted within 10 um, where
their mean density outside the macros gives 35. The last column is the
distance from the end of the point's rail to the row's first via stack from
M2 to M5.

====  ================  ========  =========================================  =====  ======
Rail  Place (um)        Drop      What lies there                            Clock  Stack
====  ================  ========  =========================================  =====  ======
VDD   (98.06, 143.37)   9.03 mV   east of bank 2, three BUFx24 delay         11     4.6 um
                                  buffers of the ``clk`` tree
VDD   (97.74, 88.83)    6.81 mV   east of bank 2, leaf buffers and row       65     4.6 um
                                  clock gates of the sequencer
VDD   (97.74, 7.83)     6.14 mV   east of bank 2 at the south edge           1      4.6 um
VSS   (117.72, 230.58)  10.27 mV  east of store 0, macro and tree clock      77     3.4 um
                                  buffers, 2.5 times the mean power density
VSS   (198.77, 138.24)  7.75 mV   east of bank 4, three BUFx24 delay         18     3.3 um
                                  buffers of the ``clk`` tree
VSS   (220.86, 8.10)    7.13 mV   west of bank 5 at the south edge           1      4.1 um
====  ================  ========  =========================================  =====  ======

Every one of the six points lies within 1 um of the end of a row beside a
macro. The M1 and M2 rails of the row end at the macro's halo, and the row's
first via stack down from M5 stands 3.3 to 4.6 um in from the end, so the
cells at the end draw their current along the rail from one side. The stacks
follow the pitch of the M5 straps, so none stands at a rail end. The worst
VDD point and the second VSS point each sit on three BUFx24 delay buffers
that the tree placed at such a rail end. The worst VSS
point lies beside store 0 in the gap between the stores, where a macro clock
buffer (``clkbuf_macro_1``), a branch of the ``clk`` tree and the row clock
buffers of the sequencer's operand rows crowd: 77 clock drivers within 10 um,
2.2 times their mean outside the macros. The second VDD point has 65, among
the leaf buffers and row clock gates of the sequencer.

The keep-out is not among them. The rails and M5 stop at its edges, but its
M5 and M6 ring ties them, and the worst drop within 5 um of it is 4.08 mV on
VDD and 5.05 mV on VSS at 1.25 times, under half of each rail's worst (read
from the same solutions by a short script that is not kept). The worst
points lie 15 to 164 um from it.

Nothing was changed in the grid or the tree. Two changes follow from the
table and are untried: a via stack from M2 to M5 at every rail end beside a
macro halo, and keeping the tree's delay buffers off the first few
micrometres of the rows beside the banks. How much either gains is not
known.

The maps in ``doc/images`` now come from the third whole run's layout
(runs/signoff_run_3.rst), with the keep-out at its new place and the power
counted over the virus steps alone: at 1.25 times, 10.72 mV (1.70%) on VDD
at (97.85, 154.17) um and 10.90 mV (1.73%) on VSS at (152.23, 63.18) um,
beside ``clkbuf_5_22_0_clk``. The figures in the text above are those of the
second clean run over the whole bench run.

.. image:: ../doc/images/ir_vdd_125.png

.. image:: ../doc/images/ir_vss_125.png

Sign-off's own IR check on this layout puts the worst points at the stores,
13.7 mV (2.17%) on VDD at store 0 and 14.6 mV (2.31%) on VSS at store 1 at
power-virus power, against 2.4%, because its power adds the specification's
SRAM figure to the macros' Liberty power (75.83 mW in all). ``make ir``
replaces the Liberty figure (47.25 mW).

Keep-out
--------

``scripts/power_map.py`` applies the plan's criterion to the same power,
with each SRAM at the specification's figure over its footprint::

    power map: 47.25 mW, standard cells 19.25 mW, 8 SRAMs 28.00 mW at the specification's figures (27.93 mW from Liberty)
    power map: keep-out (112.428, 148.770) to (137.428, 173.770) um, centre (124.9, 161.3)
    power map: hottest 25 um window of standard cells centred at (116.5, 133.5) um, 1.031 mW
    power map: hottest 50 um window centred at (131.0, 208.0) um, 5.092 mW, 2.037 uW/um2
    power map: 50 um window centred on the keep-out 1.804 mW, 35% of the peak
    power map: keep-out centre 47.1 um from the peak window's centre (dx -6.1, dy -46.7), at most 25 um  FAIL

The peak window holds both vector stores (2 mW each on 281 um2) and the
register-dense cells around them, and it stays there with a 40 or 60 um
window and with the stores' Liberty power in place of the specification's.
The keep-out sits between that peak, 47 um to its north, and the densest
window of standard cells, 29 um to its south. It fails the criterion, so
``make ir`` now fails on this layout.

The keep-out can move only along its channel. With ``KEEPOUT_RISE`` at 53 um
it would span (112.428, 171.720) to (137.428, 196.720) um, 2.2 um below the
stores and clear of their halo, with its centre 24.5 um from the peak on
this map and 54% of the peak power in its own window. Any higher and it meets
the stores' halo. The margin is small, and the cells that move out of its way
will shift the map. This place has not been built.

.. image:: ../doc/images/power_map_routed.png

Workload
--------

The virus case was run once on the RTL testbench (``+test=virus``), with the
RTL and testbench of the working tree after commit 4991841 and a counting
wrapper around the testbench that is not kept in the repository. The bench
compares every result with the reference model's and passed.

=======================================  ==============================
Figure                                   Virus run
=======================================  ==============================
``clk`` cycles                           16,625
bank reads per lane                      10,584 (7 steps of 1,512)
cycles from first to last bank read      10,692
share of the run with every bank read    63.7%
share between first and last read        99.0%
operand and coefficient toggle rate      1.00 per bit per issue cycle,
                                         0.64 over the whole run
=======================================  ==============================

Every lane and every bank is busy in every issue cycle, and the lane
operand and coefficient inputs flip every bit. The first 3,824 cycles
(reset, 960 load beats and 19 ring writes) and the last 2,110 (results,
counters and quiet end) carry no issue. The power checks average the
activity over the whole run, so the lane inputs enter them at 0.64 of the
toggle rate that they have during the steps.

Left open
---------

The hot-spot lists and maps cover this layout only, with the clean run's
activity. The two changes above and the keep-out at the new rise are
untried, and the dilution of the virus power by the run's load and check
phases is not corrected.


On the fifth whole run's layout
-------------------------------

``make ir`` of the fifth whole run (runs/signoff_run_5.rst), on its final
layout with the store grid (runs/store_grid.rst) and the designed tree with
balanced taps. Lines of its ``ir.rpt`` at 1.25 times virus power
(66.16 mW), shortened::

    VDD 1.25 x: worst   9.17 mV  1.46%, at (146.29, 227.07) clkbuf_tap_delay_5  PASS (limit 3%)
      17 clock drivers within 10 um (22.3 at their mean density outside the macros)
      1.076 mW in the 20 um square around the point, 2.43 times the tile's mean density
      u_vector_store.gen_store[1].u_store.u_macro at 2.9 um, keep-out at 31.6 um
      VDD vias within 10.0 um (mean outside the macros): M2-M3 86 (134.4), M4-M5 146 (223.5), M5-M6 20 (27.0), M6-M7 14 (11.2)
    VSS 1.25 x: worst  12.67 mV  2.01%, at (103.73, 225.18) clkbuf_tap_7  PASS (limit 3%)
      16 clock drivers within 10 um (22.3 at their mean density outside the macros)
      1.314 mW in the 20 um square around the point, 2.97 times the tile's mean density
      u_vector_store.gen_store[0].u_store.u_macro at 2.9 um, keep-out at 29.8 um
      VSS vias within 10.0 um (mean outside the macros): M2-M3 40 (132.9), M4-M5 106 (235.6), M5-M6 13 (28.4), M6-M7 13 (11.3)

Both worst points lie in the north strip, 2.9 um from a vector store, on a
tap of the clock tree: tap 4's delay buffer for VDD and tap 7's buffer for
VSS. The tap buffers (``BUFx16f`` and ``BUFx24``) sit beside each other
there, and power in the 20 um square is 2.4 and 3.0 times the tile's mean.
The rails around them are fed by fewer lower vias than the mean outside the
macros (M2-M3 86 and 40 against 134), because the stores' edge and their
own M4 pins take the room; the M5 to M7 vias are at or above the mean since
the store grid. Sign-off's own ``ir`` puts VSS's worst point at the same
tap (``clkbuf_3_5__f_clknet_tap_7``, 2.20%) and VDD's on store 0 (1.72%).

What was changed, with the drop before and after, is in runs/store_grid.rst
(sign-off VDD 2.17 to 1.72%, VSS 2.49 to 2.20%, from the third to the
fourth and fifth whole runs). The tap buffers were not moved: both rails
pass with 0.99 points (``make ir``, 1.25 times) and 0.20 points (sign-off,
virus power) to spare, and moving a tap changes the tree's balance, which
would need another whole run.
