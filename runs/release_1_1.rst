Release 1.1 of ssn_tile
=======================

Release 1.1 adds the saturation status to release 1.0.1 as a functional
ECO on its routed layout: ``STATUS[2]`` operand_saturated and ``STATUS[3]``
result_saturated (sticky, write 1 to clear, set wins), and ``SAT_COUNT`` at
0x00f, the count of steps in which an operand saturated. The interface
manual gives the register rules in its section Saturation status, and the
specification marks the revision. The design is ``ssn_tile-sat``
(``signoff/ssn_tile_sat.toml``); the cell keeps the name ``ssn_tile``.

Release 1.1 is declared on commit 586c04c and the documents that follow it.
586c04c adds to 69c7474 only run A's views of the variant (``views/sat/``),
its row of ``runs/signoff.csv`` and the removal of the last pending row; no
input of any stage changed. Release 1.0.1 is unchanged: its RTL, scripts,
views and recorded figures are as they were, and ``make signoff`` rebuilds
its final database byte for byte before the ECO starts from it.

What changed
------------

- RTL, bench, model and case changes are patches in ``eco/``, applied by
  ``make sat-source`` to a copy of the sources in ``build/ssn_tile_sat/src``.
- The ECO (``make sat``) synthesizes the patched RTL with the flow's script,
  finds the 21 new and 17 changed registers (``eco/changed_registers.py``),
  copies their fan-in cones (902 cells) onto free sites of release 1.0.1's
  final database, sweeps 396 dead gates, clocks, enables and stitches the
  new flops, routes, repairs slew, setup and hold by buffers on sign-off's
  extraction, routes again, and fills.
- ``signoff/ssn_tile_sat.toml`` signs the variant off with the tile's locked
  limits, a ``frozen`` table (ports, pins, pin order, outline, placement,
  clock tree, M8, M9, V7, V8) and the ECO's goals.

The two whole runs
------------------

Run A: ``make signoff ROUTE_THREADS=14 NUM_THREADS=8 SIGNOFF_FLAGS=--record``
of a clean checkout of 69c7474 with an empty build folder, 10:41 to 13:00
on 2026-12-23 (2 h 19 min, status 0). SIGNOFF PASS for ``ssn_tile`` (29
checks); SIGNOFF OPEN for ``ssn_tile-sat`` (29 checks pass, ``rebuilt``
open for want of the views it wrote). Its views and record were committed
(586c04c).

Run B: ``make signoff ROUTE_THREADS=14 NUM_THREADS=8`` of a clean checkout
of 586c04c with an empty build folder, 13:04 to 15:30 on 2026-12-23 (2 h 26
min). ``make`` ended with status 0. Release 1.0.1's final database and the
variant's final database are byte for byte those of run A. Sign-off gave
**SIGNOFF PASS** for ``ssn_tile`` (30 checks, ``rebuilt`` 4 of 4 with 0
differing Liberty entries, ``record`` equal) and **SIGNOFF PASS** for
``ssn_tile-sat`` (31 checks, ``frozen``, ``goals``, ``rebuilt`` 4 of 4 with
0 differing entries and ``record`` among them). Every project check passed
on both designs: ``scan-shift``, ``four-state``, ``ir``, ``check-layout``,
``check-clock`` and ``scan-report`` on each, ``sat-timing`` on the variant.
``signoff/pending`` is empty. The variant's summary::

    PASS slvt share: 433 of 71711 logic cells, 0.6%, limit 35% (taps, fillers and decaps left out; with them 3929 of 876178, 0.4%)
    PASS outline: die height 262.710 um, fixed at RTL freeze at 262.710 um; 50.99% of the core at floorplan, sized at 52% at the freeze
    PASS keep-out cells: 0 instances overlap it
    PASS keep-out signal wires: 0 M1 to M5 shapes of 72234 routed nets inside
    PASS keep-out supply wires: 0 M1 to M5 special shapes and vias inside, 85 on M6 and above cross it
    PASS keep-out pins: 0 port shapes on M1 to M5 inside
    PASS chain  0 on clk: 904 flops, non-inverting, 972 bits checked
    PASS chain  1 on clk: 904 flops, non-inverting, 972 bits checked
    PASS chain  2 on clk: 904 flops, non-inverting, 972 bits checked
    PASS chain  3 on clk: 906 flops, non-inverting, 970 bits checked
    PASS chain  4 on clk: 906 flops, non-inverting, 970 bits checked
    PASS chain  5 on clk: 906 flops, non-inverting, 970 bits checked
    PASS chain  6 on clk: 906 flops, non-inverting, 970 bits checked
    PASS chain  7 on clk: 906 flops, non-inverting, 970 bits checked
    PASS chain  8 on clk: 906 flops, non-inverting, 970 bits checked
    PASS chain  9 on clk: 906 flops, non-inverting, 970 bits checked
    PASS chain 10 on clk: 906 flops, non-inverting, 970 bits checked
    PASS chain 11 on clk: 906 flops, non-inverting, 970 bits checked
    PASS chain 12 on clk: 906 flops, non-inverting, 970 bits checked
    PASS chain 13 on clk: 905 flops, inverting, 971 bits checked
    PASS chain 14 on clk: 904 flops, non-inverting, 972 bits checked
    PASS chain 15 on clk: 904 flops, non-inverting, 972 bits checked
    PASS chain 16 on ring_clk: 204 flops, non-inverting, 1672 bits checked
    PASS clk insertion at ss: flops 393.4 to 461.1 ps, mean 437.6, SRAM pins up to 379.2, limit 550 ps
    PASS clk spread at ss: 67.7 ps over 14491 flops, limit 100 ps
    PASS ring_clk insertion at ss: flops 115.7 to 126.8 ps, mean 119.6, limit 550 ps
    PASS ring_clk spread at ss: 11.1 ps over 210 flops, limit 100 ps
    PASS clk SRAM pins at ss: 10 of 10 pins, -97.9 to -58.5 ps from the flops' mean (latest gen_lane[2].u_lane.u_bank.u_macro/clk), limits -150 and +0 ps
    PASS clk SRAM pins at tt: 10 of 10 pins, -71.7 to -47.8 ps from the flops' mean (latest u_vector_store.gen_store[1].u_store.u_macro/rclk), limits -150 and +0 ps
    PASS clk SRAM pins at ff: 10 of 10 pins, -57.4 to -39.5 ps from the flops' mean (latest u_vector_store.gen_store[1].u_store.u_macro/rclk), limits -150 and +0 ps
    PASS clk setup skew at ss: -34.1 ps worst over 426 paths, u_sequencer.operand_entry[2]_reg/CLK to bank_write_lanes[0]_reg/CLK, limit -50 ps
    PASS ring_clk setup skew at ss: -4.6 ps worst over 377 paths, u_ring_node.in_data[2]_reg/CLK to u_ring_node.bypass[1][15]_reg/CLK, limit -50 ps
    PASS clk hold skew at ff: +24.9 ps worst over 1000 paths, u_source_in.beat_data[2]_reg/CLK to u_source_in.gen_row[0].data[2]_reg/CLK, limit +50 ps
    PASS ring_clk hold skew at ff: +8.5 ps worst over 377 paths, u_ring_node.in_data[11]_reg/CLK to ring_request_data[11]_reg/CLK, limit +50 ps

Figures of release 1.1 (run B; equal to run A's)
------------------------------------------------

==============================  ==================================================
Figure                          Release 1.1
==============================  ==================================================
patch's cone                    902 cells for 21 new and 17 changed registers
cells added / removed           1,018 / 396 (goal: at most 1,880 added)
cells resized / moved           12 / 0 (goal: 0 moved)
nets rerouted                   4,469 (goal: at most 36,284)
frozen                          11 of 11 items, 0 changes each
setup, func, SS / TT / FF       +11.9 / +216.7 / +270.9 ps
setup, shift, SS / TT / FF      +698.5 / +789.8 / +834.9 ps
hold, SS / TT / FF              +14.3 / +8.7 / +0.4 ps
worst slew, SS / TT / FF        190 / 175 / 171.6 ps (limit 200)
IR drop, sign-off               VDD 1.73%, VSS 2.21% (limit 2.4%)
IR drop, make ir at 1.25x       VDD 1.44%, VSS 2.01% (limit 3%)
clk insertion at SS             393.4 to 461.1 ps, spread 67.7 ps
new flops against neighbours    -19.4 to +26.2 ps at SS, -17.6 to +16.3 ps at FF
scan chains                     16 of 904 to 906 flops, one of 204
ECO stages' wall time           1 h 0 min of the whole run's 2 h 26 min
==============================  ==================================================

Release 1.0.1's figures are in runs/release_1_0_1.rst and are unchanged.
The ECO's stages, their figures and the findings of its review are in
runs/eco_sat_status.rst.

What stays open
---------------

- Hold at FF keeps +0.4 ps, on a path that the ECO routed again as a
  neighbour; no stage repairs hold after the last route.
- Every ``clk`` arrival is 24 ps later than release 1.0.1's, since the
  ECO's wires around the port net ``clk`` raised its load from 14.2 to
  22.0 fF; skew is unchanged, and the port timing moves with it in the
  variant's views.
- The cone copy builds the register read and the observe stage's rounding
  a second time, which cost 15 ps of setup at SS.
- ``SAT_COUNT``'s stop at 0xffff is tested outside sign-off's bench runs
  (``make sat-bench-limit``).
- No ``signoff run --release`` was made on run B's build folder.
