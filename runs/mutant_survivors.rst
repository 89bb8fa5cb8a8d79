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
103       ``ring_read_request`` inverted for           no port changes; k-induction proof
          ``ring_is_bank`` and ``ring_lane``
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
its request. The specification left the outcome free; it now says that the
access completes when ``ring_rst_n`` is high at the second ``ring_clk`` edge
after the header is registered, and not at all when it is low there (Resets
section). ``ring_reset`` writes ``STATUS.reset_seen`` with the reset at that
edge and one edge later. The mutant fails with 0x0 read against 0x100.

The three that change nothing
-----------------------------

Mutant 22: whenever ``operand_ready`` is 1, ``lookup_ready ||
lookup_done`` is already 1, because the advance that sets ``operand_ready``
three cycles after a start falls in the cycle of ``lookup_done``, and
``lookup_ready`` holds from then on. Mutant 103: ``ring_is_bank`` and
``ring_lane`` are used only four cycles after the one-cycle request, and
their source changes only in the configuration's idle state, so loading
them in other cycles gives the same values. Both were proved with SBY
k-induction (Yices) on the sequencer and configuration units with their
neighbours' start-to-done flops and free inputs, clock gates taken as
ungated, each seen to fail on a deliberately wrong variant. The harnesses
lived in a working folder and are not committed, so the proofs cannot be
repeated from this repository.

Mutant 104 lets store 0 be read in the cycle it is written. Only
``store_data[0]`` differs, and neither consumer takes it in the next cycle
(``operand_pending`` needs no ring read, ``ring_pending`` excludes
collisions); any later use follows a fresh read. This was argued from the
RTL and not proved. The RTL's own assertion in ``ssn_store_ram`` flags the
collision, but sign-off builds mutants without assertions.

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
