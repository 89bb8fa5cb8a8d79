Design review
=============

The plan was reviewed before design work against the requirements alone,
and again later from a list of cases found by reading the plan. Each row
gives the failing case, its severity, what was changed or why nothing was,
and the test or run that covers it. Bench runs are named by their
``+test`` argument, model tests by their pytest name, and flow runs by their
record in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 1
     - Choosing ``LANES`` as the count nearest 52,000 cells picks 5 lanes
       above about 53,750 cells (2,616 words in a 2,048-word bank, about
       350 cycles a step) and 7 below about 48,500 (a lane and a bank that
       gain no cycle).
     - serious
     - ``LANES`` stays at 6. The trial synthesis counts cells at 5, 6 and
       7 lanes for the record, and the planned size follows the 6-lane
       count.
     - trial synthesis record in ``runs/``; ``test_bank_capacity_at_six_lanes``;
       ``+test=workload`` (``step_cycles``)
   * - 2
     - A lookup started early for one converter changed its state before
       that converter's state-update group had issued, and an overrun
       between an early lookup and the step start mixed two samples in
       one step.
     - serious
     - The lookup runs at step start from the pending sample and the flags
       as they stand then, and holds for the whole step. Steps never
       overlap.
     - ``+test=diode_overrun``
   * - 3
     - A scoreboard over both stores deadlocks the first injection read,
       which reads x(k) from one store while x(k+1) is produced into the
       other.
     - serious
     - The write wait covers only the next store. A next-store read waits
       while any group in the pipeline still has that entry to write, from
       the cycle after the group's first operand until that entry's lane is
       written, and nothing is kept across steps.
     - ``+test=workload`` (step period 250 cycles with the full program),
       ``+test=smoke``
   * - 4
     - Rounded 24-bit state operands lose increments below one operand
       step, so a slowly charging DC link never charges.
     - serious
     - Operands carry 20 fractional bits, and each lane keeps the rounding
       residual of each state row it owns and starts the row's next update
       from it.
     - ``test_dclink_tracks_reference_only_with_residuals``; ``+test=ring`` (runs the DC-link case); ``+test=backpressure`` (48 integrators whose residuals must be kept and cleared)
   * - 5
     - With ``res_ready`` landing in a flop, a result beat is sent twice or
       lost under back-pressure, or the port runs at half rate.
     - serious
     - ``res_ready`` drives the load enable of a two-entry output buffer.
       ``src_ready`` and ``coef_ready`` come from flops ahead of two-entry
       skid buffers.
     - ``+test=backpressure``; ``+test=workload``
   * - 6
     - With synchronous resets only, ready stays high at the first edge
       after ``rst_n`` falls, so beats transfer into logic that the same
       edge clears.
     - serious
     - The reset synchronizer output masks every ready and valid output of
       its domain from the same edge that resets the logic behind them.
       Accepted beats not yet written are dropped, and
       ``STATUS.reset_seen`` tells the host.
     - ``+test=core_reset`` (no transfer while the reset is asserted inside)
   * - 7
     - Unframed source and result messages: a core reset after two of four
       beats shifts every later message by two beats.
     - serious
     - ``src_last`` and ``res_last`` mark the fourth beat. A source message
       of any other length is discarded and counted.
     - ``+test=core_reset``; ``+test=malformed``
   * - 8
     - A core reset cleared read data after the ring had seen the
       acknowledge, and a ring reset cleared the payload while the core
       still saw the request, so the core wrote 0 to address 0.
     - serious
     - The receiver copies the payload when its synchronized request or
       acknowledge rises and works from the copy. Payload and response
       registers have no reset, and each side clears its half of the
       handshake while the other domain is in reset.
     - ``+test=ring_reset``; ``+test=core_reset``
   * - 9
     - Tables written only between steps starve in back-to-back operation,
       a nodal-inverse reload across step starts runs steps on a half-new
       matrix, and the ring node lost later accesses while it waited.
     - serious
     - Tables are written while the solver is stopped. The nodal inverse
       has two regions and the coefficient port writes the inactive one
       while steps run. A swap takes effect at a step start. A second ring
       access gets a busy response.
     - ``+test=reconfig``; ``+test=ring``
   * - 10
     - One M9 strap a bump cannot carry the bump current within the drop
       budget.
     - serious
     - M8 and M9 carry several straps per net in each 48 um, feed points
       are spread over each bump's footprint, and a grid-only analysis at
       the floorplan stage sizes the grid.
     - floorplan-stage grid analysis record in ``runs/``; sign-off ``ir``
   * - 11
     - The keep-out sat between the backs of two banks, where the power
       density is a quarter of the lanes'.
     - serious
     - The middle channel is about 60 um wide and the keep-out sits in it
       between lanes 2 and 3, above the die's middle.
     - instance power maps of the placed and the routed power-virus runs
       in ``runs/`` (the routed one puts the hottest 25 um window of cells
       directly south of the keep-out in the same channel, 3.8 um from its
       edge, and the hottest window with the SRAMs 46 um north of it, again
       in both clean sign-off runs, ``runs/signoff_clean.rst`` and
       ``runs/signoff_clean_2.rst``; the place is still open)
   * - 12
     - About 290 short paths into the stores need 58 ps of hold at FF,
       which can take about 1,500 hold buffers.
     - minor
     - Room for them is kept beside the stores.
     - hold repair counts of the clock-tree runs: 14,232 hold buffers
       with the first tree (``runs/cts_grt.rst``), 8,433 after the tree and
       9,173 after global route with SRAM trunks and chains in clock order
       (``runs/clock_tree_2.rst``, ``runs/signoff_first.rst``), 10,225
       after global route at placement density 0.48
       (``runs/routed_first.rst``), 10,221 in the clean sign-off run
       (``runs/signoff_clean.rst``), 7,040 with SDFHx2 scan flops
       (``runs/routing_attempts.rst``) and 7,028 in the second clean
       sign-off run (``runs/signoff_clean_2.rst``); before
       repair 271 of 1,903 hold endpoints at FF were the stores' and banks'
       inputs, the rest scan and register inputs (run d of
       ``runs/clock_tree_2.rst``)
   * - 13
     - The bank row filled the whole outline, so any core inset pushed a
       bank off the core.
     - minor
     - The die width is the row plus stated margins.
     - ``scripts/check_floorplan.py`` in CI
   * - 14
     - Eight macro clock pins were counted where there are ten.
     - minor
     - Corrected: each store has ``rclk`` and ``wclk``.
     - ``make clock_report`` of the production run counts 10 SRAM clock
       pins on the register tree (``runs/signoff_first.rst``)
   * - 15
     - A shift SDC that holds ``scan_en`` at 1 passes no edge through the
       clock gates, so shift paths into gated flops get no hold repair.
     - minor
     - The flow's SDC leaves ``scan_en`` free, and the sign-off modes set
       it by case analysis.
     - sign-off ``shift`` hold at FF on the first routed layout
       (``runs/routed_first.rst``): 42 endpoints miss by up to 5.2 ps, the
       same as in ``func``, a scan path (``descriptor_table[755]`` to
       ``[250]`` at SI, -4.5 ps) among them; in the clean sign-off run
       (``runs/signoff_clean.rst``) 46 miss by up to 6.3 ps and the worst is
       a scan path (``u_coef_load.beat_data[56]`` to a lookup entry's SI);
       in the second (``runs/signoff_clean_2.rst``) 66 miss by up to
       24.3 ps and the worst is the scan input ``scan_in[12]`` into
       ``u_source_in.ready_seen_reg/SI``, so the check is not yet passed
   * - 16
     - A core reset during a step leaves a store half new, and step 0 would
       read it.
     - minor
     - After a core reset the host writes the initial states before it
       enables the solver.
     - ``+test=core_reset``
   * - 17
     - A synchronous reset never reaches a valid flop behind a closed clock
       gate.
     - minor
     - Gates of flops with a reset include the reset in their enable, and
       control and valid flops are not gated.
     - four-state simulation of the netlist after reset
       (``make four-state``), which found ``res_last`` unknown until the
       last-beat flags were taken off the gated clock; gate-level simulation
       from all ones under sign-off's ``gatesim``
   * - 18
     - The ring learns that a core reset ended only after its synchronizer
       delay, so an access in the first ring cycle after the end gets an
       error.
     - minor
     - The specification states the window and the response inside it.
     - ``+test=core_reset``; ``+test=ring_core_reset``
   * - 19
     - The ``cells`` ceiling of 104,000 allows 156,000 synthesized cells.
     - minor
     - No change. ``cells`` is a ceiling, and the planned size is tracked
       by the project's own count in the README.
     - README size row against the trial synthesis

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 20
     - Two tiles whose results feed each other's sources both wait for a
       source message before their first step, so neither starts.
     - serious
     - ``CONTROL.start_steps`` lets steps 0 and 1 take host-written
       sources, one set in each store, and the first message then serves
       step 2.
     - ``+test=loopback`` (results fed back to sources)
   * - 21
     - An asynchronous reset assertion masks ``src_ready`` between edges.
       A neighbour that uses it as ``res_ready`` loses or tears a beat, and
       clock-gate enables can glitch and corrupt kept tables.
     - serious
     - Both edges of each reset are synchronized, so the masks, the
       synchronous resets and the gate enables change on a clock edge and
       are timed. The minimum reset pulse is stated.
     - ``+test=core_reset``; sign-off timing of the reset paths
   * - 22
     - A ring response inserted at a node collides with a passing message
       that cannot be stopped, so a word is lost or the message is split.
     - serious
     - Each node has a two-word bypass buffer and starts a response only
       when the buffer is empty and the incoming word is not the second
       word of a message.
     - ``+test=ring``
   * - 23
     - At the rated step rate no cycle lies between steps, so a running
       nodal-inverse reload never gets a bank cycle, and a swap could take
       effect with beats still held.
     - serious
     - Inactive-region beats are written in every cycle without a bank
       read, and a swap waits for a step start at which the coefficient
       port holds no accepted beat.
     - ``+test=reconfig``
   * - 24
     - Nothing defined what sets the diode flags, so model and hardware
       could pick different matrices near a zero crossing.
     - serious
     - A loadable table gives each flag's vector entry, threshold and
       polarity. Flags follow row results and vector-entry beats to that
       entry, and a core reset clears them.
     - ``+test=diode_overrun``
   * - 25
     - A reset term in a table row's gate enable opens every row at a core
       reset and loads them all from the shared write bus.
     - serious
     - Table-row gates have no reset term, and row write enables are held
       low during reset. Only gates of flops with a reset carry the term.
     - ``+test=core_reset`` (steps after the reset use the kept tables)

Descriptor table
----------------

The cut of the descriptor table from 64 rows to 32 changed the architecture
after the second review. The finding behind it was worked through against
the requirements and the plan only, with no review of its own.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 26
     - The sequencer held 64 descriptors, while a full-size program has 20
       groups at 6 or 7 lanes and 29 at 5 lanes, and no case used rows 24
       to 63. Rows 32 to 63 and the sixth index bit were 1,345 flops, with
       32 row clock gates, that served no program.
     - minor
     - The table holds 32 descriptors with a 5-bit index. Descriptors are
       written only while the solver is stopped, so it never holds a second
       program. A descriptor beat with an index above 31 is a bad beat,
       ring reads of 0x0140 to 0x017f get a bad-address response, and a
       program without a ``last`` bit ends at index 31. The change was
       reviewed only by working the program sizes through at 5, 6 and 7
       lanes against the requirements and the plan.
     - ``+test=malformed``, whose second case ``descriptor_limit`` runs a
       32-group program without a ``last`` bit against the model, writes a
       descriptor beat at index 32 and reads row 32 through the ring;
       ``test_descriptor_table_holds_32_rows``

Review of the first closure pass
--------------------------------

The layout, flow and records of the first whole sign-off runs were read,
not run, against the requirements. Its findings are numbered on from the
rows above.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 27
     - Every routing attempt was judged after the router's first pass, so
       16,600 markers after it did not show that the route cannot
       converge.
     - serious
     - Detailed routing runs up to 64 passes and stops when clean
       (``ROUTE_END_ITER``). Two layouts converged in seven passes, and
       sign-off's routing, DRC and LVS pass on the first.
     - ``runs/route_passes.rst``
   * - 28
     - The stock tree spread flop insertion over 220 ps at SS. Chains
       restitched by clock arrival grew to 69 mm, hold repair added 7,000
       buffers at the west ports and in the north strip, and port
       registers sat 103 ps from the mean.
     - serious
     - The designed tree below, chains restitched by location after it;
       since release 1.0.1 each chain visits the tap subtrees from the
       latest clock to the earliest, within its strip, which cut the hold
       buffers before routing from 3,228 to 1,279.
     - ``runs/clock_tree_designed.rst``, ``runs/scan_tree.rst``
   * - 29
     - The tree was the builder's stock result, not a structure planned
       from the floorplan.
     - serious
     - Every flop hangs on one gate or free-flop buffer placed at the
       centre of a compact group, gates cloned by location, and the builder
       balances only the port nets to those cells (``flow/clock_gates.tcl``).
     - ``runs/clock_tree_designed.rst``
   * - 30
     - The ECO's routing of 1,308 nets cost a whole pass, because every
       tile of an unconverged layout was checked again.
     - minor
     - Measured again on the fourth whole run's converged route: the ECO
       stage rerouted 896 nets (49 hold and 3 slew buffers and the kept
       nets beside them) in six passes, 1,298, 11, 6, 1, 1 and 0 markers,
       in 1,945 s on 14 threads, about three quarters of the whole route's
       time. The fifth whole run's figures are in its record, and runs A
       and B of release 1.0.1 rerouted 1,197 nets in six passes (770 and
       901 s).
     - ``runs/eco_stage.rst``
   * - 31
     - Stages were rebuilt by file date, so a kept build folder served no
       new checkout.
     - minor
     - Content stamps of scripts and settings (``$(call stamp)``,
       ``$(call settings)``), and stage times in every log.
     - ``runs/content_stamps.rst``
   * - 32
     - The 64-row descriptor table served no program beyond row 29.
     - minor
     - Row 26.
     - ``+test=malformed``
   * - 33
     - The keep-out's routing obstruction was the keep-out itself, so
       routed shapes reached inside along its edge.
     - minor
     - The M1 to M5 obstructions reach past it by each layer's half width,
       end-of-line keep-out and via enclosure. The 27 shapes came from a
       route stopped after its first pass, 250 to 277 nm inside, which a
       converged route would not leave. The third whole run has none.
     - ``runs/keepout_obstruction.rst``, ``make check-layout``
   * - 34
     - The keep-out's place had no stated criterion.
     - minor
     - The specification states it (peak 50 um window of virus power,
       SRAMs included, within 25 um), and the keep-out moved to a rise of
       53 um, 24.5 um from the peak on the maps of both the second clean
       run and the third whole run.
     - ``runs/ir_hotspots.rst``, ``make ir``
   * - 35
     - Sign-off's SRAM power adds ``macro_mw`` to the Liberty power, so
       its virus power and drop err high, with 0.09 points of margin.
     - minor
     - Kept, as the setting is documented so. The virus power now counts
       only the virus steps, which takes the margin to 0.06 points on the
       second clean run's layout. The item is read in every run: the
       third whole run missed it (VSS 2.49% at a vector store), and the
       store grid took the fourth to 2.19% (0.21 points of margin); runs A
       and B of release 1.0.1 read 2.21% (0.19 points).
     - ``runs/virus_window.rst``, ``runs/store_grid.rst``
   * - 36
     - The accumulator's saturation was argued unreachable without a
       stated bound or a bench run at the bound.
     - minor
     - The specification states the 6-bit operand count and the sum's
       bound, and a case drives 63 full-scale products of each sign
       against the model.
     - ``+test=backpressure`` (case ``fullscale``)

Release 1.1 review
------------------

The plan of the saturation status, built as a functional ECO on the routed
layout of release 1.0.1, was reviewed before the ECO's first run. Its
figures are in ``runs/eco_sat_status.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 37
     - Status bits placed at 12 and 13 of ``STATUS`` could never be
       cleared, since the ring node passes bits 11 to 0 of a write's data
       to the core.
     - serious
     - The bits are 2 and 3, which were free.
     - ``+test=saturation`` of the patched bench: both bits set, each
       cleared by a ring write of 1 while steps run, the other seen to stay
       set
   * - 38
     - A detect in the store's observe stage, which every row result
       passes, would flag clamped rows that never leave the result port.
     - serious
     - ``STATUS[3]`` is set only when a result slot captures a clamped row
       result.
     - ``+test=saturation``: clamped rows at both ends in unmapped entries
       leave the bit clear, in mapped entries set it
   * - 39
     - The final database of release 1.0.1 is filled, and only the base
       ECO's nets keep guides, so the base ECO's scripts would find no free
       site, route its 1,197 nets again and pick no neighbour net.
     - serious
     - The variant's stage takes out only the fillers under its new cells,
       clears every guide, picks the neighbour nets by their wires on M1 to
       M3, and routes only the nets that have no wires. Markers that the
       first route leaves are routed again with the repair's nets.
     - markers after each ECO route pass, and nets rerouted against the
       estimate, in ``runs/eco_sat_status.rst``
   * - 40
     - The base ECO legalizes every cell that it resizes, which moves start
       cells, and an ``except`` entry for a check that is not kept matches
       nothing and fails.
     - serious
     - No start cell is legalized. New cells go on free sites, and the
       repair removes, clones and rewires no start cell and keeps a start
       cell's new size only where it fits in place. ``except`` names only
       what ``frozen`` reports.
     - ``frozen`` with its ``except`` list, and the goal ``cells_moved``
       at 0, in ``runs/eco_sat_status.rst``
   * - 41
     - The variant's hand-off would write over ``build/handoff`` and
       ``views/``, or its views would fall under the release's
       ``views/ssn_tile_*`` glob, and ``rebuilt`` would fail for
       ``ssn_tile``.
     - serious
     - The variant builds in ``build/ssn_tile_sat`` and writes
       ``build/handoff-sat``, ``build/signoff-extract-sat`` and
       ``build/signoff-sat``. Its views lie in ``views/sat/`` and are
       named by its own ``[[rebuilt]]``.
     - ``rebuilt`` of both designs in run B
   * - 42
     - A new flop on the nearest clock net of the wrong gating, or on a
       tap's trunk, changes its neighbours' skew.
     - serious
     - A new flop joins an ungated leaf, a clock net whose every load is a
       flop's clock pin, at most one new flop a leaf unless such a leaf is
       more than 10 um nearer. Clock nets keep their wires: on the first
       trial, trunks routed again as neighbours moved a port register's
       capture clock and left 13.1 ps of hold miss at FF.
     - each new flop's clock arrival at SS and FF against its fan-in and
       fan-out flops (``make sat-timing``), ``make check-clock``
   * - 43
     - Full scan must include the new flops.
     - serious
     - Each new flop joins a chain after a flop on its own clock leaf where
       one has room, which keeps the chain's clock-subtree order, with at
       most two new flops a chain.
     - ``make scan-shift`` on the variant's netlist with the chain lengths
       that the ECO writes, and the hold buffers of the new scan hops
   * - 44
     - The saturation detect adds a load beside the operand conversion
       that feeds every lane, where the tile keeps +26.8 ps at SS.
     - moderate
     - The repair buffers the new loads off the start nets, on sign-off's
       extraction of the routed ECO.
     - setup by path group and on the operand broadcast, before and after
       (``make sat-timing``)
   * - 45
     - The layout's worst slew is 191.1 ps at SS against 200 (4.5%), on a
       scan hop.
     - moderate
     - The ECO's repair runs with a slew margin of 10% (``ECO_SLEW_MARGIN``).
       At 5% the trial left a 75 um net of the copied cone at 207.3 ps at
       SS in sign-off.
     - the worst slew of the variant's layout at every corner

Speed grade review
------------------

The plan of the 1.1 GHz speed grade (``ssn_tile_1100``, release 1.2) was
reviewed before its first run, and release 1.1's record was read for what
the grade must not repeat. The figures are in ``runs/speed_grade_1100.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 46
     - Port budgets locked as fixed figures (364, 455, 500 and 409 ps)
       fail ``sdc`` against an SDC that writes the same shares of the
       period, and the tile's shift-mode and functional scan-port budgets
       fail every interface of the grade if it reuses the tile's
       configuration.
     - serious
     - The limits give the budgets as shares of the period
       (``input_pct``, ``output_pct``). The grade's SDC computes them from
       its period (``constraints/1100``), and its configuration holds its
       own shift-mode and scan-port budgets. What the designs share is in
       ``signoff/shared.toml``.
     - ``sdc`` and ``constrained`` for the grade in both modes, in its
       early run and in its sign-off
   * - 47
     - The bench has 1 ps resolution, so a 909 ps clock has unequal halves,
       and a copy of its clock and cycle alignment misread 2,296 of 20,000
       falling edges, which breaks full-rate streams and the ring run's
       check.
     - serious
     - The grade is timed and simulated at 908 ps, within the
       specification's 909 ps. Its design description gives 0.908 ns, which
       sign-off passes to the bench as ``+period_ns``.
     - ``bench``, ``gatesim``, ``mutants`` and ``coverage`` of the grade,
       and ``power`` finding the workload at the SDC's period
   * - 48
     - ``eco/sat.mk`` starts the ECO from the final database of whatever
       ``BUILD`` is signed off, so signing the grade off would rebuild
       ``ssn_tile-sat`` from the grade's layout.
     - serious
     - The ECO starts from ``TILE_BUILD`` (``build/ssn_tile``), and its
       rules exist only in the tile's and the ECO's own makes.
     - sha256 of the tile's and the ECO's ``final.odb`` against release
       1.1's run B
   * - 49
     - The worst drop is at tap 7's buffer beside store 0, not at the
       keep-out, and ``scripts/ir_drop.tcl`` and ``scripts/power_map.py``
       read the tile's limits file by a fixed path, so the grade's check
       at 1.25 times would use the 1 GHz SRAM figures.
     - serious
     - Both scripts and the grid estimate read the design's limits file
       (``LIMITS``). The hot spot is treated where it is.
     - the drop at tap 7's place and each rail's worst drop before and
       after, at both levels, with the SRAM power of each run
   * - 50
     - The keep-out cannot move, ``make ir`` fails when its centre lies
       over 25 um from the hottest 50 um window, the tile has 24.0 um, and
       the peak has moved 3 um between layouts.
     - moderate
     - The keep-out stays at the tile's coordinates (``check-floorplan``
       compares them), and the distance is measured before routing.
     - the distance at the placed stage and in the final layout
   * - 51
     - Release 1.1 kept +0.4 ps of hold at FF because no stage repaired
       hold after its last route.
     - serious
     - The base ECO stage repairs hold on sign-off's extraction of the
       routed layout, and only its own nets are routed after it. For the
       grade, whose first round's route moved a scan hop by 9.4 ps, a
       second round repairs hold again on sign-off's extraction of that
       route, with the tile's 4 ps target (``ROUTED=5_eco_hold``), and
       routes only its own nets.
     - hold by corner at sign-off, at least 2 ps at FF, and the hold
       repair's place in the stage order
   * - 52
     - The port net ``clk`` has no spacing rule in the final layout, so
       release 1.1's ECO wires raised its load from 14.2 to 22.0 fF and
       moved every ``clk`` arrival by 24 ps.
     - serious
     - The tree builder gives the port net and the root its double-spacing
       rule, which the base ECO took off every net. The grade's ECO keeps
       it on ``clk`` and ``clknet_0_clk`` (``ECO_KEEP_RULE_NETS``), so the
       rule stays in its final database.
     - the rule on both nets in the final database, and the extracted load
       of ``clk`` against the tile's 14.2 fF

Store order and ring re-arm
---------------------------

Rows 53 to 55 are defects found by simulating the tile at its ports against
the interface manual, with their fixes in the RTL and in release 1.1's
patch. The first two changed the sequencer's write wait and the ring's
re-arming after a core reset, and these were then reviewed against the
requirements, the specification and the interface manual alone (rows 56 to
65).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 53
     - Two groups of one step write the same next-store entry and a later
       group reads it. The first write-back released the read, so it took
       the first value, and with a short second group it read the entry in
       the cycle of its write.
     - serious
     - The write wait looks at every producer in flight, so a read waits
       for the last write of its entry issued before it.
     - ``+test=store_order``
   * - 54
     - A write to ``NODAL_BASE`` held across a 23-cycle core reset was
       answered with status 2 (core in reset) and yet performed.
     - serious
     - The core raises ``core_ready`` after its reset only once the node's
       echo of it, taken back through a synchronizer, reads low. The node
       has then seen the reset, so status 2 means that the access has no
       effect.
     - ``+test=ring_core_reset``
   * - 55
     - A result message stalled on its fourth beat left ``res_last`` high
       one edge into a core reset.
     - minor
     - ``res_last`` is masked by the core reset as ``res_valid`` is.
     - ``+test=reset_last``
   * - 56
     - A group reads its own destination from the next store as its first
       operand. The wait starts only after that operand, so the read takes
       the old value and the step ends, where the manual said that it never
       ends.
     - minor
     - The interface manual (Vector stores) gives both outcomes: the old
       value for the first operand, no end for a later one.
     - reading of the write wait's timing
   * - 57
     - A reader of lane 0 of a six-lane group: the specification held every
       destination of the group until its last lane was written, which
       would add 5 cycles to such a read.
     - minor
     - The specification and the Contention table state that each entry is
       released as its own lane is written.
     - ``+test=store_order``, ``+test=workload`` (250 cycles)
   * - 58
     - The end of the wait was given as the cycle after the write and as
       the cycle of the write register, one cycle apart.
     - minor
     - The Contention table gives the first issue cycle once: E + 9 + l for
       lane l of a group whose last operand issued in cycle E.
     - ``+test=workload``
   * - 59
     - The manual said that a ring read of any table holds the node behind
       a group that waits for itself, but lookup and diode-flag reads are
       served at once.
     - minor
     - The manual names descriptor, operand-list, store and bank reads.
     - reading of the interface manual
   * - 60
     - The manual's serve condition (a request seen to rise after the reset
       ended) allows a request raised after a short reset, before the node
       has seen it, to be served and then answered with status 2.
     - serious
     - The manual states the condition as built: the core serves only a
       request that rises while it drives ``core_ready`` high, and its echo
       synchronizer is not cleared by the reset.
     - ``+test=ring_core_reset``
   * - 61
     - A core reset between the node's two acknowledge flops: the node
       takes the response after the reset.
     - minor
     - The response registers are not cleared by a core reset, so the node
       takes the core's response. The manual says so.
     - reading of the RTL's response registers
   * - 62
     - A write performed just before a core reset is answered with status 2
       when the reset lowers ``core_ready`` before the acknowledge reaches
       the node.
     - minor
     - Every register that the ring can write is cleared by a core reset,
       so the manual defines status 2 as an access with no effect.
     - ``+test=ring_core_reset``
   * - 63
     - The re-arm window after ``rst_n`` rises, with the node's request
       raised through a short reset, is longer than the 5 ``ring_clk``
       cycles first given.
     - minor
     - The manual gives up to 6 ``ring_clk`` cycles with the request's
       return in the derivation (at most 103 ns for a reset of 4 ``clk``
       cycles).
     - ``+test=ring_core_reset`` (served 8 ``ring_clk`` cycles after the
       reset)
   * - 64
     - A ring reset asserted just before the second ``ring_clk`` edge after
       a request's header: the node raises its request at the edge at which
       its reset state changes, and the core can see the request one
       ``clk`` edge before the ring reset, and perform an access that the
       manual says is not performed.
     - minor
     - The manual's Resets section now says: the access is completed when
       ``ring_rst_n`` is high at the second ``ring_clk`` edge after the
       edge that registers its header, and not at all when it is low at the
       first; when it falls between these two edges, the access may be
       completed or not. It is completed once or not at all either way, and
       a ring controller cannot place its reset on one ``ring_clk`` edge
       inside the tile.
     - ``+test=ring_reset`` resets at both edges. A two-state simulation
       resolves both synchronizers in one cycle, so with the reset between
       the two edges it always shows the access not performed, and the
       bench expects that outcome; the other one is not simulated.
   * - 65
     - A request that reaches the node while it holds an access and sees the
       core in reset: one section gave a core-in-reset response, the
       Contention table a busy one.
     - minor
     - The node answers busy while it holds an access. Register ring and
       Ring access and core reset now say so.
     - reading of the ring node's RTL
