Release 1.0 of ssn_tile
=======================

Release 1.0 is declared on commit 51ab917 and the documents that follow it.
Its layout is that of the fifth whole sign-off run, ``make signoff
SIGNOFF_FLAGS=--record`` of a clean checkout of 2a02b7d
(runs/signoff_run_5.rst). Commit 51ab917 adds to 2a02b7d only that run's
hand-off views (``views/``), its recorded sign-off figures
(``runs/signoff.csv``) and the records; no input of any stage changed, so
``make signoff`` of a clean checkout of 51ab917 with that run's build
folder reuses every stage by its content stamps.

The release sign-off
--------------------

``signoff run signoff/ssn_tile.toml -j 7 --release -D build=build/ssn_tile``
in a clean clone of 51ab917 whose build folder was the fifth run's, from
17:04 to 17:41 on 2026-12-22 (``--release`` cannot be given with
``--record``, so the figures of the record come from the fifth run's own
sign-off on the same layout):

Verdict **SIGNOFF PASS** at ``ssn_tile``: 30 checks pass, none fails or is
open, and ``record`` finds the figures equal to ``runs/signoff.csv``.
The lines of its summary::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  design       14 of 14 items passed, 70 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 119 s
    PASS  crossings    6 of 6 items passed, 217 s
    PASS  coverage     3 of 3 items passed, 225 s
    PASS  equiv        6 of 6 items passed, 230 s
    PASS  placement    4 of 4 items passed, 411 s
    PASS  lvs          7 of 7 items passed, 594 s
    PASS  grid         7 of 7 items passed, 667 s
    PASS  power        4 of 4 items passed, 912 s
    PASS  gatesim      24 of 24 items passed, 929 s
    PASS  parasitics   3 of 3 items passed, 944 s
    PASS  electrical   13 of 13 items passed, 945 s
    PASS  slack        36 of 36 items passed, 953 s
    PASS  corners      11 of 11 items passed, 955 s
    PASS  macros       11 of 11 items passed, 1024 s
    PASS  rtl          6 of 6 items passed, 1132 s
    PASS  ir           2 of 2 items passed, 1443 s
    PASS  exceptions   3 of 3 items passed, 1848 s
    PASS  clocks       16 of 16 items passed, 1849 s
    PASS  constrained  19 of 19 items passed, 1849 s
    PASS  sdc          21 of 21 items passed, 1850 s
    PASS  routing      6 of 6 items passed, 2131 s
    PASS  mutants      2 of 2 items passed, 2156 s
    PASS  drc          3 of 3 items passed, 2165 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ssn_tile: 30 passed; not applicable: frozen, antenna, levels, faults

The fifth run's own sign-off, on 2a02b7d, had failed only on ``rebuilt``:
its views differed from the fourth run's then committed (346 to 431
Liberty entries a corner), because the detailed route did not repeat
exactly. ``signoff/pending`` is empty.

What is signed off
------------------

Every item of sign-off for ``ssn_tile``, both modes (``func``, ``shift``)
at SS, TT and FF, with the figures of runs/signoff_run_5.rst:

- setup +19.1 ps at SS in ``func`` (TNS 0), hold +8.2 / +4.1 / +0.4 ps at
  SS / TT / FF;
- clocks: port registers within 31.5 / 21.6 / 18.8 ps of their mean,
  clock-pin slew 40.4 ps at TT; no slew or load over a limit;
- routing 0 opens, 0 shorts, 0 violations; DRC clean in the judged rules;
  LVS 0 shorts, 0 opens;
- power 82.04 mW at virus power, IR VDD 1.72%, VSS 2.20% (limit 2.4%);
- the hand-off views equal the rebuilt ones (``rebuilt``), and the
  netlist, RTL, bench, mutant, coverage, constraint and structure checks.

The project's own checks of the same run pass: ``scan-shift`` (17 chains),
``four-state``, ``make ir`` at 1.25 times virus power (VDD 1.46%, VSS
2.01%, limit 3%), ``check-layout`` (SLVT 0.7%, outline, keep-out),
``check-clock`` and ``check-floorplan``.

Open items and weaknesses
-------------------------

No item of sign-off is open. What the figures do not show:

- Hold at FF has 0.4 ps to spare, on a scan hop
  (``gen_lane[5].u_lane.accumulator_carry[21]_reg`` to
  ``u_result_out.gen_buffer[1].gen_slot[14].value[25]_reg/SI``): the ECO
  repairs to 1 ps, and sign-off's view takes most of it back. A clean
  checkout of the release missed hold there by 0.18 ps (below).
- The detailed route does not repeat exactly at a fixed thread count (the
  fourth and fifth runs' first passes: 14,397 and 14,329 violations with
  the same inputs), so a new whole run gives other wires and Liberty views,
  and ``rebuilt`` then fails until ``make views`` renews them.
- SRAM timing views are typical only and SRAM power rests on the
  specification's figures: every path through a bank or store, and the
  power and IR figures, are estimates.
- ``drc`` ran the kit's deck on 135 of the die's 675 windows and does not
  judge the 109,941 markers in the 17 rules that stock blocks also break.
- No test patterns beyond the scan-shift simulation were generated, and no
  fault coverage is known. Two tiles that feed each other were not
  simulated.

A clean checkout does not sign off
----------------------------------

The verdict above was given on the fifth run's own build folder, after its
views had been renewed from that folder. It does not hold for a clean
checkout of the release. ``make signoff ROUTE_THREADS=14 NUM_THREADS=8`` in
a clean clone of eaf8d1c with an empty build folder, from 18:40 to 20:15 on
2026-12-22, gave **SIGNOFF FAIL**, 27 checks passed:

- ``slack`` failed on hold in both modes at FF, -0.18 ps, on the scan hop
  from ``u_result_out.gen_buffer[0].gen_slot[11].value[15]_reg/QN`` to
  ``u_result_out.gen_buffer[1].gen_slot[7].value[25]_reg/SI`` (1 of 31,287
  endpoints);
- ``rebuilt`` failed on the three Liberty views, which differed from the
  committed ones in 71 (FF), 80 (TT) and 138 (SS) entries.

Every other item passed, ``record`` included, and so did every project
check. The run matched the fourth and fifth runs in every figure up to
global route, and then took another course in the detailed route (first
pass 14,425 violations). The cause is in runs/repeatability.rst: the runs
had parted already at the repair after the tree, in the orientation of a few
cells. Release 1.0.1 (runs/release_1_0_1.rst) is the release made to sign
off from a clean checkout.

Continuous integration
----------------------

``.ci/run`` on a clean clone of 0a7b62f beside the lock folder, with an
empty HOME, passed in 17 min 6 s (17:43 to 18:00 on 2026-12-22).
