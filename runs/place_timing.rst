Placement timing of the first netlists
======================================

Both runs went through ``make place`` (floorplan, scan swap, power grid,
timing-driven global placement, chain stitching, ``repair_design`` and
detailed placement) and were timed at SS with the flow SDC, the 5% derates,
30 ps of setup uncertainty and ideal clocks, on placement parasitics.

First run: RTL before the Booth multiplier
------------------------------------------

The first placed netlist (70,059 cells at synthesis) reported::

    wns max -2820.3
    tns max -18402014.0
    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_lookup.sample_data[6]_reg

The worst paths all started at ``scan_en``. The flow SDC leaves
``scan_en`` free so that shift paths get hold repair, and it was timed as a
1 GHz input with a 300 ps budget into 16,000 SE pins. ``scan_en`` changes
only while the clocks run at the 10 ns shift period, so the flow SDC now
gives it a multicycle path of ten core periods (hold at the launch edge).
The sign-off modes still hold it by case analysis, so this exception exists
in the flow SDC alone.

With the ``scan_en`` paths set aside, the run read -481 ps:

======  ========  ===========================================================
Paths   Slack     From and to
======  ========  ===========================================================
231     -481 ps   lane operand register to multiplier low half (stage 1)
306     -478 ps   lane start value to product register
184     -403 ps   lane coefficient register to multiplier high half
384     -332 ps   lane row-start flag to accumulator
8       -357 ps   sequencer operand-list fetch to itself
24      -111 ps   store read data to a lane register across the field
======  ========  ===========================================================

The multiplier then computed two full 32 x 12 products in its first stage.
It was rewritten as a radix-4 Booth tree that ends in carry-save form in the
first stage, with the 56-bit carry-propagate add in the second. The
accumulator was made a carry-save register with one full-adder level in the
loop, and the row result is resolved in the cycle after. With at most 63
products of at most 2^54 and a residual below 2^27, a row can never reach
2^60, so the accumulator is 61 bits wide, sign-extended to 64, and its
saturation can never act. The sequencer's operand fetch was changed in the
same round, and its paths no longer fail in the second run.

Second run: commit 56e5cd5
--------------------------

The netlist had 65,378 cells. After placement::

    wns max -5.1
    tns max -5.1
    worst slack min 22.7
    Design area 33278 um^2 56% utilization.

The only failing path is one bit of the product adder in lane 5
(``u_multiplier.partial_sum[3]`` to ``product[55]``, 944 ps of arrival
against 939 ps required), 22 cells deep in LVT. Four nets exceed the 200 ps
slew limit by up to 32 ps and are left to the clock-tree stage repair.

=====================  ==============  ===========
Figure                 First run       Second run
=====================  ==============  ===========
cells at synthesis     70,059          65,378
WNS (setup, SS)        -2,820 ps       -5.1 ps
WNS without scan_en    -481 ps         -5.1 ps
TNS                    -18,402 ns      -5.1 ps
hold (ideal clocks)    +22.8 ps        +22.7 ps
=====================  ==============  ===========

Third run: commit 0c982c0 in a clean checkout
----------------------------------------------

The CI run of ``.ci/run`` on a fresh clone of commit 0c982c0 (SEC-DED units
with constant tables, otherwise the RTL of 56e5cd5) placed the tile again::

    wns max -21.5
    tns max -94.1
    worst slack min 22.9
    Design area 32888 um^2 55% utilization.

The small change in the netlist moved the worst path by 16 ps, which is the
spread to expect between placements of this design. It stays within the
-50 ps target.

These figures use ideal clocks, the SS corner alone and placement
parasitics. The clock tree and global route of place 2 are recorded in
``cts_grt.rst``.
