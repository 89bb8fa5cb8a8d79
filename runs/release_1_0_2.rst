Releases 1.0.2 and 1.1.1
========================

Releases 1.0.2 (``ssn_tile``) and 1.1.1 (``ssn_tile-sat``) carry three
mends of the RTL that both revisions share, found by simulating the tile at
its ports against the interface manual. Release 1.0.2 is a new layout of
the tile from the mended RTL with the flow unchanged, and release 1.1.1 is
the saturation-status ECO of ``eco/`` applied to that layout. The speed
grade (``ssn_tile_1100``) is deferred, and its committed layout and views
predate the mends.

The defects
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Defect
     - Cause
     - Mend
   * - A next-store operand written by two groups of one step was read
       after the first write (bench run ``store_order``, design review
       row 53)
     - one scoreboard bit an entry, set by each producing group's first
       operand and cleared by any write-back of the entry, so the first
       write-back released a read meant for the second
     - the 128-bit scoreboard is replaced by the write wait, which compares
       the entry with every group in flight, from the cycle after its first
       operand until that entry's lane is written
   * - A ring write held across a short core reset was performed and
       answered core in reset (``ring_core_reset``, row 54)
     - the node answered core in reset whenever it saw ``core_ready`` low,
       and the core re-armed before a short reset's low level had reached
       the node
     - the node echoes its synchronized ``core_ready`` (``core_ready_echo``)
       and the core re-arms only when that echo reads low, through a
       two-flop synchronizer of its own
   * - ``res_last`` stayed high one edge into a core reset
       (``reset_last``, row 55)
     - ``res_last`` came straight from the head register, which the
       synchronous reset clears one edge after ``res_valid`` is masked
     - ``res_last`` is masked by the core reset as ``res_valid`` is

Each new run fails on the RTL before the mends (8488a83) and passes after
them, on the tile and on release 1.1's patched copy. The runs are joined to
existing ones (``+test=smoke+store_order``, ``+test=core_reset+reset_last``,
``+test=ring_reset+ring_core_reset``) because sign-off's ``design`` check
allows twelve bench runs. Failure lines on the RTL before the mends::

    ERROR ... step 0, group B of 20 operands: slot 0 (entry 90) holds 0xffe40000, the row of A's write of entry 40, expected 0x00540000 from B's write
    %Error: ssn_store_ram.sv:25: Assertion failed in ssn_tile_tb.dut.u_vector_store.gen_store[1].u_store
    ERROR ... write held across a core reset of 18 cycles from word 1: answered core in reset, yet NODAL_BASE reads 0x454
    ERROR ... clk edge E2 of a core reset asserted 0.05 ns after E0: res_last 1 res_valid 0 src_ready 0 coef_ready 0

Sign-off's ``mutants`` and ``coverage`` pass on the mended RTL, with
survivors 22, 103 and 104 as before. The two mutant proofs
(``make formal-mutants``) name the lines of 22 and 103, which moved to 265
and 551, and the harness of 103 leaves the new ``core_ready_echo`` input
free. Both proofs pass and both wrong variants fail on their own
assertions. The write wait and the re-arm were reviewed against the
requirements, the specification and the interface manual alone (design
review rows 56 to 65), and the documents were corrected where that review
showed a fault.

The mended sequencer has no scoreboard, so synthesis gives 61,168 cells
against 61,904, and the step of the workload keeps 250 cycles.

Run A
-----

``make signoff ROUTE_THREADS=14 NUM_THREADS=8 SIGNOFF_FLAGS=--record`` of a
clean checkout of c5d311a with an empty build folder, from 23:11 on
2026-12-24. That commit holds the mended RTL and release 1.1's regenerated
RTL patch, but not yet the new bench runs or the crossing entry of the
echo. The tile's layout took 1 h 8 min to GDS (detailed route 1,620 s, 7
passes, 8,559 markers after the first; ECO route 936 s).

=================================  ====================  ====================
Figure                             release 1.0.1, run B  release 1.0.2, run A
=================================  ====================  ====================
cells at synthesis                 61,904                61,168
hold buffers before routing        1,279                 922
setup, ``func``, SS / TT / FF      +26.8 / +231.1 /      +24.9 / +250.5 /
                                   +282.2 ps             +289.4 ps
setup, ``shift``, SS / TT / FF     +693.2 / +786.0 /     +709.0 / +791.3 /
                                   +835.4 ps             +840.4 ps
hold, SS / TT / FF                 +14.2 / +9.9 /        +6.1 / +5.5 /
                                   +3.3 ps               +3.7 ps
worst slew                         191.1 ps, SS          195.7 ps, SS, on an
                                                         ICG enable pin
port-register skew, SS / TT / FF   37.9 / 28.7 / 26.1 ps 39.3 / 27.0 / 20.4 ps
clock-pin slew at TT               41.1 ps               46.0 ps
``clk`` insertion at SS            369.3 to 436.7 ps     367.4 to 435.0 ps
flop spread at SS                  67.4 ps               67.6 ps
power over the virus steps, SS     82.07 mW              81.31 mW
sign-off IR, VDD / VSS             1.72% / 2.21%         1.87% / 2.16%
``make ir`` at 1.25x, VDD / VSS    1.44% / 2.01%         1.70% / 2.10%
wire length                        579,332 um            552,918 um
cell area                          12,150.6 um2          12,006.7 um2
SLVT share                         0.6%                  0.3%
scan_en slew at SS                 97.0 ps               121.4 ps
keep-out to hottest 50 um window   24.0 um               31.9 um (limit 25)
=================================  ====================  ====================

Sign-off of the tile passed 27 checks and failed two, both for want of
what that commit could not hold. ``crossings`` found the echo unlisted::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: core_ready_echo_reg (ring_clk) to u_config.u_echo_sync.first_stage_reg (clk)

and ``rebuilt`` found the committed views to be release 1.0.1's. The echo
is listed in ``signoff/shared.toml`` since, and the views in ``views/`` and
the tile's row of ``runs/signoff.csv`` come from this run.

Every project check passed on the tile but one. ``make ir`` passes its
drop limits and fails the keep-out criterion::

    power map: hottest 50 um window centred at (122.0, 216.0) um, 4.998 mW, 1.999 uW/um2
    power map: 50 um window centred on the keep-out 2.603 mW, 52% of the peak
    power map: keep-out centre 31.9 um from the peak window's centre (dx +2.9, dy -31.8), at most 25 um  FAIL

The hottest windows form a plateau over the two vector stores, whose
specification power (2 mW each, spread over their footprints) fills every
window that holds both. Along the keep-out's column the windows centred at
y = 208 to 220 um hold 4.85 to 4.94 mW, and the one at (125, 208) um, 23.8
um from the keep-out's centre, holds 4.941 mW, 98.9% of the peak. Which of
them is the peak turns on about 0.06 mW of cells to the north or the south
of the stores, and in release 1.0.1's layout it fell at (128, 208) um, 24.0
um away. The keep-out already sits at the highest rise that clears the
stores' halo. No attempt to move the peak was made on this layout, and the
miss stands in ``signoff/pending``.

.. image:: ../doc/images/power_map_1_0_2.png
