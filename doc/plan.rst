Pebble-SSN tile specification
=============================

The tile ``ssn_tile`` is the state-space nodal solver of a power-electronics
hardware-in-the-loop chip, which carries four of them. Each tile runs up to
eight switching converters at a fixed time step. Switches use a
fixed-conductance model, so the nodal inverse stays constant between
reconfigurations, and every converter has its discretized state, input and
injection matrices stored for each of up to 12 switching states. The tile is
one flat block in ASAP7, clocked at 1.0 GHz, with about 52,000 instances and
eight SRAM macros. What is seen at its ports and registers is given in the
interface manual, which this document does not repeat.

Three designs are built. Revision 1.0 is release 1.0.2. Revision 1.1 is
release 1.1.1, the design ``ssn_tile-sat``, which adds the saturation status
to the routed layout of release 1.0.2 as a functional ECO (see Saturation
status). Release 1.2 is the design ``ssn_tile_1100``, revision 1.1's function
at 1.1 GHz as a layout of its own that the chip can place in the tile's
stead (see Speed grade 1.2). Its committed layout predates the write wait,
the re-arm through the echo and the masking of ``res_last``, and it is
deferred. Sections and text marked (1.1) hold for
revision 1.1 and the speed grade, and the rest for all three except where
the speed grade's section says otherwise.

The step
--------

Each step samples the gate signals, looks up every converter's switching
state, forms the Norton injections from the states, multiplies them by the
nodal inverse to get up to 24 node voltages, and updates up to 48 states
from the states and the terminal voltages. All three phases are
matrix-vector products on ``LANES`` multiply-accumulate lanes, each with its
own coefficient bank. A row group gives every lane one row. The vector store
broadcasts one operand to all lanes each cycle, each lane reads its
coefficient for that operand from its bank at a common address, and at the
end of the group each lane writes one result back.

Cycle model
~~~~~~~~~~~

At full size (8 converters of 6 states with 3 terminal nodes each, 24 nodes
and 16 sources) and six lanes, the step program has 20 groups.

==============  ====  ==========================  ======  ============  =====
Phase           Rows  Operands per row            Groups  Issue cycles  MACs
==============  ====  ==========================  ======  ============  =====
Injection       24    6 states and 2 sources      8       64            192
Nodal           24    24 injections               4       96            576
State update    48    6 states and 3 voltages     8       72            432
Total                                             20      232           1,200
==============  ====  ==========================  ======  ============  =====

The pipeline from an issued operand to a result that a later group can read
is 9 cycles for lane 0 and one more for each later lane:

#. issue: the store read address and the bank address are registered,
#. the store samples its read address,
#. the operand is rounded and saturated into the broadcast register beside
   the store, while the bank samples its lane-local address,
#. the broadcast crosses the macro field into each lane's input register,
   and the bank word is corrected into the coefficient register,
#. and 5. the two multiplier stages,
#. the carry-save accumulate,
#. the lane's result register, resolved from carry-save form (the
   residual is kept one cycle later),
#. the store's write register,
#. the store write.

The coefficient path takes as long as the operand path, so banks are read
in the issue cycle's shadow and add nothing to the loop. A consumer whose
operand comes from the next store waits until the last producer of that
entry issued before it has its result in the write register. The write wait
compares the entry with the destinations of every group in the pipeline,
from the cycle after the group's first operand issues until that entry's own
lane is written, so one entry can have several producers in a step and no
state is kept across steps. Because
every workload program orders its groups and operand lists so that each
consumer reads the latest producer's entries last, the write wait adds no
cycle at full size.

The exposed cycles are the lookup and first fetch at the step start and the
write-back of the last group at the end. As built, 18 cycles are exposed
(the start decision, the two-cycle lookup, and the write-back of lane 5 of
the last group with the step end after it), so the step period is
232 + 18 = 250 cycles, below the limit of 256. Only the issue stage may
insert idle cycles, so no stall net crosses the macro field. A group shorter
than the write-back of the group before it gets idle issue cycles. The
measured period is the bench figure ``step_cycles``, 250 in the workload
run.

Lane count
~~~~~~~~~~

``LANES`` is 6. At 7 lanes every group is still one converter or a quarter of
the nodes, so the seventh lane would only add size. At 5 lanes a step needs
about 350 cycles, and the largest bank would need 2,736 words of 2,048
(2,616 with a single nodal region). A five-lane bank would also hold two
state rows of one converter, which one residual per converter cannot serve.

The trial synthesis counted 60,548, 65,378 and 70,379 cells at 5, 6 and 7
lanes, so the planned size is the 6-lane count of about 65,400 cells at
synthesis, where the first estimate was 52,000 instances. The difference is
in the tables held in flops: the lookup unit with its 96 lookup entries, 16
diode-flag entries and their ring read-back has about 14,800 cells, and the
sequencer with its 64 descriptors and 256 operand-list entries about 15,400.
A lane is about 5,000 cells. The trial synthesis predates the cut of the
descriptor table to 32 rows (see Step program), which takes 1,345 flops
(32 rows of 42 bits and one bit of the descriptor index) and 32 row clock
gates out of these counts.

Step program
~~~~~~~~~~~~

The sequencer holds the step program in flops: 32 descriptors with a 5-bit
index, and 256 operand-list entries. A descriptor selects the switching
state of one converter, so every group of the injection and state-update
phases serves a single converter, and the nodal phase takes 24 / ``LANES``
groups rounded up. A full-size program therefore has 8 + 4 + 8 = 20 groups
at 6 or 7 lanes and 8 + 5 + 16 = 29 groups at 5 lanes. Descriptors are
written only while the solver is stopped, so the table never holds a second
program beside the running one. The 29 groups need a 5-bit index, so the
table has the 32 rows that the index addresses. The power-virus program has
24 groups.

Number formats and arithmetic
-----------------------------

Coefficients have 28 fractional bits and operands 20 (plus or minus 8 per
unit), so the 56-bit product has 48 fractional bits and adds directly into
the 64-bit accumulator. The operand count of a descriptor is a 6-bit field,
so a row has at most 63 products. Each product lies between 2^23 - 2^54 and
2^54, and a state row also adds a residual between -2^27 and 2^27 - 1. A
row's sum therefore stays between -(63 x (2^54 - 2^23) + 2^27) and
63 x 2^54 + 2^27 - 1, inside plus or minus 2^60, and the accumulator's
saturation can never act. The lane keeps the sum in 61 bits, in carry-save
form with one full-adder level in the loop, and resolves and sign-extends it
in the cycle after the last product. The store keeps the full 64-bit value.
The operand is the stored value rounded at bit 27 and saturated to 24
bits, so a state that changes by less than one operand step each step would
not change at all. Each lane therefore keeps, for each converter, the
residual of the state row it last wrote, and starts that row's next update
from the residual. The state then carries the full stored precision from
step to step, while the other terms see only the rounded operand. The model
test of a slowly charging DC link shows the effect over 10,000 steps.

The accumulator never saturates, but a stored value can still lie outside
the operand range (about plus or minus 2^51), and a row's sum outside the
port range (about plus or minus 2^59). The operand is then saturated, and a
result slot can take a clamped port value. Revision 1.0 reports neither.
Revision 1.1 reports both in ``STATUS`` and counts the steps with a saturated
operand (see Saturation status).

Memories
--------

=====================  ==================  =====  ==============================================
Memory                 Macro               Count  Use
=====================  ==================  =====  ==============================================
coefficient bank       fakeram7_2048x39    6      one per lane, single port, 32-bit coefficient and 7 check bits
vector store           fakeregfile_128x64  2      one read and one write port, step k and step k+1 values
=====================  ==================  =====  ==============================================

Each bank holds, for every converter and switching state, its lane's rows of
the injection matrix (8 words) and of the state matrices (9 words), followed
by two regions of the lane's nodal-inverse rows (4 groups of 24 words each).
The largest lane needs 8 x 12 x 17 + 2 x 96 = 1,824 words of 2,048. A bank
is read by every active lane in every issue cycle. It is written through the
coefficient port while the solver is stopped, and in the inactive nodal
region also while steps run, in cycles without a read. Single-bit errors are
corrected and counted, and double-bit errors are counted and flagged.

Step k reads states from store k mod 2 and writes injections, voltages and
new states into store (k+1) mod 2, from which it also reads its injections,
voltages and sources. The sources of step k+1 are written during step k into
store k mod 2, whose write port the lanes do not use, so source writes never
wait for the lanes. The same entry is never read and written in one cycle,
and the store wrapper asserts it.

The shipped models of both macros are empty or have the wrong ports, so the
project has its own, with the pins of the macros' Liberty views. Both views
are typical only, so timing carries a 10% derate on them, and every figure
that rests on them is an estimate.

Clocks, resets and crossings
----------------------------

============  =========  ===========  =====================================
Clock         ``func``   ``shift``    Reaches
============  =========  ===========  =====================================
``clk``       1.0 ns     10 ns        about 15,000 flops, the ten macro clock pins and the clock gates
``ring_clk``  20 ns      10 ns        the ring node, asynchronous to ``clk``
============  =========  ===========  =====================================

Each domain has one reset synchronizer of two flops that synchronizes both
edges of its reset pin. Its output drives the synchronous resets of the
domain, because ASAP7 scan flops have no asynchronous reset, and it masks the
domain's ready and valid outputs from the same edge. Assertion is therefore
a timed path, and a reset pin that falls between edges cannot make some
flops of a port load while others hold.

Register accesses cross by a four-phase request and acknowledge. The request,
the acknowledge, the core's ready indication, the node's echo of it and each
domain's reset state pass through two-flop synchronizers. After a core reset
the core raises its ready indication only once the echo shows that the node
has seen it low, so the node's own core-in-reset answer never meets an access
that the core serves. The address, data and response are held stable by
their sender and copied by the receiver when its synchronized request or
acknowledge rises, so they are qualified crossings. Each crossing is bounded
by ``set_max_delay`` of one core period with
``set_false_path -hold``.

Test
----

Every flip-flop but the synchronizer and reset-synchronizer flops is swapped
for a scan flop (DFFHQN to SDFH) after the floorplan, and the chains are
stitched by location after global placement: 16 chains on ``clk`` and one
on ``ring_clk``, so no chain mixes clocks and no lockup latch is needed.
SDFH has only an inverted output, so each chain inverts at every stage.
Once the clock tree is built, each chain keeps its flops and is stitched
again in the same walk over their legalized places, because the tree holds
neighbouring flops within a few tens of ps and a hop then needs at most a
small hold buffer. Every clock gate is an ``ICG`` cell behind
``ssn_clock_gate`` with its test enable on ``scan_en``. Clock gating covers the lanes, every table row, the result
buffers and the port buffers. Gates of flops that have a reset include the
reset in their enable. Table rows have no reset, so their gate enable is the
row write enable alone, held low during reset.

Floorplan
---------

The six banks stand in a row along the south edge of the core, turned so
that ``rd_out`` faces north and each pair of lanes shares a channel between
the pin edges of two banks:

====  ===========  ======================================
Bank  Orientation  Neighbour
====  ===========  ======================================
B0    S            channel with lanes 0 and 1 (east)
B1    FS           back to back with B2
B2    S            channel with lanes 2 and 3 (east)
B3    FS           back to back with B4
B4    S            channel with lanes 4 and 5 (east)
B5    FS
====  ===========  ======================================

The outer channels are about 28 um wide and the middle one about 60 um, so
the row is 6 x 20.33 + 2 x 28 + 60 = 238 um. The die width is the row plus a
margin on each side, and the height follows from 52% utilization of the core
by cells and macros. The north strip holds the vector stores and the operand
path at its center, with the sequencer beside them, the gate sampler, lookup
and coefficient load to the west and the result buffer to the east. The lane
datapaths sit in the upper part of their channels near ``rd_out``. The ring
node sits at the foot of the middle channel near the south pins.

The keep-out for the chip's thermal and process monitor (25 x 25 um, no
cells and no M1 to M5 routing) sits at the north end of the middle channel
between lanes 2 and 3, just south of the vector stores, ``KEEPOUT_RISE``
above the die's center (53 um), from (112.428, 171.720) to (137.428,
196.720) um. The wires between the stores and lanes 2 and 3 pass it on
either side or over it on M6 and M7.

The monitor must sit where the tile runs hottest. It reads a temperature
that the silicon spreads over tens of micrometers, so its place is judged on
power averaged over a window and not on single cells. The map is the
power-virus run's instance power at the sign-off power corner, in which
every SRAM draws the specification's figure (4 mW per bank, 2 mW per store)
spread evenly over its footprint. The power in a 50 x 50 um window, twice
the keep-out's side, is summed at every 1 um step across the die, and the
window that holds the most is the peak. The keep-out's center must lie
within 25 um of the peak window's center. A keep-out that misses is moved
within its channel by ``KEEPOUT_RISE``, since the channel and the outline
are fixed. On the routed power-virus map of the second clean run the peak
window was centred at (131.0, 208.0) um over both vector stores, 47.1 um from
the keep-out's center at a rise of 30 um, so the keep-out was moved to the
highest rise that clears the stores' halo, 24.5 um from the peak.

Power grid and IR drop
----------------------

M1 and M2 carry the followpin rails, M5 and M7 vertical straps, M6
horizontal straps, and M8 and M9 wide straps that carry power only. The banks
are joined from M5 to their M4 pins. The M1 and M2 rails are joined by one
V1 cut every 0.72 um, which adds under 0.1 mV at the hottest rows against
cuts at the minimum pitch and leaves the router a tenth of the cuts to load
(runs/rail_vias.rst). The rails and M5 stop at the keep-out, and an M5 and
M6 ring around it ties every cut rail. The M1 to M5 routing obstructions
reach past the keep-out by a margin of each layer (42 to 71 nm, its half
width, end-of-line keep-out and via enclosure), so that no wire that
respects them puts metal inside. Bumps lie on a 48 um
pitch, VDD and VSS alternating, with the array centered on the tile, and each
bump feeds its net's M9 straps over a 16 um footprint.

The limit is 3% of the supply at 1.25 times power-virus power. Static drop is
linear in current, so the power-virus run is held to 2.4% (15 mV at
0.63 V). At an estimated 75 mW of virus power (28 mW of it in the SRAMs) the
tile draws about 120 mA, and each rail's 12 or so bumps carry about 10 mA,
12.4 mA at 1.25 times. One M9 strap per bump cannot carry that within the
budget, so M8 and M9 carry several straps per net in every 48 um. The drop
is shared as 1.2 points for M9 and M8, 0.6 for M7 to M5 and 0.6 for the
rails.

Timing budgets
--------------

At the SS corner (0.63 V, 100 C) the 1,000 ps period leaves about 820 ps of
logic after 30 ps of uncertainty, 5% on-chip variation, clock-to-output and
setup. The bank and store reads take 218 ps typical (240 ps with the 10%
derate) and feed flops within 30 um. The operand broadcast gets a full cycle
for up to 150 um of wire. The accumulate is the longest single-cycle loop.
The lookup takes two cycles. SLVT cells are used only where timing needs
them, at most 35% of the cells. Hold at FF needs 50 ps plus the 8 ps
uncertainty at every SRAM input.

========================  ======  ===========================================
Interface                 Budget  Applies to
========================  ======  ===========================================
gate vector               400 ps  ``gate_vec``, ``gate_valid``
coefficient load          500 ps  ``coef_data``, ``coef_valid``, ``coef_ready``
sources                   550 ps  ``src_data``, ``src_last``, ``src_valid``, ``src_ready``
results                   450 ps  ``res_data``, ``res_last``, ``res_valid``, ``res_ready``
register ring             10 ns   ``ring_in_*``, ``ring_out_*`` (of 20 ns)
========================  ======  ===========================================

Budgets count from the mean clock arrival at the registers, and minimum
delays are 0.

Clock tree
----------

Every flop of ``clk`` and ``ring_clk`` is clocked through exactly one
stage-one cell: a clock gate, or a buffer for the flops that no gate serves.
Each stage-one cell is placed at the centre of a group of at most 16 flops
within a half-perimeter of 32 um. Synthesis gives one gate to each enable,
and the flops of one gate can lie up to 190 um apart, so a gate whose flops
spread further is cloned, one clone a group, with the enable and test enable
of the gate. Every gate is an ``ICGx4``, whose clock input load equals that
of the smallest gate, so the stage's delay changes little with the size of
the group (16 to 35 ps at TT). The buffers of free flops are ``BUFx4f``,
whose delay at these loads is close to the gate's. The stage-one cells of ``clk`` hang on taps, one ``BUFx16f`` for each
40 um square of the core that holds any, placed at the centre of its cells.
The tree builder then balances only the net from each clock port to its taps
(or, on ``ring_clk``, to its stage-one cells) and each tap's net to its
stage-one cells, with a ``BUFx24`` root and ``BUFx12f`` buffers sized for M5
wires, and leaves the nets below the stage-one cells alone. Every flop is so
the same number of stages from its port, and the builder never has to
balance branches behind gates against free ones. The builder balances the
taps only roughly, so a tap whose flops are clocked early on average gets a
``BUFx4f`` in front of it for every 15 ps that it leads the latest tap, in up
to three rounds.

The SRAM clock pins are taken off the tree while it is built, because the
builder would give them a tree of their own. Each SRAM then gets a buffer
beside its pins, hung on the tree net that feeds the stage-one cell nearest
the pins, or on a net further up that path while the pins are later than
40 ps at SS before the earliest register that drives one of their inputs.
The SRAM inputs then meet their 50 ps hold at FF with few buffers, and reads
launch earlier, which their paths can afford.

The project's clock check holds the built tree to these limits:

===========================================  ==========  ===================================================
Figure                                       Limit       Reason
===========================================  ==========  ===================================================
insertion delay at SS, flops and SRAM pins   550 ps      5% derate on the unshared part stays near 55 ps
spread of flop insertion at SS               100 ps      a port register at the edge keeps its budget
SRAM pins against the flops' mean            -150/0 ps   hold at the SRAM inputs, setup of their inputs
local skew of timed paths                    50 ps       setup at SS, hold at FF
===========================================  ==========  ===================================================

Registers on port paths must also lie within 5% of the period of the mean
arrival, which sign-off checks.

Saturation status (1.1)
-----------------------

Revision 1.1 reports every saturated operand and every clamped result that a
result slot takes, in two sticky bits of ``STATUS`` (bits 2 and 3) and in
the counter ``SAT_COUNT`` at 0x00f, with the timing and rules given in the
interface manual's section Saturation status. The function is small and sits
beside the two conversions that already clamp:

====================================  ==============================================================================================
Unit                                  Addition in revision 1.1
====================================  ==============================================================================================
vector store                          a flag register beside the broadcast register, set for a saturated operand of an issued group
vector store, observe stage           a flag register for a clamped port value, taken with ``row_result_valid``
result buffer                         the row entry compared with the 16 maps, as for the slot captures, and the OR with the flag
register block                        the two status bits, the step's saturation record, a 16-bit event counter, the decode of 0x00f
sequencer, lanes, banks, ring node    none
====================================  ==============================================================================================

The RTL adds 21 flops: two in the store and 19 in the register block.

In the pipeline of the cycle model, the operand's range check already selects
the saturated value for the broadcast register at stage 3. Revision 1.1
registers the same check into the store's flag at that edge, for step reads
only, so ring reads of the store never reach it. The register block takes
the flag at the edge of stage 4, at which the lanes register the operand. The
flag is one more load on the range check, and the broadcast from its register
across the macro field keeps its path. The step's record is a flag that step
start clears and the first saturated operand sets, and the counter
increments for a saturated operand while the record is clear, so every step
counts once, at its first saturated operand. Steps never overlap, so no
operand is counted with the wrong step.

The store's observe stage converts each row result and vector-entry beat to
port format one edge after the write register (stage 8), at the store write
(stage 9), for the diode flags and the result slots. The result port itself
has no clamp, and a flag taken from the observe stage alone would report rows
that no slot sends. The clamp flag of a row result is therefore qualified in
the result buffer by the same entry compare as the slot captures, and sets
``STATUS[3]`` at the edge at which the slots capture.

The bits are 2 and 3 of ``STATUS`` because the ring node passes only bits 11
to 0 of a write's data to the core, so a bit above 11 could never be cleared
by writing 1. Bits 2 to 7 are free in revision 1.0. The ring node, its word
format and the crossing into the core stay as they are.

Revision 1.1 is built as an ECO on the routed database of release 1.0.2. Its
placement, clock tree, ports, pins, outline and the M8 and M9 supply grid
are frozen, and the RTL of release 1.0.2 stays as it is, the change being a
patch applied to a copy of it. The new cells go into free sites beside their
loads with every existing cell locked. Every new flop is clocked by ``clk``
without a clock gate, so each joins a free-flop buffer of the tree near it
and the chain on ``clk`` of its strip, in that chain's clock-subtree order.
Chain 16 on ``ring_clk`` is unchanged. Hold and slew are repaired with
buffers, and an existing cell is resized only where the new size fits in its
place, in two rounds, each on sign-off's extraction of the route before it.
The design ``ssn_tile-sat`` is signed off with the limits of the
tile.

Speed grade 1.2 (1100)
----------------------

Release 1.2 adds a 1.1 GHz speed grade, the design ``ssn_tile_1100``. Its
function is revision 1.1's, from the same patched sources, and the chip must
be able to place it instead of the 1.0 GHz tile with no change at the top.
Its outline, ports, pin shapes and pin order equal release 1.0.2's, the
keep-out lies at the same coordinates, and the bumps are the tile's. It is
implemented from the sources as a layout of its own, and macro placement,
the grid below M8 and the clock tree may differ from the tile's where its
timing or IR needs it.

===========================  ==========================  ==============================
Figure                       1.0 GHz tile                1.1 GHz grade
===========================  ==========================  ==============================
``clk`` period, ``func``     1,000 ps                    908 ps (at most 909 ps)
gate vector budget           400 ps                      40% of the period, 363.2 ps
coefficient load budget      500 ps                      50%, 454 ps
sources budget               550 ps                      55%, 499.4 ps
results budget               450 ps                      45%, 408.6 ps
core scan ports, ``func``    300 ps                      30%, 272.4 ps
resets and crossings bound   1,000 ps                    one period, 908 ps
SRAM power for IR            4 mW a bank, 2 mW a store   4.4 mW and 2.2 mW
===========================  ==========================  ==============================

The period is 908 ps rather than 909 ps because the testbench's time
resolution is 1 ps, so a 909 ps clock has halves of 454 and 455 ps. The port
budgets keep their share of the period, because the chip's neighbouring
blocks move to the same clock. Shift mode keeps the grade's functional
budgets at its 10 ns period, as the tile keeps its own. The register ring,
scan shift, the 30 and 8 ps uncertainties, 5% on-chip variation, the step
limit of 256 cycles, the SLVT limit of 35% of the logic cells and the
clock-tree limits are the tile's. The SRAM power figures are the 1 GHz
estimates scaled with frequency, and the IR limits (2.4% at virus power,
3% at 1.25 times) are the tile's.

At 908 ps the period leaves about 730 ps of logic at SS after uncertainty,
variation, clock-to-output and setup, 90 ps less than the tile's. SLVT
cells are used only where timing needs them.
