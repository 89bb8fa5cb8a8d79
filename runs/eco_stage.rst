ECO stage on sign-off's extraction
==================================

Why the ECO changed
-------------------

Two facts from the routed layouts of session 7 decided the ECO stage as it
now stands (commit f46b76a):

1. The flow's own extraction (``flow/extract.tcl``, one set of rules for
   every corner) read 1.5 ps of hold miss at SS and 3.5 ps at FF on the third
   whole run, where sign-off's ``slack`` read 15.7 and 13.9 ps
   (runs/signoff_run_3.rst). An ECO that repairs on the flow's extraction
   leaves misses that sign-off sees.
2. Raising the hold margin of the stages before routing is no way round the
   ECO. On the balanced taps' routed layout (8e0ebb2), timed with the flow's
   SDC and sign-off's SPEF of each corner (a short STA session, not kept),
   the endpoints with less than 30 ps of hold slack fell into these bins:

   =====================  ======  ======
   Hold slack (ps)        SS      FF
   =====================  ======  ======
   -15 to -10                     1
   -10 to -5              1       10
   -5 to 0                        23
   0 to 5                 1       246
   5 to 10                6       2,023
   10 to 15               18      5,509
   15 to 20               29      5,340
   20 to 25               161     2,822
   25 to 30               687     1,187
   =====================  ======  ======

   A margin of 20 ps before routing would have to lift about 13,000
   endpoints at FF, against the 3,239 hold buffers of that layout. The
   misses are 34 endpoints at FF and one at SS.

The stage
---------

- ``5_5_eco_extract``: sign-off's own extraction of ``5_route.odb``
  (``signoff run --only parasitics`` on a folder that names the routed
  database ``final.odb``), one SPEF for each corner.
- ``5_6_eco`` (``flow/eco.tcl``): reads the SS and FF SPEF of that
  extraction, runs ``repair_design`` and ``repair_timing`` with a hold
  margin of ``ECO_HOLD_MARGIN`` = 1 ps, legalizes only the new and resized
  cells, and takes the wires off the nets whose pins changed and off every
  kept net whose M1 to M3 guide passes within ``ECO_CLEARANCE`` = 0.5 um of
  a new or resized cell. Nets that keep their wires lose their guides.
- ``5_7_eco_route`` (``flow/eco_route.tcl``): routes the nets that have
  guides, at most ``ECO_ROUTE_END_ITER`` = 16 passes, with a violation
  report after each pass. With no net to route it runs no pass.

Trial on the balanced taps' route
---------------------------------

On the routed database of the balanced taps (8e0ebb2, 0 router
violations), with the scripts of f46b76a run by hand on 6 and 8 threads
beside the fourth whole run's first stages:

- sign-off's extraction: 336 s on 4 cores.
- repair: before it, SS hold -5.6 ps and FF hold -11.7 ps (TNS -126.4 ps)
  with the flow's SDC; 45 endpoints missed. ``repair_timing`` added 45 hold
  buffers (FF hold +1.0 ps after) and no slew buffer; legalization moved
  only them, 0.9 um at most. 90 nets changed pins, and 584 kept nets
  beside the new cells lost their wires: 674 nets to route, 72,716 kept.
- routing: the first pass took 25 min 38 s on 8 threads (peak 22.2 GB)
  and left 935 violations (M2 metal spacing 181, shorts 258 over M2 to M6,
  end-of-line keep-out 164). The trial was stopped 2 minutes into the
  second pass, at 06:09, to free the memory for the fourth whole run's
  detailed route; whether it converges is not known from it.

Tree's double-spacing rule
--------------------------

Nine of the 13 markers on which the first ECO try stuck, on the third whole
run (runs/route_passes.rst), were M1 and M2 spacing between the rails and
the tree's root and trunk nets (``clknet_0_clk``, ``clknet_0_ring_clk``,
``clknet_1_*``), away from every new cell. Those nets carry the tree
builder's double-spacing rule; the balanced taps' layout has 88 such nets
(``clk``, ``ring_clk``, the tap nets and the trunk). Their wires met the
rule in the converged route, but the ECO's router checks kept wires again.
The rule is a routing choice, not a rule of the kit, so ``flow/eco.tcl`` now
takes it off every net before the ECO's routing; the wires keep their
shapes. The fourth whole run is the first to route the ECO so.

Fourth whole run
----------------

The fourth whole run (runs/signoff_run_4.rst, scripts of 3440284) ran the
stage on its converged route (0 router violations after seven passes):

- repair: before it, SS hold -5.0 ps and FF hold -10.1 ps on sign-off's
  extraction, 50 endpoints missed. ``repair_timing`` added 49 hold buffers
  and ``repair_design`` 3 slew buffers; 896 nets were routed again.
- routing: six passes, with 1,298, 11, 6, 1, 1 and 0 violations after them,
  1,945 s on 14 threads. The tree's double-spacing rule was off, and no
  marker stuck on a kept clock net.
- sign-off on the result: hold +8.5 ps at SS, +4.2 ps at TT and +0.17 ps at
  FF (worst a scan hop into ``gen_slot[3].value[19]``), setup +18.7 ps at
  SS, and no slew or load miss. The FF margin is thin: the stage repairs to
  1 ps on the same extraction that sign-off reads, and a hop that it judged
  just met keeps what the legalized buffers leave.

The fifth whole run's stage is in its record (runs/signoff_run_5.rst).

Hold target from the measured gaps (release 1.0.1)
--------------------------------------------------

The stage repaired hold to 1 ps (``ECO_HOLD_MARGIN``) on sign-off's
extraction of the routed layout, and sign-off's extraction of the stage's
own layout then took part of it back, at FF each time:

===========================================  ==========  ============  ======
Run                                          ECO target  Sign-off, FF  Gap
===========================================  ==========  ============  ======
fourth whole run (runs/signoff_run_4.rst)    1 ps        +0.17 ps      0.8 ps
fifth whole run (runs/signoff_run_5.rst)     1 ps        +0.4 ps       0.6 ps
clean checkout of release 1.0 (eaf8d1c)      1 ps        -0.18 ps      1.2 ps
===========================================  ==========  ============  ======

The new buffers and the wires rerouted around them move hold after the
repair, and the stage's figure for the changed nets is the resizer's
estimate, not an extraction. The target is now the margin that sign-off is
to keep at every corner, ``HOLD_SIGNOFF_MARGIN`` = 2 ps, plus
``ECO_HOLD_GAP`` = 2 ps, the largest measured gap taken one and a half times
(1.8 ps) and rounded up, so ``ECO_HOLD_MARGIN`` = 4 ps. The stage also
reports its own figure after the repair (``reports/eco_repaired.rpt``), so
that each run measures the gap again.

Run A of release 1.0.1 (runs/signoff_run_6.rst): before the stage, hold
+11.4 ps at SS and -4.8 ps at FF (57 endpoints); after it, by the stage's
own figure, +14.2 ps and +4.0 ps with 58 hold buffers (45 in the fifth run
to the 1 ps target). Sign-off then read +14.2, +9.9 and +3.3 ps at SS, TT
and FF: the gap was 0.0 ps at SS and 0.7 ps at FF, and every corner keeps
the stated 2 ps. The worst hold at FF is now a functional path
(``gen_lane[3].u_lane.product[10]_reg`` to
``gen_lane[3].u_lane.accumulator_carry[11]_reg/D``), not a scan hop. The
stage does not load TT; TT lies between SS and FF in every run so far, which
is observed, not ensured.
