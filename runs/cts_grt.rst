First clock tree and global route
=================================

The placed database of commit 56e5cd5 (place 2) was taken through
``make cts`` and ``make grt`` (``flow/back.mk``) in a build folder of its
own. Timing is at SS and FF together with the flow SDC read again after the
tree, so port budgets count from the mean clock arrival. The SRAM views are
typical only, so every figure through them is an estimate.

Clock tree
----------

The tree builder hung the SRAM clock pins on a leaf net at first, which
loaded that leaf to 150 ps of slew and gave -163 ps of hold at the banks.
Each SRAM now gets its own BUFx12f beside its pins, fed from the parent of
the nearest leaf. The builder puts the 573 clock gates on a separate tree and
pads the free register tree with six or seven delay buffers at its root. One
was taken out (free flops 492 to 460 ps mean, gated flops 472 ps at SS),
but the spread stayed::

    clk flops: ss insertion 466 mean, 379 to 537, spread 158
               tt 347, 281 to 415, 134
               ff 282, 227 to 349, 121
    clk SRAM pins: ss +3 to +75 from the flops' mean
    ring_clk flops: ss 192, spread 12

The 158 ps spread between flops behind gates of different depth is the main
open problem. Repair after the tree met setup (+2.0 ps at SS) and hold
(+0.1 ps at FF) with 14,232 hold buffers, ten times the 1,500 that the plan
kept room for. The spread also exceeds sign-off's 30 ps rule for registers
on port paths. The next run must balance gated against free branches in the
tree itself.

The first repair read -441 ps on ``scan_en`` into ring-domain flops, under
the one-period bound between the clocks, because the input delay now counts
from the mean clock arrival of about 470 ps. Repair buffered it to -4 ps.

Global route
------------

Layer adjustments of 0.5 on M2, 0.4 on M3 and 0.2 on M4 to M7 routed with no
overflow (0.25 on every layer also did). Usage was M2 29.3%, M3 30.4%, M4
14.7%, M5 8.5%, M6 5.0% and M7 0.4%.

========================  ==========  ========  =========  ========  ======  ==========
Stage                     SS WNS      SS TNS    SS hold    FF hold   Cells   Area (um2)
========================  ==========  ========  =========  ========  ======  ==========
tree, before repair       -440.7 ps   -43.2 ns  -131.4 ps  -129.9    74,734  13,370
tree, after repair        +2.0 ps     0         +5.8 ps    +0.1      89,005  14,410
global route, before      -49.0 ps    -3.8 ns   -12.3 ps   -12.7     89,005  14,410
global route, after       -21.6 ps    -0.18 ns  -7.9 ps    -12.9     89,944  14,478
========================  ==========  ========  =========  ========  ======  ==========

Area is standard-cell area. SLVT stayed at 0.7% of cells. After repair 47
pins still exceed the 200 ps slew limit by up to 54 ps, because the
global-route stage has no ``repair_design`` step yet.

Detailed routing was not started: hold was not clean at global route
(-12.9 ps at FF), against the rule that detailed routing starts only with
timing nearly met. ``flow/detail_route.tcl``, ``flow/finish.tcl`` and
``flow/gds.py`` exist and are unrun on the tile, except that ``gds.py``
streamed a DEF of the tree stage with both SRAM types as black boxes and no
error. Run times: tree 2.5 min, repair 12.5 min, pin access 15 min, global
route 1 min, repair and incremental reroute about 19 min.
