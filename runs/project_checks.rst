Project checks seen to fail
===========================

Each check in ``scripts/checks.mk`` was run once on a damaged input and
failed, and once on a good one and passed. The inputs were the placed
database of the CI build of commit 0c982c0 (``3_place.odb``, chains stitched
by location), the netlist written from it with ``write_verilog``, the
synthesized netlist of commit 5323fc4, and the clock-tree reports of the run
in ``runs/cts_grt.rst``. The runs on the final layout are in
``runs/signoff_first.rst``.

Scan shift
----------

``scripts/scan_shift.py`` traces the 17 chains in the netlist from
``scan_in`` through buffers and inverters to ``scan_out``, then shifts a
random pattern, each bit held for 4 shifts, through all of them in Icarus
with ``scan_en`` high and compares every ``scan_out`` bit for bit with the
input delayed by the chain's length. The cell models are written at run time
from the SS Liberty files, the clock gate's from its function.
On the placed netlist (77,071 instances) it passed in 386 s::

    PASS chain  0 on clk: 988 flops, non-inverting, 1054 bits checked
    PASS chain 16 on ring_clk: 204 flops, non-inverting, 1838 bits checked
    SCAN SHIFT PASS

With two ``scan_in`` connections swapped (``--spoil swap``) the trace fails,
and with the test enable of one clock gate tied low (``--spoil clock-gate``)
the simulation fails::

    FAIL chain 0 from scan_in[0] ends at scan_out[1]
    FAIL chain 10 on clk: 988 flops, non-inverting, 1054 bits checked, 563 wrong (35 unknown)
    SCAN SHIFT FAIL (2 chains)

A pattern that toggles every shift (``--hold 1``) took 729 s and was not used
further. Holding each bit for 4 shifts still tests every chain's length and
inversion at every transition.

Four-state simulation
---------------------

``scripts/four_state.py`` runs the gate netlist in Icarus with both resets
asserted from time 0, every input at 0, and checks that the ready and valid
outputs and ``res_last`` are low from the third cycle of reset and never
unknown for 200 ``clk`` and 50 ``ring_clk`` cycles after it. On the
synthesized netlist of 0c982c0 it failed::

    FAIL res_last: unknown in 200 of 200 cycles after reset, first in cycle 1
    FOUR STATE FAIL

because ``head_last`` had no reset and sat behind the result buffer's clock
gate. Review finding 17 keeps control flops off gated clocks, so both
last-beat flags were moved onto ``clk`` with a reset (commit 5323fc4). The
netlist of 5323fc4 passes::

    PASS res_last: low in reset, known in 200 cycles after reset
    FOUR STATE PASS

With ``--spoil skip-reset`` (neither reset asserted) all five outputs are
unknown in every cycle and the check fails. The bench holds ``rst_n`` low for
100 cycles, after the ring reset has reached the ring node. Released earlier,
the core synchronizes the ring node's request while it is still unknown, and
four-state simulation keeps ``src_ready`` unknown from then on. In silicon
the request settles to 0 or 1 and the ring reset clears it, so this is
simulation pessimism, but a chip-level test that releases the core reset
first would see it too.

IR drop at 1.25 times virus power
---------------------------------

``scripts/ir_drop.tcl`` takes each instance's power from the power-virus
activity (``scripts/power_map.tcl``), scales it by 1.0 and 1.25, gives it to
the power-grid solver with the bump feed points of ``flow/bumps.py``, and
``scripts/ir_map.py`` judges 3% of the SS supply at 1.25 times and draws the
maps. On the placed database of 56e5cd5 with its virus activity it passed::

    power at 1.25 x virus: 50.389 mW, 1.2500 x the first level
    VDD 1.25 x: worst   5.01 mV  0.80%, ... PASS (limit 3%)
    VSS 1.25 x: worst   6.84 mV  1.09%, ... PASS (limit 3%)

With one feed point a rail (``IR_ONE_SOURCE=1``) it failed::

    VDD 1.25 x: worst  84.27 mV 13.38%, ... FAIL (limit 3%)
    VSS 1.25 x: worst 140.82 mV 22.35%, ... FAIL (limit 3%)
    ir: FAIL, 2 of the checks above

The platform gives M8 and M9 no resistance, so the script gives them M7's
0.401 ohm a square, above the extraction rules' values, and the drop errs
high. The solver was run without Liberty loaded, because with it the stores
drew current with every instance at zero power. Macros take the sign-off
power of the specification (4 mW a bank, 2 mW a store).

Layout and clock
----------------

``scripts/check_layout.py`` judges the SLVT share of logic cells (35%), the
floorplan utilization (52% within one point) and the keep-out (no instance,
and no signal, supply or pin shape on M1 to M5). Its ``--spoil`` options
failed each check in turn::

    FAIL slvt share: 28108 of 70249 logic cells, 40.0%, limit 35%
    FAIL utilization: 48.62% of the core at floorplan, target 52% +-1
    FAIL keep-out cells: 1 instance overlaps it, first _061890_ (INVx1_ASAP7_75t_L)
    FAIL keep-out signal wires: 1 M1 to M5 shapes of 1 routed nets inside, first spoil_wire M3 (114.419, 150.491)
    FAIL keep-out supply wires: 1 M1 to M5 special shapes and vias inside, first VDD M2 (114.428, 150.500)

On an unrouted database the signal-wire check fails on purpose.
``scripts/check_clock.py`` judges the reports of ``scripts/clock_report.tcl``
at SS, TT and FF against the limits of the specification's clock-tree
section. On the tree of ``runs/cts_grt.rst`` it failed::

    FAIL clk spread at ss: 158.2 ps over 15815 flops, limit 100 ps
    FAIL clk setup skew at ss: -133.3 ps worst over 644 paths, ... limit -50 ps
    FAIL clk hold skew at ff: +54.6 ps worst over 1000 paths, ... limit +50 ps
    PASS clk insertion at ss: flops 378.9 to 537.1 ps, mean 466.2, SRAM pins up to 541.5, limit 550 ps

A missing or truncated corner report also fails it. The local skew is
sampled over the worst 1,000 setup and 1,000 hold paths of each clock, not
over every pair of registers.
