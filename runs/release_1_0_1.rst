Release 1.0.1 of ssn_tile
=========================

Release 1.0 signed off on the fifth whole run's own build folder, after its
views had been renewed from that folder, and a clean checkout of it failed
``slack`` and ``rebuilt`` (runs/release_1_0.rst). Release 1.0.1 makes the
released design sign off as it stands from a clean checkout. The RTL is
the same as release 1.0's (frozen at 5323fc4, with the descriptor table of
aa75147), and no target or margin was relaxed.

Release 1.0.1 is declared on commit 637ee92 and the documents that follow
it. Commit 637ee92 adds to 3ae2a7e only run A's hand-off views
(``views/``), its record of figures (``runs/signoff.csv``), a comment in
``flow/back.mk`` and documents; no input of any stage changed.

What changed
------------

- The repair after the tree legalizes and mirrors in a session of its own
  (``flow/cts_place.tcl``). Two runs had parted there, in the orientation
  of a few cells, and everything after followed (runs/repeatability.rst).
- Each scan chain visits its flops by clock subtree, from the latest clock
  to the earliest, and scan_en is a designed tree (runs/scan_tree.rst): the
  hold buffers before routing fell from 3,228 to 1,279, of them on scan
  hops from 2,042 to 58.
- The ECO repairs hold to 4 ps, the stated sign-off margin of 2 ps plus the
  measured gap between the ECO's figure and sign-off's, with room
  (runs/eco_stage.rst).
- The hand-off views and the project's checks run three at a time, and
  ``make scan-report`` reports the scan hops and the scan_en slew.

The two whole runs
------------------

Run A (runs/signoff_run_6.rst): ``make signoff SIGNOFF_FLAGS=--record
ROUTE_THREADS=14 NUM_THREADS=8`` of a clean checkout of 3ae2a7e with an
empty build folder, 22:07 to 23:36 on 2026-12-22. Its sign-off passed 28
items and failed ``rebuilt`` alone, against release 1.0's views. Its views
and record were committed (637ee92).

Run B (runs/signoff_run_7.rst): ``make signoff ROUTE_THREADS=14
NUM_THREADS=8`` of a clean checkout of 637ee92 with an empty build folder,
23:31 on 2026-12-22 to 01:13 on 2026-12-23 (1 h 42 min). ``make`` ended
with status 0: sign-off gave **SIGNOFF PASS**, 30 checks, ``rebuilt`` with
0 differing Liberty entries and ``record`` with every figure equal to run
A's, and every project check passed. Every stage database equals run A's
byte for byte (runs/repeatability.rst).

The release sign-off
--------------------

``signoff run signoff/ssn_tile.toml -j 7 --release -D
build=<run B's build folder>`` in a clean clone of 637ee92, from 01:06 to
01:24 on 2026-12-23, after run B's own sign-off had passed:

Verdict **SIGNOFF PASS** at ``ssn_tile``: 30 checks pass, none fails or is
open; frozen, antenna, levels and faults do not apply. ``signoff/pending``
is empty. The lines of its summary::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  design       14 of 14 items passed, 30 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  bench        16 of 16 items passed, 67 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    6 of 6 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  coverage     3 of 3 items passed, 129 s
    PASS  placement    4 of 4 items passed, 184 s
    PASS  grid         7 of 7 items passed, 256 s
    PASS  lvs          7 of 7 items passed, 300 s
    PASS  gatesim      24 of 24 items passed, 399 s
    PASS  macros       11 of 11 items passed, 410 s
    PASS  power        4 of 4 items passed, 446 s
    PASS  parasitics   3 of 3 items passed, 530 s
    PASS  electrical   13 of 13 items passed, 530 s
    PASS  slack        36 of 36 items passed, 531 s
    PASS  corners      11 of 11 items passed, 531 s
    PASS  ir           2 of 2 items passed, 660 s
    PASS  rtl          6 of 6 items passed, 743 s
    PASS  exceptions   3 of 3 items passed, 943 s
    PASS  constrained  19 of 19 items passed, 943 s
    PASS  clocks       16 of 16 items passed, 943 s
    PASS  sdc          21 of 21 items passed, 944 s
    PASS  drc          3 of 3 items passed, 988 s
    PASS  routing      6 of 6 items passed, 993 s
    PASS  mutants      2 of 2 items passed, 1009 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ssn_tile: 30 passed; not applicable: frozen, antenna, levels, faults

What is signed off
------------------

Every item of sign-off for ``ssn_tile``, both modes at SS, TT and FF, with
the figures of runs B and A (runs/signoff_run_7.rst, runs/signoff_run_6.rst):

- setup +26.8 ps at SS in ``func`` (TNS 0); hold +14.2 / +9.9 / +3.3 ps
  at SS / TT / FF, each above the stated 2 ps; the ECO's target 4 ps, its
  own figure +4.0 ps at FF, sign-off's +3.3 ps (gap 0.7 ps);
- hold buffers: 1,279 before routing (3,228 in release 1.0), 58 more by the
  ECO; on scan hops 58 after global route and 76 in the final layout;
- worst scan_en slew 97.0 / 80.1 / 75.7 ps at SS / TT / FF on sign-off's
  extraction (193.7 and 197.1 ps at SS and FF in release 1.0); the worst
  slew of the layout is 191.1 ps at SS, on a scan hop's SI pin;
- clocks: port registers within 37.9 / 28.7 / 26.1 ps of their mean,
  clock-pin slew 41.1 ps at TT;
- routing: 7 detailed-route passes (14,728 violations after the first), 6
  ECO-route passes, 0 opens, 0 shorts, 0 violations; DRC clean in the judged
  rules on 135 of 675 windows; LVS 0 shorts, 0 opens;
- power 82.07 mW at virus power, sign-off IR VDD 1.72%, VSS 2.21% (limit
  2.4%); ``make ir`` at 1.25 times VDD 1.44%, VSS 2.01% (limit 3%);
- ``rebuilt``: the committed LEF and Liberty equal run B's, 0 entries
  differing.

The project's own checks of run B pass: ``scan-shift`` (17 chains),
``four-state``, ``ir``, ``check-layout`` (SLVT 0.6%, outline, keep-out),
``check-clock`` and ``check-floorplan``.

Open items and weaknesses
-------------------------

No item of sign-off is open. What the figures do not show:

- Repeatability rests on two whole runs and the stage repeats, at the
  pinned thread counts on one machine. The hand-off SDC files of the two
  runs hold the same lines, two of them in another order, and the GDS files
  differ in their dates.
- The worst slew, 191.1 ps at SS against 200, is on a scan hop's SI pin:
  the chains are 63% longer flop to flop than in release 1.0.
- Hold at FF keeps 3.3 ps; the ECO does not load TT.
- SRAM timing views are typical only and SRAM power rests on the
  specification's figures, so paths through the macros, power and IR are
  estimates. ``drc`` judges 135 of 675 windows. No fault coverage is known
  beyond the scan-shift simulation; two tiles that feed each other were not
  simulated. Mutant 104 survives with an argument, not a proof.

Continuous integration
----------------------

``.ci/run`` on a clean clone of 0e86eff, with an empty HOME, at the lowest
priority beside run B, passed in 625 s (23:55 on 2026-12-22 to 00:06 on
2026-12-23), and again on a clean clone of 83f39ec, alone on the machine, in
498 s (01:27 to 01:36). Later commits change records, the README, the integration
notes, the views' notes, the pictures, ``scripts/signoff_summary.py`` (a
reader of sign-off reports that no target runs) and the message with which
``scripts/scan_hops.tcl`` stops on a database without stitched chains; the
commits after 83f39ec change documents only.
