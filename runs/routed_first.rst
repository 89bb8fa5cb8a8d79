First routed layout and the whole sign-off on it
================================================

This run takes the placement at density 0.48 (``runs/signoff_first.rst``,
"A first look at the lower density") through global-route repair, detailed
routing, fill and GDS, and runs ``make signoff`` on the result. The RTL is
that of the freeze (5323fc4); the flow is that of commit 4cc501b and the
commits named below. Slack in the flow's lines is the flow SDC's (``scan_en``
free, 5% derates, 30 ps setup and 8 ps hold uncertainty) at SS and FF
together; sign-off's figures are its own.

Global route at density 0.48
----------------------------

``make BUILD=build/dens48 PLACE_DENSITY=0.48 NUM_THREADS=8 grt`` went on
from the tree database of the earlier session (flow of e01e871; the folder
became ``build/ssn_tile`` once 0.48 was committed in 4cc501b)::

    05:54 grt_pre_repair: ss WNS -42.4 TNS -3044.8 hold -14.1; ff WNS 209.9 TNS 0.0 hold -20.5;
          cells 84612, area 14080.4 um2, SLVT 0.7%, hold buffers 9257, 530 s
    06:14 grt: ss WNS -9.8 TNS -402.8 hold 3.5; ff WNS 216.7 TNS 0.0 hold -3.8;
          cells 85824, area 14177.4 um2, SLVT 0.8%, hold buffers 10225, 1750 s

Against the run at 0.60 (-20.7 ps, -1,168 ps, hold -6.7 ps at FF) setup and
hold are both better after repair. Global routing had no overflow, with
767,689 um of wire, M2 at 34.8% and M3 at 35.2% of capacity. After repair 28
pins are over the 200 ps slew limit at SS (worst 223 ps at ``place10509/A``,
and two clock-tree leaves, ``clkbuf_leaf_78_clk_regs/A`` at 219 ps and
``clkbuf_leaf_77_clk_regs/A`` at 205 ps): the hold and setup repair after
``repair_design`` undid some of its work. ``flow/eco.tcl`` runs
``repair_design`` again for them; it has not run (below).

A density map of this database (cell area over row area in 10 um bins, with
the macros taken out; a throw-away script, not committed) gave a median of
0.43, 0.59 at the 90th percentile and 0.89 at the 99th. The fullest bins lie
in the row just north of the banks (y 170 to 180 um) and along the west edge
(x 0 to 10 um), where the input ports' hold buffers gather (up to 151 in a
bin).

Detailed routing: the first pass again, and a slow second
---------------------------------------------------------

Detailed routing ran with 14 threads and a bound of 30 iterations (commit
4cc501b). The first pass took 57 minutes and 12 CPU hours, as at 0.60
(12.5 CPU hours), and left almost as many violations::

    [INFO DRT-0199]   Number of violations = 19422.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    283      0    279      0      8      0     11      0
    EOL                  0    761      0    163      0     80      0      9      0      4      0      0
    Metal Spacing       73    420      0   1200      0    475      0    278      0     26      0     11
    Recheck             26   3384      0   2068      0    524      0    103      0      6      0      2
    Short                0   1431     48    467     19    239     47    201      0      5      2      8
    eolKeepOut           0   5793      0    523      0    366      0     64      0     15      0      0
    [INFO DRT-0267] cpu time = 12:13:39, elapsed time = 00:57:26, memory = 33339.72 (MB), peak = 36471.44 (MB)
    Total wire length = 621012 um.
    Total number of vias = 895092.

The second pass reached a tenth of its work in 9 min 44 s, so it would have
taken about 100 minutes, twice the first, and 28 more passes were allowed.
Lower density did not cure the router: 19,422 violations against 21,011,
with end-of-line keep-out on M2 (5,793 against 5,955) still the largest
class. The run was stopped in its second pass. The cause is not yet found.

The bounded pass
----------------

Commit 912d3f8 bounds detailed routing at its first pass
(``ROUTE_END_ITER = 0``), so that the flow ends with a routed database and
its violations listed, and ``make route`` ran again (14 threads). It repeated
the first pass to the violation (19,422, 55 min, 11.6 CPU hours, peak
36.2 GB) and wrote ``5_route.odb`` and the marker file
``reports/route_drc.rpt``. (The script file was edited while the run read
it, so the run ended with an error after it had written the database and the
report; the database was read by every later stage without complaint.)

Where the markers lie
~~~~~~~~~~~~~~~~~~~~~

A throw-away script (not committed) put the centre of each of 16,823 markers
that it parsed out of ``route_drc.rpt`` (of 19,422) on the cell under it::

    cell under marker center [('other', 7980), ('SDFH', 5601), ('none', 2925), ('hold', 252), ('tap', 52), ('macro', 13)]
    area by kind (um2) {'other': 7595, 'SDFH': 5837, 'macro': 20884, 'tap': 199, 'hold': 745}
    y bands (20 um) [(0, 84), (20, 255), (40, 669), (60, 968), (80, 1012), (100, 1130), (120, 956),
                     (140, 914), (160, 1421), (180, 2818), (200, 2500), (220, 2399), (240, 1689), (260, 8)]
    markers per instance (masters with 50 or more):
      AO221x1_ASAP7_75t_L        520 markers    331 inst 1.57 per inst 10.78 per um2
      OA33x2_ASAP7_75t_L          90 markers     63 inst 1.43 per inst 9.80 per um2
      OA222x2_ASAP7_75t_L        287 markers    308 inst 0.93 per inst 5.33 per um2
      AO32x1_ASAP7_75t_L         180 markers    304 inst 0.59 per inst 5.08 per um2
      OA211x2_ASAP7_75t_L        757 markers   1835 inst 0.41 per inst 3.54 per um2
      OA22x2_ASAP7_75t_L         876 markers   2290 inst 0.38 per inst 2.62 per um2
      SDFHx1_ASAP7_75t_L        5601 markers  16013 inst 0.35 per inst 0.96 per um2

The scan flops, whose LEF puts D, SE and SI and four obstructions on five of
the six M2 tracks of their row, were the first suspect for the M2
end-of-line markers. They are not: they carry 40% of the markers on cells
for 41% of the cell area. The markers crowd instead on the complex gates
with many M1 pins (AO221, OA33, OA222, AO32: 5 to 11 markers per um2 of
cell, against 1 on the scan flops), and in the north strip between y = 180
and 240 um, where the lanes' logic meets the stores. That points at pin
access between pin-dense gates; it does not explain why one pass costs 12
CPU hours. The next run to try, judged at global route and on the first
pass, keeps those gates apart or out (``set_placement_padding`` on them, or
a dont-use for the worst) and checks the second pass's speed before it is
let run.

Fill, final database and GDS
----------------------------

``make gds`` then ran ``flow/finish.tcl`` (732,451 filler cells, one
``global_connect``) and ``flow/gds.py``::

    [INFO DPL-0001] Placed 732451 filler instances.
    black box: fakeram7_2048x39
    black box: fakeregfile_128x64
    build/ssn_tile/final.gds: 181 cells, 0 errors

KLayout warned only that the DEF's routing blockages on M1 to M5 (the
keep-out) have no GDS layer. The routed picture above is ``make
route_image`` of ``final.odb``.

The project's checks on the final layout
----------------------------------------

``make -k scan-shift four-state check-layout check-floorplan`` on the final
netlist and database, then ``make ir`` with the power-virus activity of the
sign-off run (its first attempt, below, which wrote the activity before it
was lost; the workload is the same in every run)::

    netlist: 825104 instances, 16013 scan flops, traced in 22 s
    PASS chain  0 on clk: 988 flops, non-inverting, 1054 bits checked
    ... (17 chains, 16 on clk with 988 or 989 flops, one on ring_clk with 204)
    scan shift: 2042 cycles, bits held for 4, 339 s in all
    SCAN SHIFT PASS
    PASS coef_ready / src_ready / res_valid / res_last: low in reset, known in 200 cycles after reset
    PASS ring_out_valid: low in reset, known in 50 cycles after reset
    FOUR STATE PASS
    PASS slvt share: 691 of 85824 logic cells, 0.8%, limit 35%
    INFO utilization: cells and macros 58.72% of the core, cells 36.52% of the core less the macros
         (14177 um2 of cells, 20884 um2 of macros, 59706 um2 of core)
    PASS utilization: 52.00% of the core at floorplan, target 52% +-1
    PASS keep-out cells: 0 instances overlap it
    FAIL keep-out signal wires: 4 M1 to M5 shapes of 85583 routed nets inside, first _042735_ M4 (112.101, 173.760);
         _042735_ M5 (112.416, 173.760); _042735_ M4 (112.405, 173.749); _042735_ M5 (112.405, 173.749)
    PASS keep-out supply wires: 0 M1 to M5 special shapes and vias inside, 85 on M6 and above cross it
    PASS keep-out pins: 0 port shapes on M1 to M5 inside
    floorplan check: 0 failed
    power at 1.00 x virus: 46.251 mW
    VDD 1.25 x: worst   6.74 mV  1.07%, mean   2.18 mV   PASS (limit 3%)
    VSS 1.25 x: worst   9.94 mV  1.58%, mean   2.94 mV   PASS (limit 3%)
    VDD 1.00 x: worst   5.40 mV  0.86%;  VSS 1.00 x: worst   7.95 mV  1.26%  (reported only)

The keep-out miss is one net, ``_042735_``, whose M4 and M5 wire and via
reach 0.01 to 0.02 um over the keep-out's north-west corner (112.428,
173.770): the router let a wire end inside the routing blockage by less
than a wire width. It stands open in ``signoff/pending``.

The IR maps of both rails at both levels are ``doc/images/ir_vdd_100.png``,
``ir_vdd_125.png``, ``ir_vss_100.png`` and ``ir_vss_125.png``, and the
instance power map is ``doc/images/power_map_routed.png``, all drawn by
``scripts/ir_map.py`` and ``scripts/power_map.py`` from this run.

.. image:: ../doc/images/power_map_routed.png

Where the tile runs hottest
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/power_map.py`` on the power-virus instance power of the routed
tile (46.18 mW, 60.5% of it in the SRAMs' Liberty power)::

    power map: hottest 25 um window (all) centred at (147.5, 207.5) um, 3.746 mW
    power map: hottest 25 um window (cells) centred at (122.5, 132.5) um, 0.945 mW
    power map: cells power within 5 um of the keep-out 0.752 mW
    power map: keep-out centre at (124.9, 161.3) um

The hottest 25 um window of standard cells lies directly south of the
keep-out, in the same middle channel: its centre is 28.8 um below the
keep-out's centre, so the two windows are 3.8 um apart. With the SRAMs
counted, the hottest window is in the north strip between the two stores,
46 um north of the keep-out. So the keep-out sits next to the hottest
standard-cell area, not on it, and not at the hottest point of the tile.
Whether that is close enough for the thermal monitor is for the chip's
thermal plan to say; the row ``keepout_place`` stays open with these
figures.

Clock tree on the extracted layout
----------------------------------

``make check-clock`` (``scripts/clock_report.tcl`` at SS, TT and FF with the
sign-off run's extraction of each corner, then ``scripts/check_clock.py``)::

    PASS clk insertion at ss: flops 368.3 to 538.3 ps, mean 443.6, SRAM pins up to 365.7, limit 550 ps
    FAIL clk spread at ss: 170.0 ps over 15815 flops, limit 100 ps
    PASS ring_clk insertion at ss: flops 182.6 to 200.8 ps, mean 192.2, limit 550 ps
    PASS ring_clk spread at ss: 18.2 ps over 210 flops, limit 100 ps
    PASS clk SRAM pins at ss: 10 of 10 pins, -108.2 to -77.9 ps from the flops' mean, limits -150 and +0 ps
    PASS clk SRAM pins at tt: 10 of 10 pins, -81.8 to -51.6 ps from the flops' mean
    PASS clk SRAM pins at ff: 10 of 10 pins, -67.5 to -37.6 ps from the flops' mean
    FAIL clk setup skew at ss: -71.5 ps worst over 774 paths, u_sequencer.writeback_lane[0]_reg/CLK to
         u_vector_store.gen_store[1].data[47]_reg/CLK, limit -50 ps
    PASS ring_clk setup skew at ss: -13.0 ps worst over 377 paths, limit -50 ps
    FAIL clk hold skew at ff: +59.3 ps worst over 1000 paths, bank_read_lanes[4]_reg/CLK to
         gen_lane[4].u_lane.bank_read_reg/CLK, limit +50 ps
    PASS ring_clk hold skew at ff: +12.6 ps worst over 377 paths, limit +50 ps
    clock check: 3 failed (clk spread at ss, clk setup skew at ss, clk hold skew at ff)

Insertion now passes on extracted wires (the placement estimate had read 565
ps); the spread of the register tree's flops, 170 ps, is still the tree
builder's coarse balance of gated against free branches, and is open.

Whole sign-off run on the routed layout
---------------------------------------

A first attempt was started by ``make -n signoff``, whose recipe line calls
``$(MAKE)`` and so runs even under ``-n``; its output went into ``head``,
and it ended without writing ``report.json``. The run that counts is
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10 NUM_THREADS=4`` on
the flow of 912d3f8 with every stage up to date (58 minutes for the
sign-off part), which also wrote ``runs/signoff.csv``. Its lines, cut to
the first failing item of each check::

    PASS  lock, design, size, structure, bench, coverage, crossings, equiv, gatesim (24 of 24),
          mutants, placement, grid, rtl, macros, goals
    N/A   rebuilt, frozen, antenna, levels, faults
    OPEN  lvs          6 of 7 items passed: 1260 shorts: _003505_ to net11964 to ring_clk,
                       VDD to VSS to _000224_ to _002056_, ...  (0 of 85590 nets open)
    OPEN  routing      4 of 39 items passed: rules/Lef58EolKeepOut/M2: 5712 ..., 1842 shorts;
                       0 of 85588 signal nets open
    OPEN  slack        30 of 36 items passed:
            hold/func/SS: -0.009249 ns, u_coef_load.beat_data[61]_reg/QN to
                 u_lookup.gen_converter[1].gen_entry[5].data[1]_reg/SI; 11 of 33080 endpoints miss, by 0.03483 ns in all
            hold/func/TT: -0.005155 ns; 6 of 33080 endpoints miss, by 0.01404 ns in all
            hold/func/FF: -0.005217 ns, u_coef_load.beat_data[29]_reg/QN to u_coef_load.entry_data[29]_reg/D;
                 42 of 33080 endpoints miss, by 0.07244 ns in all
            (the same in shift)
    OPEN  electrical   7 of 13: slew/func/SS: 13 pins over; worst u_source_in.beat_data[116]_reg/SI 0.2354 ns
    OPEN  clocks       11 of 16: port_skew/func/SS/clk: 0.091436 ns (at most 0.05); slew/func/TT: 79.8 ps
                       (at most 60), 190 of 16025 pins over
    FAIL  drc          3 of 20 items passed: 17 rules with 254 markers (V4.S.1-2-3 68, M4.AUX.3 52,
                       M4.S.1 50, M4.S.2 46, ...); the deck ran on 135 of the die's 675 windows;
                       104902 markers lie in 18 rules that stock blocks break too, and are not judged
    FAIL  power, ir, corners, parasitics, sdc, constrained, exceptions, record:
                       nothing fails under the pending row: remove the row
    figures: ... cell_area_um2=14177 wire_length_um=6.2101e+05 power_mw=75.509 period_ns=1
             setup_slack_ns=0.018655 hold_slack_ns=-0.009249 timed_endpoints=66536 ...
    SIGNOFF FAIL ssn_tile (not signed off): 15 passed; failed: power, ir, drc, corners, parasitics, sdc,
          constrained, exceptions, record; open: routing, lvs, slack, clocks, electrical

Slack by mode and corner (sign-off's worst paths; TNS is 0 wherever setup
is met):

==========  ==========  ==========  ===========  =====================
Mode        Corner      Setup WNS   Hold WNS     Hold misses (sum)
==========  ==========  ==========  ===========  =====================
func        SS          +18.7 ps    -9.2 ps      11 (-34.8 ps)
func        TT          +172.9 ps   -5.2 ps      6 (-14.0 ps)
func        FF          +248.5 ps   -5.2 ps      42 (-72.4 ps)
shift       SS          +687.9 ps   -9.2 ps      11 (-34.8 ps)
shift       TT          +780.9 ps   -5.2 ps      6 (-14.0 ps)
shift       FF          +829.7 ps   -5.2 ps      42 (-72.4 ps)
==========  ==========  ==========  ===========  =====================

Sign-off's ``power`` gives 75.51 mW on the power-virus run at SS, and its
``ir`` a drop of 2.17% on VDD and 2.31% on VSS at that power, against
2.4% (3% over 1.25), both at the vector stores. ``make ir`` read 46.25 mW
for the same workload, from placement estimates of the wires on the routed
database, so its 1.25 times level (57.8 mW) lies below sign-off's power at
1.0 times and its drops (1.07% and 1.58%) read low. That is a weakness of
the project's IR script, listed here; sign-off's own ``ir`` passes. (The
diagnosis was wrong: sign-off adds the specification's SRAM power on top of
their Liberty power, see ``runs/signoff_clean.rst``, "Power and IR drop".)

``corners``, ``parasitics``, ``power``, ``ir``, ``sdc``, ``constrained`` and
``exceptions`` pass; their pending rows, and the one for ``record``, which
this run has written, were removed afterwards. ``drc`` got a row. The verdict
with the rows as they now stand would be OPEN; that has not been run.

``mutants`` passed with 26 of 30 killed in all and 18 of 20 in control
logic, and listed these survivors; each needs a better test, which has not
been written yet::

    survivor 4 (all): rtl/ssn_lane.sv:265: gen_lane[2].u_lane.row_done stuck at 1 in 'row_done && accumulator_state'
    survivor 9 (all): rtl/ssn_clock_gate.sv:8: ...u_residual_gate.clk inverted at pin CLK of ...u_entry_gate.u_icg
    survivor 15 (all): rtl/ssn_sync.sv:12: u_config.u_ring_reset_sync.second_stage stuck at 1
    survivor 22 (all): rtl/ssn_sequencer.sv:267: u_sequencer.lookup_ready stuck at 1 in 'lookup_ready || lookup_done'
    survivor 103 (control): rtl/ssn_sequencer.sv:542: u_config.ring_read_request inverted as the condition of 'if (ring_read_request) begin'
    survivor 104 (control): rtl/ssn_vector_store.sv:113: u_vector_store.collision[0] stuck at 0 in '!collision[store]'

What this run did not do
------------------------

- Detailed routing did not converge; the layout has 1,842 shorts and
  12,007 router-rule markers. No run found why a pass costs 12 CPU hours.
- The ECO stage (``flow/eco.tcl``, ``make eco``) has not run, so the hold,
  slew and clock-slew misses above are from global-route repair alone.
- The project's checks after ``signoff run`` inside ``make signoff`` were
  not waited for; the figures above are from the same checks run one by one
  on the same final layout (``check-clock`` with this run's extraction).
- DRC judged 135 of 675 windows.
