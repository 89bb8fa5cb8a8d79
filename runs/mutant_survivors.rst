Mutant survivors of the routed sign-off run
===========================================

The ``mutants`` check of the sign-off run on the routed layout
(``runs/routed_first.rst``) passed its bars but left six survivors, four in
the draw over all modules and two in the control draw. Each was worked
through cycle by cycle from the RTL to find what it changes at the ports. The
bench (``tb/ssn_tile_tb.sv``) now catches three of them, and the other three
change no port value. The RTL is that of the freeze (5323fc4) and was not
touched. The new checks sit inside existing runs, since the bench already
has the twelve runs that sign-off allows.

========  ===========================================  ===========================================================
Mutant    Change                                       Outcome
========  ===========================================  ===========================================================
4         ``row_done`` stuck at 1 in lane 2's          caught by ``smoke``
          ``residual_pending``
9         clock inverted at one lookup entry's gate    caught by ``ring``
15        ring reset synchronizer, second stage        caught by ``ring_reset``
          stuck at 1
22        ``lookup_ready`` stuck at 1 in ``issue``     no port changes; k-induction proof
103       ``ring_read_request`` inverted as the        no port changes; k-induction proof
          load condition of ``ring_lane``
104       ``collision[0]`` stuck at 0 in ``read_pin``  no port changes; argued from the RTL, not proved
========  ===========================================  ===========================================================

What the three caught mutants change
------------------------------------

Mutant 4 lets lane 2's ``residual_pending`` follow ``accumulator_state``.
After the last group of a step that flag stays set, and lane 2 keeps
rewriting the kept residual of converter 7. In running steps every such
write is overwritten before it is used, so no result moved. After a core
reset, or when ``CONTROL.enable`` rises again, the stale residual comes back
one cycle after the clear, and step 0 then starts converter 7's row from it.
``smoke`` now reads the low words of the last group's rows after step 0,
resets the core with the solver stopped, reloads, runs step 0 again and
requires the same words. The mutant fails with entry 44 reading 0x5ec646da
against 0x5bbba401.

Mutant 9 writes lookup entry 11 of converter 3 on the falling edge, half a
cycle early. Steps never read an entry in a cycle that a beat writes it,
since beats are accepted only while the solver is stopped, so only a ring
read during a beat stream can see it. The interface specification now
states which beats such a read returns (Register ring section), and
``ring`` reads entries 0 and 11 of every converter and diode flags 0 and 15
during a stream of changing beats. The mutant fails with 0x1c2 read against
0x1c1.

Mutant 15 shortens the ring reset's path into the core by one stage. It
shows only when the ring reset lands at the edge at which the node raises
its request, between the first and second ``ring_clk`` edges after the
header is registered, where the Resets section of the interface manual
leaves the outcome free. ``ring_reset`` writes ``STATUS.reset_seen`` with
the reset at that edge, where it expects the outcome that a two-state
simulation of the design gives (not done), and one edge later. The mutant
fails with 0x0 read against 0x100, so it is killed by that expectation of
the simulated outcome, not by a rule of the manual.

The three that change nothing
-----------------------------

Mutant 22: whenever ``operand_ready`` is 1, ``lookup_ready ||
lookup_done`` is already 1, because the advance that sets ``operand_ready``
three cycles after a start falls in the cycle of ``lookup_done``, and
``lookup_ready`` holds from then on. Mutant 103: ``ring_lane`` is used
only four cycles after the one-cycle request, and its source
(``ring_read_lane``) changes only in the configuration's idle state, so
loading it in other cycles gives the same value. The mutant leaves
``ring_is_bank`` alone, although both registers load under the same
``if``. Both mutants are proved, as described below.

Mutant 104 lets store 0 be read in the cycle it is written. Only
``store_data[0]`` differs, and neither consumer takes it in the next cycle
(``operand_pending`` needs no ring read, ``ring_pending`` excludes
collisions); any later use follows a fresh read. This was argued from the
RTL and not proved. The RTL's own assertion in ``ssn_store_ram`` flags the
collision, but sign-off builds mutants without assertions. The proof
method below was not tried on it. Its change reaches the read register of
the store macro, so a check beside the original would need the macro
contents of both designs, which that method does not provide.

Proofs of mutants 22 and 103
----------------------------

``make formal-mutants`` repeats both proofs from the repository root.
``tests/formal/generate.py`` reads ``rtl/ssn_sequencer.sv`` and writes a
copy under ``build/formal/`` in which the mutated logic sits beside the
original one, as ``issue_mutant`` for mutant 22 and ``ring_lane_mutant``
for mutant 103. The generator stops with an error when
line 267 or 542 no longer reads as expected, so a change of the RTL cannot
leave the proof checking something else. The harnesses in
``tests/formal/mutant22/`` and ``tests/formal/mutant103/`` join the
generated sequencer with one neighbour taken unchanged from ``rtl/`` and
assert that the mutated signal equals the original wherever the unit reads
it. The mutated signal is the only difference between the mutant and the
RTL, so equality at every read in every reachable state means that the
mutant's other registers and its outputs follow the RTL's cycle for cycle.
SBY runs k-induction with Yices.

======  =========================  ======================================  ==============================================
Mutant  Units                      Assertion                               Helper invariants
======  =========================  ======================================  ==============================================
22      ``ssn_sequencer``,         ``issue_mutant == issue`` in every      ``operand_ready``, ``next_valid`` and
        ``ssn_lookup``             cycle                                   ``running`` each imply ``lookup_ready`` or a
                                                                           lookup in flight
103     ``ssn_sequencer``,         ``ring_lane_mutant == ring_lane``       a ring stage, request or done implies the
        ``ssn_config``             whenever ``ring_stage[3]`` is set       configuration's ``TABLE`` state with
                                                                           ``read_issued``, and ``ring_lane`` equals
                                                                           ``ring_read_lane`` during the stages
======  =========================  ======================================  ==============================================

Each proof has a wrong variant, which the generator writes at the same
place and which does change the unit. For mutant 22 it is ``lookup_done``
stuck at 0 in the same term, which delays the first issue of a step by a
cycle. For mutant 103 it is the load condition stuck at 0, so
``ring_lane_mutant`` never loads. The target passes only when both proofs
pass and both wrong variants fail on their own assertion (``same_issue``,
``same_lane``). An sby error, a time-out (300 s for each run), an
undecided induction or a missing tool fails the target. On a copy of the
repository the target failed as it should with line 267 rewritten (the
generator stops), with ``lookup_ready`` never set (the induction fails,
UNKNOWN), with a time-out of 1 s (TIMEOUT) and without sby on the path.

The harnesses rest on these assumptions:

- Every other input of the two units is free in every cycle. This covers
  the rest of the tile and any timing of the ring-domain request.
- The core reset is asserted in the first cycle and is free afterwards.
  The assertions hold from the end of the first cycle on.
- ``scan_en`` is tied to 0, so scan shift is not covered.
- Clock gates are taken as ungated. ``tests/formal/icg.sv`` makes the ICG
  cell a wire, and the solver steps every flop in every cycle. For these
  assertions that only adds behaviour, because every gated flop in the
  sequencer and the lookup either holds a table entry (descriptor, operand, lookup and
  diode-flag entries), whose single read port then returns a free value
  each cycle, or drives data that the checked logic never reads
  (``bank_address``, ``bank_write_data``, ``ring_read_data``, the pending
  sample and the match flags). This is argued from the RTL and not checked
  by the tool.

The mutants were compared with the mutated netlist of the sign-off draw
(``build/signoff/mutants/mutated.v``), where ``_07986_`` selects the mutant.
``_06150_`` is the ``lookup_ready`` flop and ``_05684_`` is
``lookup_done``. ``_05519_`` is ``ring_read_request`` and ``_05500_`` is the
configuration's ``access_address``, whose bits 13 to 11 are
``ring_read_lane`` and bit 14 is ``ring_read_bank``::

    assign _07843_ = _06150_ | _07986_[22];
    assign _02016_ = _07843_ || _05684_;
    assign _07934_ = _05519_ ^ _07986_[103];
    assign _07149_ = _07934_ ? _05500_[13:11] : _06166_;
    assign _07150_ = _05519_ ? _05500_[14] : _06165_;

The generator's lines match them::

    mutant 22 (proof): rtl/ssn_sequencer.sv:267 -> build/formal/mutant22/source/proof/ssn_sequencer.sv
      + assign issue_mutant = operand_ready && (1'b1 || lookup_done) && idle_count == 3'd0 && !waiting;
    mutant 103 (proof): rtl/ssn_sequencer.sv:542 -> build/formal/mutant103/source/proof/ssn_sequencer.sv
      + if (!ring_read_request) begin
      + ring_lane_mutant <= ring_read_lane;

``make formal-mutants`` on the RTL of the freeze (unchanged at c55fd50)
took 22 s on a machine loaded by other jobs (load average 14 on 15 cores). Each sby run uses two
processes, one for the base case and one for the induction::

    SBY 18:53:56 [build/formal/mutant22/proof] summary: successful proof by k-induction.
    SBY 18:53:56 [build/formal/mutant22/proof] DONE (PASS, rc=0)
    SBY 18:54:02 [build/formal/mutant22/wrong] summary:   failed assertion top.same_issue at top.sv:116.7-116.74 step 6
    SBY 18:54:02 [build/formal/mutant22/wrong] DONE (FAIL, rc=2)
    SBY 18:54:06 [build/formal/mutant103/proof] summary: successful proof by k-induction.
    SBY 18:54:06 [build/formal/mutant103/proof] DONE (PASS, rc=0)
    SBY 18:54:14 [build/formal/mutant103/wrong] summary:   failed assertion top.same_lane at top.sv:121.7-121.81 step 11
    SBY 18:54:14 [build/formal/mutant103/wrong] DONE (FAIL, rc=2)

===============  =====  ======================  ======
Run              Depth  Result                  Time
===============  =====  ======================  ======
22, proof        1      PASS                    2 s
22, wrong        10     FAIL at step 6          6 s
103, proof       6      PASS                    3 s
103, wrong       16     FAIL at step 11         7 s
===============  =====  ======================  ======

``make ci`` runs the target, so every landing repeats the proofs.

Run
---

``signoff run signoff/ssn_tile.toml --only mutants -j 4`` on the bench of
commit 1f636fb::

    all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    survivor 22 (all): rtl/ssn_sequencer.sv:267: u_sequencer.lookup_ready stuck at 1 ...
    survivor 103 (control): rtl/ssn_sequencer.sv:542: u_config.ring_read_request inverted ...
    survivor 104 (control): rtl/ssn_vector_store.sv:113: u_vector_store.collision[0] stuck at 0 ...

=================  ==========  ==========
Figure             Before      After
=================  ==========  ==========
all, caught        26 of 30    29 of 30
control, caught    18 of 20    18 of 20
survivors          6           3
bench, 12 runs     10.5 s      10.7 s
=================  ==========  ==========

The bench times are of ``tb/run.sh``, old and new bench back to back on a
machine loaded by place and route; another run of the new bench took
13.9 s, so they vary by a few seconds. Simulated time grew from 8 to 15 us
in ``smoke`` and from 22 to 26 us in ``ring``.

Weaknesses found on the way
---------------------------

- The contention table said that a table entry read in the cycle that a
  beat writes it returns the new value. The RTL returns the new value only
  for store entries (through the bypass); lookup, diode-flag, descriptor
  and operand entries return the old one. The table now says so.
- The two new rules are exact in zero-delay simulation. In silicon the two
  synchronizers can resolve a simultaneous change differently, so the
  boundary cases can go either way.
- ``accumulator_state`` and the token and group flags have no reset and
  stay set after the last group, so residual handling rests on the
  ``row_done`` gating alone.
- Mutants are simulated from Yosys netlists without the RTL's assertions,
  which would have flagged mutant 104.
- A ring read and an issue are kept apart only because ring reads wait for
  ``!running && !step_start`` while a pending table read blocks the start.
- The proofs cover two units cut out of the tile, not the tile. Free
  inputs only add behaviour, so they hold in the tile, but the step from
  "the mutated signal equals the original where it is read" to "no port
  changes" is argued, as is the treatment of the clock gates.
- The mutations are rewritten in RTL by the generator from sign-off's
  description and checked against its netlist by hand. Sign-off's own
  mutated netlist is not what the solver reads.
- The configuration's ``TABLE`` state appears in the harness as the value
  3, because its enum cannot be reached through a hierarchical reference.
  A wrong value makes the proof fail, and cannot make it pass.
- The earlier harnesses, kept in a working folder, modelled the
  sequencer's ring stages by hand and inverted the load of both
  ``ring_is_bank`` and ``ring_lane`` for mutant 103. For mutant 22 they
  proved only the invariant on ``operand_ready``, and the step to
  ``issue`` was argued. The committed harnesses replace them.
