First full pass to GDS and sign-off
===================================

The production run took the RTL and flow of commit 5323fc4 from an empty
build folder through every stage with ``make BUILD=build/ssn_tile
NUM_THREADS=8 ROUTE_THREADS=8 gds``. Detailed routing first stopped at once
with DRT-0510 (``-top_routing_layer is deprecated``); commit daf7605 gives
the layers by ``set_routing_layers`` and the run went on from the global-route
database. Slack below is from the flow's own reports with the flow SDC
(``scan_en`` free, 5% derates, 30 ps setup and 8 ps hold uncertainty) at SS
and FF together, unless it names sign-off.

Stages
------

========================  ==========  ==========  ==========  ==========  ========  ============  ======
Stage                     WNS SS      TNS SS      Hold SS     Hold FF     Cells     Area (um2)    Time
========================  ==========  ==========  ==========  ==========  ========  ============  ======
placement (a)             -2.6 ps     -2.6 ps     +22.7 ps                                        22 min
tree, before repair       -412.7 ps   -49,064 ps  -149.2 ps   -128.8 ps   74,825    13,371        1 min
tree, repaired            +1.1 ps     0           +2.6 ps     +1.2 ps     83,296    13,988        6 min
global route (b)          -53.6 ps    -3,060 ps   -15.1 ps    -26.5 ps    83,296    13,988        8 min
global route, repaired    -20.7 ps    -1,158 ps   +4.0 ps     -1.6 ps     84,170    14,057        26 min
========================  ==========  ==========  ==========  ==========  ========  ============  ======

(a) Ideal clocks. (b) Before repair, on global-route parasitics. Cells and
area count standard cells without taps and fillers. The tree stage placed
8,433 hold buffers and global route 740 more (9,173 in all); SLVT cells were
0.9% of all after global route.

These figures equal those of the clock-tree run of 5323fc4 in
``runs/clock_tree_2.rst`` to the tenth of a picosecond: the flow repeats
exactly at 8 threads.

The worst setup paths after global-route repair are the flow SDC's own: the
``scan_en`` input, left free in the flow so that shift paths get hold repair,
reaches 201 ring-domain flops and the ring node's data gate under the
one-period bound between the clocks (-20.7 ps at ``u_ring_node.u_data_gate``).
Neither sign-off mode has that path, since each holds ``scan_en`` constant.
The worst register-to-register path was -9.1 ps
(``gen_lane[3].u_lane.accumulator_sum[2]_reg`` to ``result[59]_reg``).

Global routing had no overflow::

    Layer    Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2         762508   239713     31.44%         0 /  0 /  0
    M3        1152920   352478     30.57%         0 /  0 /  0
    M4        1175967   199482     16.96%         0 /  0 /  0
    M5        1347241   118010      8.76%         0 /  0 /  0
    M6        1210008    66127      5.47%         0 /  0 /  0
    M7        1242377     9262      0.75%         0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 714660 um

Clock tree
----------

``make clock_report`` on the repaired tree, with placement parasitics, and
``scripts/check_clock.py`` on its three reports::

    clk      15815 flops: insertion 465.0 mean, 383.2 to 565.2, spread 182.0   (SS)
    clk         10 SRAM pins: -115.8 to -55.7 from the flops' mean              (SS)
    ring_clk   210 flops: insertion 195.3 mean, 190.8 to 204.0, spread 13.2    (SS)
    FAIL clk insertion at ss: flops 383.2 to 565.2 ps, mean 465.0, SRAM pins up to 409.2, limit 550 ps
    FAIL clk spread at ss: 182.0 ps over 15815 flops, limit 100 ps
    PASS clk SRAM pins at ss: 10 of 10 pins, -115.8 to -55.7 ps from the flops' mean ..., limits -150 and +0 ps
    FAIL clk setup skew at ss: -60.8 ps worst over 904 paths, core_reset_n_reg/CLK to
         gen_lane[0].u_lane.gen_residual[6].kept[6]_reg/CLK, limit -50 ps
    FAIL clk hold skew at ff: +53.0 ps worst over 1000 paths, ring_read_data[26]_reg/CLK to
         ring_response_data[26]_reg/CLK, limit +50 ps
    clock check: 4 failed

The SRAM trunks now keep all ten SRAM clock pins inside their window. The
flops' spread is still that of the tree builder's coarse balance of gated
against free branches; it is open.

Scan shift and four states
--------------------------

Detailed routing and fill do not change the netlist, so both simulations
were run on the netlist written from the global-route database
(``write_verilog``, 90,999 instances) while detailed routing ran::

    make NETLIST=build/grt-net/grt.v four-state scan-shift

    PASS coef_ready: low in reset, known in 200 cycles after reset
    PASS src_ready: low in reset, known in 200 cycles after reset
    PASS res_valid: low in reset, known in 200 cycles after reset
    PASS res_last: low in reset, known in 200 cycles after reset
    PASS ring_out_valid: low in reset, known in 50 cycles after reset
    FOUR STATE PASS
    netlist: 90999 instances, 16013 scan flops, traced in 8 s
    stitch report .../build/grt-net/reports/scan_chains.txt not found, lengths not compared
    PASS chain  0 on clk: 988 flops, non-inverting, 1054 bits checked
    ...
    PASS chain 15 on clk: 989 flops, inverting, 1053 bits checked
    PASS chain 16 on ring_clk: 204 flops, non-inverting, 1838 bits checked
    scan shift: 2042 cycles, bits held for 4, 269 s in all
    SCAN SHIFT PASS

The chain lengths were not compared with the stitch report in this run,
because the netlist was written outside the build folder. ``make
scan-shift`` on the final netlist compares them.

Detailed routing
----------------

Detailed routing (8 threads) took 99 minutes for its first pass and ended it
with 21,011 violations, at a peak of 34.9 GB::

    [INFO DRT-0199]   Number of violations = 21011.
    [INFO DRT-0267] cpu time = 12:29:42, elapsed time = 01:39:02, memory = 33206.68 (MB), peak = 34928.65 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 10% with 21011 violations.
        elapsed time = 00:17:13, memory = 34861.23 (MB).

The second pass went at a tenth of its work in 17 minutes, so the run would
have needed several more hours. It was stopped there, as not converging in
the time the session had. Its first pass had no violation in the first 20%
of its work, 4,684 at 30%, 8,878 at 60%, 11,649 at 80% and 14,142 at the end
of the pass before the final check.

Sign-off on the global-route database
-------------------------------------

Detailed routing changes no cell, so the checks of sign-off that read only
the netlist and the placement were first run on the global-route database of
the production run (commit 5323fc4's flow) while routing ran (``signoff run -D build=... --only
gatesim,equiv,rtl,structure,crossings,frozen,placement,macros,grid``, with
``final.odb`` a link to ``5_grt.odb``)::

    PASS  placement    4 of 4 items passed, 52 s
    PASS  structure    7 of 7 items passed, 88 s
    FAIL  grid         6 of 7 items passed, 123 s
            fail pins: 18708 supply pins are on no net of their kind (global_connect ties cells
            that were added late): rebuffer22320/VDD, rebuffer22320/VSS, hold22442/VDD, ...
    PASS  crossings    6 of 6 items passed, 234 s
    PASS  macros       11 of 11 items passed, 429 s
    FAIL  equiv        5 of 6 items passed, 541 s
            fail registers: 8 of 16025 registers' next states differ from the synthesised netlist:
            gen_lane[0].u_lane.local_write_data[35]_reg, gen_lane[1].u_lane.local_write_data[35]_reg,
            gen_lane[2].u_lane.accumulator_carry[26]_reg, gen_lane[2].u_lane.accumulator_sum[25]_reg, ...
    FAIL  gatesim      12 of 24 items passed, 659 s
            fail final/test=secded: fails from seed1, seed2, seed3, ones: BENCH FAIL: 10 errors in run secded,
            after: ERROR at 4070.000 ns (cycle 4070): step 0 result slot 2: got 0xff06e062, expected 0x000546e2
    FAIL  rtl          5 of 6 items passed, 800 s
            fail registers: 25 of 16196 registers' next states differ from the RTL: ...

All 12 bench runs pass on the synthesized netlist and all 12 fail on the
global-route netlist, from each of the three random starts and from all
ones.

Equivalence
~~~~~~~~~~~

The netlist of each stage was written with ``write_verilog`` and the
driver of ``bank_write_data[35]``, which the six ``local_write_data[35]``
registers load, traced back through buffers::

    3_place   bank_write_data[35] <- INVx3 _063547_ <- BUFx3 wire13643 <- bank_write_data[35]_reg
    4_1_tree  bank_write_data[35] <- INVx3 _063547_ <- BUFx3 wire13643 <- u_sequencer.descriptor_table[1774]_reg

The tree stage had moved the input of a repair buffer to another register.
``flow/scan_order.tcl`` stitches each chain again after the tree and joins
the new last flop at the buffer on the way to ``scan_out`` that the old last
flop drove. Here that buffer, inserted by repair at placement, also drove the
old last flop's functional loads, so the restitch changed them. The fix joins
the new last flop at the first buffer whose output serves ``scan_out``
alone. ``scan-shift`` and ``four-state`` had passed on this netlist: neither
looks at the function, and only sign-off's ``equiv``, ``rtl`` and
``gatesim`` caught it.

Supply pins
~~~~~~~~~~~

The buffers that the tree stage and global-route repair add were not joined
to VDD and VSS until fill, so the global-route database fails ``grid``.
``flow/cts_repair.tcl`` and ``flow/global_route.tcl`` now run
``global_connect`` before they write the database.

Register names against the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the 25 registers that ``rtl`` reported, 8 are those above. The other 17
were ``u_lookup.match[1][0]`` to ``[11]`` (reported as differing),
``switch_state[4]`` to ``[7]`` and ``lookup_miss_event`` (reported as having
no partner), while ``equiv`` found them equal between the synthesized and
the global-route netlist. They were first read as a naming mismatch of the
unpacked ``match`` array, but with the restitch fixed ``rtl`` passes on all
of them (below). They most likely followed from the 8 changed registers
through the way the check pairs registers; that was not traced further.

Whole sign-off run on the global-route database of e01e871
----------------------------------------------------------

With both fixes, the tree stage, its repair and global routing were run
again (``make -o build/ssn_tile/3_place.odb grt``, 8 threads, on the placed
database above). The tree came out as before to the tenth of a picosecond;
global route gave::

    03:57 grt: ss WNS -20.7 TNS -1168.0 hold -2.4; ff WNS 204.5 TNS 0.0 hold -6.7;
          cells 84186, area 14058.4 um2, SLVT 0.9%, hold buffers 9185, 2283 s

The worst hold path at FF is between two rows of the sequencer's descriptor
table (``descriptor_table[338]_reg`` to ``[632]_reg``, -6.7 ps): the last
legalization after hold repair moved cells that repair had judged at +5 ps.
``make four-state`` and ``make scan-shift`` pass on its netlist, with the
chain lengths compared with the stitch report this time.

Every check of sign-off was then run on this database, with a GDS streamed
from its DEF by ``flow/gds.py`` (``signoff run signoff/ssn_tile.toml -j 4
-D build=build/grt2-sign``, ``final.odb`` a link to ``5_grt.odb``). The
pending rows were those of this commit less ``sdc``, ``constrained`` and
``exceptions``, which were added after the run had started::

    PASS  lock, placement, size, structure, design, grid, bench, macros, crossings,
          coverage, equiv, gatesim (24 of 24), mutants, goals
    N/A   rebuilt, frozen, levels, faults
    OPEN  routing      4 of 6 items passed: 83925 of 83930 signal nets open
    OPEN  lvs          5 of 7 items passed: 22080 n-wells reach no tap (fill every row); nets open
    OPEN  parasitics, slack, clocks, electrical, corners, power, ir:
          error run: extraction found no routed net
    ERROR sdc, constrained, exceptions: extraction found no routed net
    FAIL  rtl          6 of 7: nothing fails under the pending row ssn_tile:rtl: remove the row
    FAIL  antenna      0 of 1: nothing fails under the pending row ssn_tile:antenna (the kit has no antenna rules)
    FAIL  drc          3 of 4 items passed, 1748 s: nothing fails under the pending row ssn_tile:drc
            note: the deck ran on 135 of the die's 675 windows; --seed draws others
            note: 86883 markers lie in 13 rules that stock blocks break too, and are not judged
    OPEN  record       runs/signoff.csv has no row for ssn_tile
    SIGNOFF FAIL ssn_tile (not signed off): 14 passed; failed: rtl, antenna, drc, sdc, constrained,
          exceptions; open: routing, power, ir, lvs, corners, parasitics, slack, clocks, electrical, record

The rows for ``rtl``, ``antenna`` and ``drc`` were then removed; ``drc``
is to be judged again on the routed GDS. The n-wells without a tap are those
of rows without filler, which fill mends. ``mutants`` took 1,747 s here and
kept its two known survivors (``row_done`` in ``rtl/ssn_lane.sv`` and an
inverted gate clock in ``rtl/ssn_clock_gate.sv``).

This is every check of sign-off reached once, but on a database without
routing: ``make signoff`` itself has not run, since it needs the GDS of a
routed layout.

Detailed routing: where the violations are
------------------------------------------

A second detailed route of the first global-route database (10 threads,
``-droute_end_iter 1``, in its own folder) repeated the first pass to the
violation and reported them by rule and layer::

    [INFO DRT-0199]   Number of violations = 21011.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    340      0    259      0     17      0      4      0
    EOL                  0    798      0    173      0    111      0     23      0      7      0      0
    Metal Spacing       77    451      0   1287      0    586      0    288      0     49      0      5
    Recheck             22   3650      0   2330      0    683      0    165      0     18      0      1
    Short                0   1361     53    463     13    353     41    159      4      7      0      0
    eolKeepOut           0   5955      0    558      0    601      0     78      0     21      0      0
    [INFO DRT-0267] cpu time = 12:50:32, elapsed time = 01:27:23, memory = 34003.31 (MB), peak = 36120.93 (MB)
    Total wire length = 569012 um.
    Total number of vias = 898117.

Its option did not stop it after the first pass, nor write the marker file,
so it was stopped in its second pass as well. 12,215 of the 21,011
violations are on M2 and 4,811 on M3; end-of-line keep-out on M2 alone is
5,955. The pass had none in its first fifth of the work and gathered them
from there on.

Diagnosis, not yet tested: the placed picture (``doc/images/placed.png``)
shows the standard cells packed at the placer's target density of 0.60 in
the north strip and the upper channels, while the lower halves of the
channels between banks stay empty. The placer's own lines say there was room
to spread::

    [INFO GPL-1002] Placed Cell Area            15123.6699
    [INFO GPL-1003] Available Free Area         34800.3896
    [INFO GPL-1004] Minimum Feasible Density        0.4100 (cell_area / free_area)
    [INFO GPL-1007]     - For 90% usage of free space: 0.4829
    [INFO GPL-1008]     - For 80% usage of free space: 0.5432

Packed at 0.60, and with 9,185 hold buffers added after placement, M2 pin
access is at its densest where the router fails. The next run lowers ``PLACE_DENSITY`` toward the placer's
suggestion for 90% use of the free space (0.48), and is judged at placement and
global route (local density, congestion map, setup) before detailed routing
is started again.

A first look at the lower density
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placement was run again from the same power-grid database with
``PLACE_DENSITY=0.48`` (``make BUILD=build/dens48 ... place``, 8 threads;
the committed setting stays 0.60 until the run is judged at global route)::

    [INFO GPL-1002] Placed Cell Area            15174.2858
    wns max -25.2
    tns max -278.5
    worst slack min 22.8

Its picture shows the cells reaching down every channel between the banks
to about 40 to 60 um above the south edge, where at 0.60 the lower halves stayed
empty. Setup at placement is 22.6 ps worse than at 0.60 (-2.6 ps). Whether
detailed routing then converges, and what the tree and repair make of the
setup, is for the next run. Its clock tree and repair, with the flow of
e01e871, gave::

    04:45 cts_pre_repair: ss WNS -401.6 TNS -39319.9 hold -171.6; ff WNS 79.4 TNS 0.0 hold -134.2;
          cells 75317, area 13403.7 um2, SLVT 0.7%, hold buffers 0, 62 s
    04:51 cts: ss WNS -1.4 TNS -1.4 hold 7.8; ff WNS 220.8 TNS 0.0 hold -0.5;
          cells 84612, area 14080.4 um2, SLVT 0.7%, hold buffers 9257, 423 s

so after the tree the lower density costs 2.5 ps of setup at SS against the
run at 0.60 (+1.1 ps), with 824 more hold buffers. Global routing had no
overflow but more wire, 767,689 um against 714,660 um, with M2 at 34.8% and
M3 at 35.2% of their capacity (31.4% and 30.6% at 0.60); before repair it
read -42.4 ps of setup at SS and -20.5 ps of hold at FF. The run was stopped
during global-route repair, at the end of the session, so detailed routing
of this placement has not been tried. Since M2 demand rose, spreading alone
may not be the cure; the next run reads the local density and the
congestion map of both placements before it decides.

What this run did not do
------------------------

No routed layout, fill, final database, DEF, GDS of a routed layout or
routed picture exists, so ``make signoff``, ``make checks`` on the final
database (``ir``, ``check-layout``, ``check-clock``), the power-virus power
and IR maps of the layout, and the record ``runs/signoff.csv`` were not made.
An ECO stage for the last violations on the routed database is not yet
part of the flow: ``flow/eco.tcl`` is written and has not been run.
