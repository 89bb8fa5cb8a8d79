Trial synthesis at 5, 6 and 7 lanes
===================================

The RTL of commit 56e5cd5 was synthesized with ``make trial`` (Yosys with
``read_slang``, ASAP7 LVT and RVT at SS, timed ABC run at 1,000 ps) at each
accepted lane count. Cells are counted in the mapped netlist before scan,
clock tree and repair buffers. Area includes the macros.

=====  ======  ===========  ==========  ===========  ======  ===========
LANES  Cells   Logic cells  Flip-flops  Clock gates  Macros  Area (um2)
=====  ======  ===========  ==========  ===========  ======  ===========
5      60,548  60,403       15,303      561          7       26,765
6      65,378  65,233       16,025      576          8       30,825
7      70,379  70,234       16,747      591          9       34,911
=====  ======  ===========  ==========  ===========  ======  ===========

Each lane costs about 5,000 cells, 720 flops and 4,000 um2 with its bank.
The count nearest the planned 52,000 instances is the 5-lane one, but
``LANES`` stays at 6: at 5 lanes the largest bank needs 2,736 words of
2,048 (2,616 with one nodal region) and a step takes about 350 cycles
against the limit of 256, and at 7 lanes no group gets shorter. The planned
size is therefore the 6-lane count, 65,378 cells at synthesis.

The count is above the plan's estimate of about 45,000 before scan because
the tables held in flops are larger than estimated. The lookup unit alone
has 14,800 cells (3,366 flops for 96 lookup entries and 16 diode-flag
entries, and about 5,000 cells for their ring read-back), and the sequencer
15,400 (64 descriptors and 256 operand-list entries). The locked ceiling of
104,000 cells is not at risk.

Choice of the ABC script
------------------------

An earlier RTL (before the Booth multiplier) was mapped with four ABC
scripts to choose the synthesis recipe. The figures are from a quick
placement with ideal clocks and ``repair_design`` only, and were not run
further.

==================================  ======  ===========  ================
ABC script                          Cells   Cell area    WNS after place
==================================  ======  ===========  ================
area script of the flow scripts     97,838  13,059 um2   not placed
speed script of the flow scripts    84,901  11,786 um2   -1,284 ps
default timed script                71,292  10,659 um2   -1,129 ps
timed script without SAT sweeps     70,059  10,544 um2   not placed
==================================  ======  ===========  ================

The timed script without ``&fraig`` and ``scorr`` was kept, because it is
the smallest and its own delay estimate matched the default timed script.
The SAT sweeps also ran for many minutes on the multipliers.
