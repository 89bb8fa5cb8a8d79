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

It was still in its repair passes when this record was written.
