Pebble-SSN tile interface
=========================

The tile ``ssn_tile`` solves up to eight switching converters by the
state-space nodal method, one time step at a time. This manual gives what is
seen at its ports and registers. Cycle numbers count rising edges of ``clk``
unless a port of the register ring is named, whose cycles are edges of
``ring_clk``. Values in hexadecimal carry the prefix ``0x``.

The manual covers two revisions of the tile. Revision 1.0 is release 1.0.2.
Revision 1.1 is release 1.1.1, the design ``ssn_tile-sat``, which adds the
saturation status (see Saturation status) and keeps every port and every other
register as it is. Fields, table rows and sections marked (1.1) exist in
revision 1.1 only, and the section Revisions lists every difference.

Ports
-----

========================  ====  =====  ==========  ======================================
Port                      Dir   Width  Clock       Function
========================  ====  =====  ==========  ======================================
``clk``                   in    1                  core clock, 1.0 GHz
``rst_n``                 in    1      (async)     core reset, active low
``gate_vec``              in    64     ``clk``     gate sample, converter c owns bits 8c+7 to 8c
``gate_valid``            in    1      ``clk``     gate sample valid, one cycle a sample
``coef_data``             in    64     ``clk``     coefficient-load beat
``coef_valid``            in    1      ``clk``     beat valid
``coef_ready``            out   1      ``clk``     beat accepted when high with ``coef_valid``
``src_data``              in    128    ``clk``     source beat, four 32-bit values
``src_last``              in    1      ``clk``     last beat of a source message
``src_valid``             in    1      ``clk``     source beat valid
``src_ready``             out   1      ``clk``     source beat accepted when high with ``src_valid``
``res_data``              out   128    ``clk``     result beat, four 32-bit values
``res_last``              out   1      ``clk``     last beat of a result message
``res_valid``             out   1      ``clk``     result beat valid
``res_ready``             in    1      ``clk``     result beat taken when high with ``res_valid``
``ring_clk``              in    1                  register ring clock, 50 MHz
``ring_rst_n``            in    1      (async)     ring reset, active low
``ring_in_data``          in    32     ring_clk    ring word from the previous node
``ring_in_valid``         in    1      ring_clk    ring word valid
``ring_out_data``         out   32     ring_clk    ring word to the next node
``ring_out_valid``        out   1      ring_clk    ring word valid
``scan_en``               in    1                  scan shift enable, 0 in functional mode
``scan_in``               in    17                 scan chain inputs (chains 0 to 15 on ``clk``, 16 on ``ring_clk``)
``scan_out``              out   17                 scan chain outputs
========================  ====  =====  ==========  ======================================

Every data and valid input is registered before any logic, and every output
comes from a register. A transfer on a valid/ready port happens on a rising
edge of ``clk`` at which both valid and ready are high. Each valid/ready port
takes or gives one beat every cycle while the other side keeps pace, except
that the source port takes no beat at the ``clk`` edge after the fourth beat
of a message. Only a message of more than four beats meets this gap, and such
a message is discarded whole, so no value is lost and the next message is not
delayed.

Number formats
--------------

All numbers are two's complement in per unit.

=====================  ======  ==================  ==============================
Quantity               Bits    Fractional bits     Range
=====================  ======  ==================  ==============================
coefficient            32      28                  -8 to +8
operand                24      20                  -8 to +8
product                56      48
accumulator            64      48                  saturating
vector store entry     64      48
source and result      32      20                  -2048 to +2048
=====================  ======  ==================  ==============================

Two conversions from a stored 64-bit value v are used. Both start from the
rounded quotient q = floor((v + 2^27) / 2^28), computed without overflow.

* The operand is q clamped to the range -2^23 to 2^23 - 1. The operand is
  saturated when q lies outside that range.
* The port value (a result, or a diode-flag comparison) is q clamped to the
  range -2^31 to 2^31 - 1.

In terms of v the limits of both conversions are:

==========  ===========  =======================  ============================================
Output      Clamped to   When v is                Last v not clamped, and its q
==========  ===========  =======================  ============================================
operand     0x7fffff     at or above 2^51 - 2^27  2^51 - 2^27 - 1 (0x0007fffff7ffffff), 0x7fffff
operand     0x800000     below -2^51 - 2^27       -2^51 - 2^27 (0xfff7fffff8000000), 0x800000
port value  0x7fffffff   at or above 2^59 - 2^27  2^59 - 2^27 - 1 (0x07fffffff7ffffff), 0x7fffffff
port value  0x80000000   below -2^59 - 2^27       -2^59 - 2^27 (0xf7fffffff8000000), 0x80000000
==========  ===========  =======================  ============================================

In per unit, an operand saturates from 8 - 2^-21 upward and below
-8 - 2^-21, and a port value is clamped from 2048 - 2^-21 upward and below
-2048 - 2^-21.

A source value s, and the value of a vector-entry beat, is stored as
v = s * 2^28 (sign extended). The residual of a stored state v is
v - q * 2^28 when its operand is not saturated, and 0 when it is.

A product is the full 56-bit product of a coefficient and an operand. Each
addition into the accumulator saturates to the range -2^63 to 2^63 - 1, and
the operands of a row are added in the order of its operand list.

The solver
----------

Each converter c (0 to 7) has a switching state ``state[c]`` (0 to 15) that
is looked up at the start of every step and held to its end. The state
selects the region of each bank that holds that converter's matrices. The
step program is a list of row groups, each given by a descriptor. Every
active lane computes one row of a group: it multiplies each operand of the
group's operand list by its own coefficient for that operand and sums the
products. Lane l of a group writes its row result to vector entry
``dest + l`` of the store that the step writes.

Vector stores
~~~~~~~~~~~~~

There are two stores of 128 entries, store 0 and store 1. Step k (counted
from 0 after a core reset) reads the states it starts from in store
``k mod 2`` (the current store) and writes every row result into store
``(k + 1) mod 2`` (the next store). An operand-list entry names the store to
read: the current one or the next one. The entry map used by the workloads is
states 0 to 47, node voltages 48 to 71, injections 72 to 95, sources 96 to
111 and spare 112 to 127. The hardware does not enforce this map, except that
sources are always written to entries 96 to 111.

An operand from the next store is read only after the last write of that
entry issued before it has been written back (the write wait, see
Contention). A group must not read, from the next store, an entry that it
writes itself. Such a read as the group's first operand takes the entry's old
value, and any later one waits for the group itself, so the step never ends.
Clearing ``CONTROL.enable`` does not end that step, a ring read of a
descriptor, operand-list, store or bank entry then holds the node, which
answers every later access with a busy response, and only a core reset
recovers. Operands from the current store are
never held back, and the program must not read from it an entry that a source
message writes during the step.

Step start
~~~~~~~~~~

Step k starts at the first cycle at which all of these hold:

* ``CONTROL.enable`` is 1,
* a gate sample is pending,
* the source message for step k has been written to the next store, or k is
  below ``CONTROL.start_steps``,
* result buffer ``k mod 2`` is free, that is, the results of step k - 2 have
  all left the result port,
* no ring read of a table is waiting or in progress.

At the start the tile increments ``STEP_COUNT``, applies a requested region
swap when the coefficient port holds no accepted beat, consumes the pending
gate sample and runs the topology lookup. Steps never overlap. A step ends
when its last row result has been written to the store. Clearing
``CONTROL.enable`` lets the running step finish, and no further step
starts. The solver is stopped when ``CONTROL.enable`` is 0 and no step runs.

Topology lookup
~~~~~~~~~~~~~~~

The lookup key of converter c is 10 bits: the gate bits
``gate_vec[8c+7:8c]`` of the pending sample in bits 7 to 0, and diode flags
2c and 2c+1 in bits 8 and 9. Each converter has 12 lookup entries, each
holding a valid bit, a 10-bit key, a 10-bit mask and a 4-bit state. The first
valid entry (lowest index) whose key equals the converter's key in every bit
where the mask is 1 gives ``state[c]``. When no entry matches, ``state[c]`` is
0. Every step in which at least one converter finds no match increments
``LOOKUP_MISS_COUNT`` once and sets ``STATUS.lookup_miss``.

Diode flags
~~~~~~~~~~~

There are 16 diode flags, two for each converter (flags 2c and 2c+1 belong
to converter c). Flag f has a table entry with a valid bit, a vector entry
number, a polarity and a 32-bit threshold in port format. Whenever a row
result or a vector-entry beat writes that vector entry (in either store), the
flag is updated to ``(p >= threshold) xor polarity``, where p is the written
value in port format. A flag whose entry is not valid is 0 and is never
updated. A table write leaves the flag as it is, and a write that makes the
entry invalid clears it. A core reset clears all flags. The lookup reads the
flags as they stand at step start, so a flag that changes during a step takes
effect at the next step.

Descriptors and operand lists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The step program holds 32 descriptors (index 0 to 31) and 256 operand-list
entries. The step runs descriptors from index 0 up to and including the
first one whose ``last`` bit is set, or up to index 31 when none of them has
it set.

=========  ==========  ==============================================================
Bits       Field       Meaning
=========  ==========  ==============================================================
6:0        dest        vector entry written by lane 0; lane l writes dest + l (mod 128)
9:7        lanes       active lanes; 0 and values above LANES act as LANES
17:10      op_start    index of the group's first operand-list entry
23:18      op_count    operands of each row, 1 to 63; 0 acts as 1
34:24      coef_base   bank address of the first coefficient of the row
38:35      conv        converter 0 to 7 whose state selects the region; 8 to 15: none
40:39      phase       0 injection, 1 nodal, 2 state update, 3 acts as 0
41         last        last descriptor of the step program
=========  ==========  ==============================================================

An operand-list entry is 8 bits: the vector entry in bits 6 to 0, and in bit
7 the store to read (0 the current store, 1 the next store). Operand i of a
group (0 to op_count - 1) is list entry ``op_start + i`` (mod 256).

Lane l reads the coefficient of operand i from its own bank at address

* ``coef_base + state[conv] * STATE_STRIDE + i`` when conv is 0 to 7,
* ``coef_base + region * NODAL_SIZE + i`` when conv is 8 to 15, where region
  is the active nodal region (``SWAP.active_region``),

all modulo 2048. A group of phase 2 (state update) starts each lane's
accumulator at that lane's residual for converter ``conv mod 8`` instead of
0, and when the lane's result is written, the residual of the written value
is kept for that converter. A step program has at most one phase-2 group for
each converter (``conv mod 8``). Residuals are cleared when
``CONTROL.enable`` changes from 0 to 1 and by a core reset. Other phases
start from 0.

Groups issue one operand a cycle. The results of a group are written one
lane a cycle, lane 0 first. When a group has fewer operands than the group
before it has lanes, idle cycles are inserted ahead of it. The order of groups
and of the entries in each operand list decides how many idle cycles the
write wait adds (see Contention).

Gate samples
------------

A sample is taken on every cycle with ``gate_valid`` high and becomes the
pending sample. When a sample arrives while another one is pending and is not
consumed in that cycle, it replaces the pending one and ``OVERRUN_COUNT``
increments. A sample that arrives in the cycle in which a step consumes the
pending one becomes the new pending sample without an overrun.

Source port
-----------

A source message carries the 16 source values of one step in four beats.
Beat b carries values 4b to 4b+3, value 4b+i in ``src_data[32i+31:32i]``,
and the last beat has ``src_last`` high. Value j is written to entry 96+j of
the next store of the step it serves. A message is the run of beats up to and
including one with ``src_last`` high. A message of exactly four beats is
accepted, and any other is discarded whole and increments
``MALFORMED_COUNT`` once.

Message m after a core reset serves step m + P, where P is
``CONTROL.start_steps`` (0 to 2). The port accepts the first beat of
message m only once step m + P - 1 has started (or at once for m + P = 0),
because the store that message writes is still read until then.
The message is held until all four beats are in, then its 16 values are
written, one a cycle. Steps 0 to P - 1 take their sources from entries 96 to
111 as the host has written them through the coefficient port: store 1 for
step 0 and store 0 for step 1. P = 2 lets two tiles that feed each other's
sources start together, because each tile's step 2 then takes the results of
the other tile's step 0.

After a core reset the host writes ``CONTROL.start_steps`` before any source
beat reaches the port. While ``start_steps`` is still 0, message 0 is taken at
once and written to store 1, entries 96 to 111.

Result port
-----------

Sixteen result slots, configured by ``RESULT_MAP0`` to ``RESULT_MAP15``, are
sent after every step in the format of a source message: beat b carries slots
4b to 4b+3 and ``res_last`` is high on beat 3. Slot j holds, in port format,
the last row result that step wrote to vector entry ``RESULT_MAPj``, and 0
if the step wrote none. Each slot capture uses ``RESULT_MAPj`` as it stands
at that edge. The result buffer is double, so the results of step k leave
while step k + 1 runs. ``res_ready`` is taken directly into the load enable
of a two-entry output buffer, so the port sends one beat every cycle while
``res_ready`` stays high.

Coefficient port
----------------

Each beat is one typed write. The type is in ``coef_data[63:60]``.

======  ===============  ========================================================================
Type    Target           Fields
======  ===============  ========================================================================
1       coefficient      [58:56] lane, [50:40] bank address, [31:0] coefficient; check bits are computed
2       raw bank word    [58:56] lane, [50:40] bank address, [38:0] stored word as given
3       vector entry     [56] store, [46:40] entry, [31:0] value in port format
4       lookup entry     [58:56] converter, [43:40] entry 0 to 11, [24] valid, [23:20] state, [19:10] mask, [9:0] key
5       descriptor       [47:42] index 0 to 31, [41:0] descriptor
6       operand entry    [47:40] index, [7:0] entry
7       diode flag       [51:48] flag, [41] valid, [40] polarity, [38:32] vector entry, [31:0] threshold
======  ===============  ========================================================================

Bits outside a type's fields are ignored. A beat of a type not in the table,
or one naming a lane at or above LANES, a lookup entry above 11 or a
descriptor index above 31, is a bad beat. A bad beat is discarded when it
reaches the head of the port's buffer, also while ``CONTROL.enable`` is 1,
and sets ``STATUS.bad_beat``. Beats take effect in the order in which they were
accepted.

While the solver is stopped, every beat that is not bad is written. While
``CONTROL.enable`` is 1, only coefficient and raw beats whose bank address
lies in the inactive nodal region are written, in cycles in which the banks
are not read by a step (idle issue cycles and the cycles between steps, about
20 a step at full size). Any other beat that is not bad waits at the head of
the buffer, which fills, and ``coef_ready`` stays low until the solver
stops. The inactive region is region ``1 - SWAP.active_region``, and region r
holds the bank addresses ``NODAL_BASE + r * NODAL_SIZE`` to
``NODAL_BASE + (r + 1) * NODAL_SIZE - 1``. ``NODAL_BASE`` + 2 x
``NODAL_SIZE`` must not exceed 2048, because step reads wrap modulo 2048 but
the test for an inactive-region beat does not wrap.

Check bits
~~~~~~~~~~

A bank word holds the coefficient d in bits 31 to 0, Hamming check bits
c0 to c5 in bits 32 to 37 and an overall parity bit in bit 38. The data bits
take, in ascending order, the Hamming positions 1 to 38 that are not powers
of two (d0 at position 3, d1 at 5, d2 at 6, d3 at 7, d4 at 9 and so on).
Check bit ci is the exclusive-or of the data bits whose position has bit i
set. The parity bit is the exclusive-or of bits 0 to 37.

A read recomputes the syndrome s (the six check bits of the read data
exclusive-or the stored ones) and the parity p of all 39 bits.

=======  ======  ========================================================================
s        p       Outcome
=======  ======  ========================================================================
0        0       no error
any      1       single error: a data bit at position s is corrected, otherwise the data is used as read; ``SEC_COUNT`` increments
nonzero  0       double error: the data is used as read; ``DED_COUNT`` increments and ``STATUS.ded`` is set
=======  ======  ========================================================================

A syndrome that names a position above 38 with p = 1 counts as a double
error. Every bank read by an active lane of a step, and every ring read of a
bank, is checked and counted, so an error read by several lanes in one cycle
counts once for each lane.

Register ring
-------------

The ring carries 32-bit words, one a ``ring_clk`` cycle, with no
back-pressure. Every message is two words on consecutive cycles: a header and
a data word.

=========  ==============================  ======================================
Bits       Request header                  Response header
=========  ==============================  ======================================
31         1                               0
30         1 for a write                   status bit 2
29:28      hop count bits 3:2              status bits 1:0
27:26      hop count bits 1:0              0
25:16      0                               0
15:0       address                         address of the request
=========  ==============================  ======================================

The data word of a request holds the write data (0 for a read), and that of a
response the read data (0 for a write and for an error). Status 0 is done, 1
busy, 2 core in reset and 3 bad address.

A node forwards every word two ``ring_clk`` edges after it reaches the
input pins, because the input and the output are registered. A response passes
unchanged, and a request with a nonzero hop count passes with the count
decremented. A request with hop count 0 is for this node. The node holds one
access at a time, and it holds an access until the ``ring_clk`` edge that
sends the data word of its response. A second request whose header is
registered up to the edge that sends the response header is turned in place
into a busy response, and one registered from the next edge on is served. A
request that arrives while the node holds no access and sees the core in
reset is turned into a core-in-reset response. Otherwise the request is taken off the ring and
served, and its response is inserted later. The node starts a response only
when its bypass buffer is empty and the incoming word is not the second word
of a message. Words that arrive while the response leaves wait in the
two-word bypass buffer and follow it, so no passing message is split or
lost.

Ring reads of registers are served at once. Ring reads of table addresses
are served while no step runs, and hold back the next step start for a few
cycles. The ring writes registers only, and a write to any other address
gets a bad-address response and changes nothing.

The node raises its request to the core at the third ``ring_clk`` edge after
the edge that registers the header. While the solver is stopped and the
coefficient port's buffer is empty, a ring read of a lookup or diode-flag
entry returns the entry as written by every beat accepted up to the first
rising edge of ``clk`` after the request rises, and by no later beat.

Address map
~~~~~~~~~~~

==================  ===========================  ============================================
Address             Contents                     Read data
==================  ===========================  ============================================
0x0000 to 0x00ff    registers                    see Registers
0x0100 + 2i         descriptor i, bits 31:0      i from 0 to 31
0x0101 + 2i         descriptor i, bits 41:32
0x0200 + i          operand-list entry i         i from 0 to 255
0x0300 + 16c + e    lookup entry e of converter  [24] valid, [23:20] state, [19:10] mask, [9:0] key
0x0400 + 2f         diode flag f threshold       f from 0 to 15
0x0401 + 2f         diode flag f settings        [9] valid, [8] polarity, [6:0] vector entry
0x0800 + 256s + 2e  store s entry e, bits 31:0
0x0801 + 256s + 2e  store s entry e, bits 63:32
0x4000 + 2048l + a  bank of lane l, address a    the corrected coefficient
==================  ===========================  ============================================

Reads of unlisted addresses (0x0140 to 0x01ff above the descriptors among
them), of lookup entries 12 to 15 and of banks at or above LANES get a
bad-address response. Register address 0x00f is unlisted in revision 1.0, so
a read or a write of it gets a bad-address response and changes nothing. In
revision 1.1 it is ``SAT_COUNT``. A write to a read-only register is answered
done and changes nothing. Ring reads of lookup entries and diode-flag entries
are served at once, because no step writes those tables.

Registers
~~~~~~~~~

All registers are cleared by a core reset. Counters are 16 bits, stop at
0xffff and are cleared by a write of any value, and a write in the cycle of
an increment clears the counter. For a sticky status bit, an event in the
cycle of a write of 1 leaves the bit set, and a write of 0 leaves the bit as
it is. The ring node passes bits 11 to 0 of a write's data word to the core,
and bits 31 to 12 are ignored.

=======  ===================  ======  ========================================================================================================================================================
Address  Name                 Access  Fields
=======  ===================  ======  ========================================================================================================================================================
0x000    ID                   RO      [31:8] 0x53534e, [7:0] LANES
0x001    CONTROL              RW      [0] enable, [2:1] start_steps (a write of 3 stores 2)
0x002    SWAP                 RW      a read gives [0] swap pending and [1] active_region, a write of 1 to [0] requests a swap, and a write of 0 has no effect
0x003    STATUS               RO/W1C  [0] running: a step runs, [1] stopped, [2] operand_saturated (1.1), [3] result_saturated (1.1), [8] reset_seen, [9] ded, [10] lookup_miss, [11] bad_beat
0x004    STEP_COUNT           RO      steps started since the core reset, 32 bits, wraps
0x005    OVERRUN_COUNT        RW      gate samples replaced before use
0x006    MALFORMED_COUNT      RW      source messages discarded
0x007    SEC_COUNT            RW      corrected bank reads
0x008    DED_COUNT            RW      uncorrectable bank reads
0x009    LOOKUP_MISS_COUNT    RW      steps with a converter that matched no lookup entry
0x00a    STATE_STRIDE         RW      [10:0] bank words per switching state, written only while the solver is stopped
0x00b    NODAL_BASE           RW      [10:0] first bank address of nodal region 0, written only while the solver is stopped
0x00c    NODAL_SIZE           RW      [10:0] bank words of each nodal region, written only while the solver is stopped
0x00d    SWITCH_STATE         RO      state[c] in bits 4c+3 to 4c, as looked up at the last step start
0x00e    DIODE_FLAGS          RO      [15:0] the diode flags
0x00f    SAT_COUNT (1.1)      RW      steps with at least one saturated operand
0x010+j  RESULT_MAPj          RW      [6:0] vector entry of result slot j, j from 0 to 15
=======  ===================  ======  ========================================================================================================================================================

A step applies ``STATE_STRIDE``, ``NODAL_BASE`` and ``NODAL_SIZE`` at each
group's first operand, so a write during a step could mix two values in it.

Bits 7 to 2 of ``STATUS`` read 0 in revision 1.0, and bits 7 to 4 in
revision 1.1.

``STATUS.reset_seen`` is set by every core reset and cleared by writing 1. It
tells the host that beats accepted before the reset but not yet written were
discarded. The other sticky bits of ``STATUS`` are set by their events and
cleared by writing 1.

Saturation status (1.1)
~~~~~~~~~~~~~~~~~~~~~~~

A step in which an operand saturates, or whose results the port conversion
clamps, no longer models the converters. Revision 1.1 reports both to the
host. ``STATUS.operand_saturated`` (bit 2) and ``STATUS.result_saturated``
(bit 3) are sticky bits, and ``SAT_COUNT`` counts the steps in which at least
one operand saturated. The limits are those of Number formats.

An operand issues at the rising edge of ``clk`` that registers its store read
address. The broadcast register takes the converted operand at the second
edge after the issue, and the lanes take it at the third. When the operand
is saturated, ``STATUS.operand_saturated`` is set at that third edge. Every
issued operand is checked, whichever store it comes from and however many
lanes its group has. A ring read of a store entry is never checked. A source
value or vector-entry value s is an operand with q = s, so it saturates when
it is issued and s lies outside -2^23 to 2^23 - 1.

``SAT_COUNT`` counts a step once, for its first saturated operand, at the
same edge as the bit. The tile records that the running step has been
counted, and every step start clears the record. Steps never overlap, so
every operand is counted with the step that issued it.

A row result is written to the store at the edge after the store's write
register takes it. The store's observe stage converts it to port format at
that same edge, and at the next edge every result slot whose ``RESULT_MAPj``
names its entry captures it. When the conversion clamped the value and at
least one slot captures it, ``STATUS.result_saturated`` is set at the capture
edge. Only row results are checked.

A step's last operand issues, and its last slot captures, before its results
are sent, so both bits and ``SAT_COUNT`` cover a step before the first beat
of its result message is valid.

A write of 1 to bit 2 or bit 3 of ``STATUS`` clears that bit, and an event
in the cycle of the write leaves it set, as for the other sticky bits. A
write of any value to ``SAT_COUNT`` clears it, and a write in the cycle of an
increment clears it and loses the increment. The count stops at 0xffff. A
ring read of 0x00f returns the count in bits 15 to 0 and 0 in bits 31 to 16,
with status done, and a write is answered done. A core reset clears both
bits, ``SAT_COUNT`` and the record of the running step. A ring reset alone
leaves them.

Where the function leaves a choice, revision 1.1 behaves as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - several saturated operands in one step
     - each sets ``STATUS.operand_saturated``, and ``SAT_COUNT`` increments once, at the first
   * - ``STATUS.operand_saturated`` cleared during a step, then another saturated operand of that step
     - the bit is set again, and ``SAT_COUNT`` does not change
   * - ``SAT_COUNT`` written during a step that has been counted
     - the count is cleared, and that step is not counted again
   * - clamped row result in an entry that no ``RESULT_MAPj`` names
     - ``STATUS.result_saturated`` is not set
   * - clamped row result in an entry that several ``RESULT_MAPj`` name
     - ``STATUS.result_saturated`` is set once
   * - clamped row result, then an unclamped one in the same mapped entry and step
     - the bit stays set, and the slot holds and sends the later, unclamped value
   * - clamped row result in entry 0 before the host writes the maps after a core reset
     - the bit is set, because every ``RESULT_MAPj`` reads 0 after the reset
   * - source-message beat or vector-entry beat
     - never sets ``STATUS.result_saturated``, and its port value is never clamped
   * - ring read of a store entry outside the operand range
     - never sets ``STATUS.operand_saturated``

Resets
------

Both resets are synchronized to their own clock on both edges, so assertion
is timed like any other path. ``rst_n`` must stay low for at least 4 ``clk``
cycles, and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles, to be seen.
The synchronized reset reaches the logic two edges after the pin changes.
From that edge until the release, every ready and valid output of the domain
is low, so no port transfers while the logic behind it is in reset, and
``res_last`` is low as well. Data outputs are unknown until their first
transfer. Beats that were accepted before that edge and not yet written are
dropped.

At power-up, with both clocks running, ``rst_n`` stays low until
``ring_rst_n`` has been low for at least 3 ``ring_clk`` edges. The ring
node's flops keep their power-up values until the third ``ring_clk`` edge of
the ring reset, and a node that powers up waiting on the core could otherwise
have its random payload served.

A core reset alone clears the step engine, the gate sample, the port buffers,
the registers, the diode flags and the residuals, and keeps the lookup
entries, descriptors, operand lists, diode-flag table and banks. The stores
keep their contents, but a step may have been cut off, so the host must write
the initial states (and, for ``start_steps`` above 0, the first sources) and
the registers before it sets ``CONTROL.enable`` again. The first source
message after a core reset is message 0, and the first step is step 0.

A ring reset alone clears the ring node, and steps go on. An access that the
node held is either completed once inside the core or not at all, and gets no
response. The core sees the ring reset through a synchronizer of the same
depth as the request and takes no request while it sees the ring in reset.
The access is completed when ``ring_rst_n`` is high at the second
``ring_clk`` edge after the edge that registers its header, and not at all
when it is low at the first. When it falls between these two edges, the
access may be completed or not.

Ring access and core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The core serves a request only while it drives ``core_ready`` high, and only
one that it sees rise after it raised ``core_ready``. A core reset lowers
``core_ready``, and after the reset the core raises it again only once it
sees both the node's request low and the node's echo of ``core_ready`` low.
The node returns the ``core_ready`` that it has synchronized, and the core
takes this echo through a two-flop synchronizer of its own that the core
reset does not clear. Even a short reset therefore keeps the core out of
service until the node has seen ``core_ready`` low, and a request that was
raised before or during a core reset is never served.

While the node sees ``core_ready`` low, it ends a held access with a
core-in-reset response on its own and drops its request. A request that
reaches the node while it holds no access and sees ``core_ready`` low gets a
core-in-reset response at once. A core-in-reset response (status 2) means
that the access has no effect: the core did not perform it, or the core
reset cleared the register that it wrote. An access whose acknowledge
reached the node before the reset keeps the core's response, because the
response registers are not cleared by a core reset.

After ``rst_n`` rises, the node can still see the core in reset for up to
6 ``ring_clk`` cycles. The worst case is a reset of a few ``clk`` cycles while
the node's request is raised. The node takes up to 2 ``ring_clk`` edges to
see ``core_ready`` low and one more to drop its request, the request and the
echo take 2 ``clk`` edges to reach the core, the core takes 1 to raise
``core_ready``, and ``core_ready`` takes 2 ``ring_clk`` edges into the ring
domain. After a reset longer than 4 ``ring_clk`` cycles the window is up to
2 ``ring_clk`` cycles and 4 ``clk`` cycles. A request that arrives later is
served.

Contention
----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - operand from the next store whose entry a group in flight still has to write
     - a next-store read waits for the last write of that entry issued before it (the write wait). The issue is held while any group still has that entry to write, from the cycle after the group issues its first operand, and each entry is released as its own lane is written. A read of the entry of lane l of a group whose last operand issued in cycle E can issue in cycle E + 9 + l at the earliest. Nothing is kept across steps
   * - operand from the current store
     - never waits
   * - source writes and step reads of the stores
     - a message for step k + 1 writes the current store of step k, which step k reads only for states, so neither waits
   * - row results, source writes and vector-entry beats
     - row results go to the next store and sources to the current one, so they never meet; a vector-entry beat waits for a cycle without a row result and without a source write to its store
   * - a step read and a write of the same store entry in one cycle
     - a read of an entry of the next store never meets a write of it, because of the write wait. Row results are written only to the next store, and the program does not read from the current store the entries that source messages write, so a current-store read never meets a write
   * - coefficient beat and step read of a bank
     - the step read goes first and the beat waits for a cycle without a read
   * - ring read of a table entry and a beat writing it
     - the ring read is served while the solver runs no step, in its own cycle; a store entry read in the cycle that a beat writes it returns the new value through the bypass, and a lookup, diode-flag, descriptor or operand entry and a bank word return the old value
   * - second ring access while one is held
     - busy response, the first access is not affected
   * - gate sample while one is pending
     - replaces it, ``OVERRUN_COUNT`` increments
   * - swap request while coefficient beats are held
     - the swap waits for the first step start at which the coefficient port holds no accepted beat
   * - swap request in the cycle of a step start
     - stays pending and takes effect at the next step start
   * - request for this node while it holds an access and sees the core in reset
     - busy response
   * - ring access in the first ring cycle after a core reset
     - core-in-reset response (see Ring access and core reset)
   * - ring access in the first ring cycle after a ring reset
     - served normally
   * - coefficient or source beat in the first cycle after a core reset
     - accepted normally (ready rises in the first cycle after the release)
   * - write to ``SAT_COUNT`` in the cycle of its increment (1.1)
     - the count is cleared, the increment is lost, and the step is not counted again
   * - ring write of ``RESULT_MAPj`` in the cycle of a clamped row result (1.1)
     - the slot capture and ``STATUS.result_saturated`` both use the map as it stood before the write

Revisions
---------

Revision 1.0 is the interface of release 1.0.2 (design ``ssn_tile``).
Revision 1.1 is that of release 1.1.1 (design ``ssn_tile-sat``), built as a
functional change on the routed layout of release 1.0.2. This manual
describes both releases. Releases 1.0.1 and 1.1 differ from them in the
write wait, the re-arm after a core reset and ``res_last`` in reset, where
they do not meet this manual. Revision 1.1 differs from revision 1.0 only in
these registers:

=================  ======================================  =====================================================
Item               Revision 1.0                            Revision 1.1
=================  ======================================  =====================================================
``STATUS[2]``      reads 0, a write has no effect          ``operand_saturated``, sticky, cleared by writing 1
``STATUS[3]``      reads 0, a write has no effect          ``result_saturated``, sticky, cleared by writing 1
address 0x00f      bad-address response to every access    ``SAT_COUNT``, RW, 16-bit counter
=================  ======================================  =====================================================

The ports, the ring messages, the resets and every other register are the
same in both. ``ID`` reads the same value too, so software tells the
revisions apart by a read of 0x00f.
