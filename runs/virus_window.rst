Power-virus power over the steps
================================

Sign-off's ``power`` check averaged the activity of the virus run over the
whole simulation, 16,625 ns. Only the seven steps issue, and the first
3,820.5 ns (reset, 960 load beats and 19 ring writes) and the last 2,112.5 ns
(the drain, results, counter checks and quiet end) carry no issue cycle. The
10,584 issue cycles are 63.7% of the run, so the 75.83 mW of the second clean
run understated the power of the virus itself, and the IR drops rested on
that average.

Window
------

The testbench now prints the bounds of the steps as it sees them at the
ports, in simulation time from the start of the run (``timescale`` 1 ns, the
first rising edge of ``clk`` at 0.5 ns)::

    FIGURE virus_from_ns 3820.500
    FIGURE virus_to_ns 14530.500

The first is the rising edge that takes the first beat of source message 1,
which the port accepts only once step 0 has started (interface manual,
section Source port). The second is the rising edge that takes the first
beat of the last result message, which leaves after the last step has ended.
``from_ns`` and ``to_ns`` in the ``[power]`` table of the sign-off
configuration name these two figures, so the window follows the case and the
netlist. The netlist run of sign-off printed the same two times as the RTL
run, and sign-off noted::

    note: activity is counted from 3820.5 to 14530.5 ns of the run's 16625

A probe module around the testbench, not kept in the repository, read the
sequencer's issue signal on the RTL. The first issue cycle starts at
3,820.5 ns, exactly at the window's start, and the last one ends at
14,512.5 ns. The window therefore ends 18 cycles after the last issue, which
covers the multiplier and accumulator drain and the write-back of the last
group. It holds 10,710 cycles, of which 10,584 issue (98.8%).

Sign-off's ``activity/activity.tcl`` holds the toggles of the window only
(``rst_n`` and ``coef_valid`` do not toggle in it, while both did in the
activity of the whole run), so ``make ir`` reads the same window with no
change of its own. ``scripts/power_map.tcl`` now stops when ``rst_n``
toggles in the activity, which marks an activity of the whole run such as
that of the second clean run.

Run
---

On the layout of *Whole sign-off from a clean checkout, second run*, read in
place, with the output in a scratch folder::

    signoff run signoff/ssn_tile.toml -j 3 --only power,ir -D build=<clean run>/ssn_tile --out <scratch>

The run took 17 minutes 13 s, and its checks report 473 s for ``power`` and
1,032 s for ``ir``. It wrote nothing into the clean run's folder. That layout
predates the 32-row descriptor table, and the power check ran the current
testbench and case on its netlist without objection. ``make ir`` then ran on a copy of ``final.odb`` with the
new activity and extraction, on 2 threads beside the sign-off, in 14.5
minutes::

    make ir BUILD=<copy>/ssn_tile SIGNOFF_OUT=<scratch> IR_OUT=<copy>/ssn_tile/ir NUM_THREADS=2 \
        -o <copy>/ssn_tile/final.odb -o <scratch>/activity/activity.tcl

The lines of the window run::

    PASS  power        4 of 4 items passed, 473 s
    PASS  ir           2 of 2 items passed, 1032 s
    drop/VDD  2.1975 % (at most 2.4), 13.8 mV at u_vector_store.gen_store[0].u_store.u_macro (110.776, 215.904)
    drop/VSS  2.3448 % (at most 2.4), 14.8 mV at u_vector_store.gen_store[1].u_store.u_macro (139.18, 215.52)
    ir: cells 25.39 mW, macros 28.00 mW, 0 instances without a power figure set to zero
    VDD 1.25 x: worst   9.43 mV  1.50%, ... at (98.06, 143.37) delaybuf_59_clk  PASS (limit 3%)
    VSS 1.25 x: worst  10.59 mV  1.68%, ... at (117.72, 230.58) FILLER_832_2069  PASS (limit 3%)

Results
-------

Both columns are SS on the same layout and extraction. The first is the
second clean run's sign-off and the ``make ir`` run recorded in *IR hot
spots and the keep-out on the second clean run's layout*.

======================================  ==================  ==================
Figure                                  Whole run           Steps window
======================================  ==================  ==================
averaged over                           16,625 ns           10,710 ns
sign-off power                          75.83 mW            82.25 mW
SRAMs                                   56.17 mW            56.31 mW
clock tree                              7.20 mW             8.38 mW
combinational cells                     7.17 mW             10.65 mW
sequential cells                        5.29 mW             6.91 mW
leakage                                 2.50 mW             2.53 mW
mean toggle rate a ``clk`` cycle        0.119               0.171
sign-off drop, VDD                      13.7 mV (2.17%)     13.8 mV (2.20%)
sign-off drop, VSS                      14.6 mV (2.31%)     14.8 mV (2.34%)
sign-off VSS, scaled by 1.25            18.2 mV (2.89%)     18.5 mV (2.93%)
``make ir`` power, 1.0 and 1.25         47.25, 59.07 mW     53.39, 66.74 mW
``make ir`` VDD at 1.0                  7.22 mV (1.15%)     7.54 mV (1.20%)
``make ir`` VSS at 1.0                  8.22 mV (1.30%)     8.47 mV (1.34%)
``make ir`` VDD at 1.25                 9.03 mV (1.43%)     9.43 mV (1.50%)
``make ir`` VSS at 1.25                 10.27 mV (1.63%)    10.59 mV (1.68%)
======================================  ==================  ==================

The standard cells draw a third more over the steps (19.66 to 25.94 mW in
sign-off, 19.25 to 25.39 mW in ``make ir``). The SRAM power hardly moves,
because the Liberty power of the SRAM views (27.93 mW in both ``make ir``
runs) does not follow their read activity, and the specification's 28 mW is
fixed. Both analyses find their worst points where they were, at the vector
stores in sign-off and at the same two row ends in ``make ir``, and the
drops there rise by 1.1 to 4.4%. Sign-off's VSS drop at virus power stays under
the 2.4% of the sign-off configuration by 0.06 points (0.35 mV), and its
scaled figure leaves the top 0.07 points (0.4 mV) of the specification's 3%.

The hottest 25 um window of standard cells in the power map moves to
(117.5, 125.5) um with 1.497 mW, from (116.5, 133.5) um with 1.031 mW.

Failed and unchecked
--------------------

- ``make ir`` exited with status 2, because its keep-out criterion fails on
  this layout as before (keep-out centre 47.1 um from the peak 50 um window,
  at most 25 um). The floorplan has since moved the keep-out, and no layout
  with it has been routed.
- No layout of the current RTL (32-row descriptor table) has been routed, so
  the window's figures are those of the older netlist.
- The IR maps in the integration notes still show the average over the whole
  run. The window's maps were written beside this run's ``make ir`` output
  only.
- Every figure rests on the SRAM estimates and on activity without cell
  delays, as in the clean run.
