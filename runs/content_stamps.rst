Content stamps in the make files
================================

Until commit e3c46ba every stage depended on its scripts by file date. A new
clone gives every file a new date, so a build folder kept outside the
checkout was rebuilt from synthesis, and a later run could not go on from
the stages that an earlier one had finished.

Each stage now depends on a stamp of every committed file it reads
(``$(call stamp,FILES)``, the file's SHA-256 hash in ``$(BUILD)/stamps``)
and on a stamp of the settings it reads (``$(call settings,STAGE,NAMES)``).
The stamps are renewed while make reads the rules, and a stamp's file is
rewritten only when the hash or a value differs, so make sees a newer
prerequisite only after a real change. ``make -n`` and ``make -q`` write no
stamp. A new stamp takes the file's own date, and a new settings stamp is
dated 1970, so a build folder from before the stamps is not rebuilt. The
installed tools, the PDK, the make files themselves, ``BUILD`` and the
thread counts are not stamped. Every logged stage also records its start,
end and wall seconds, and ``make signoff`` collects them in
``reports/stage_times.txt``.

Test
----

The stages through the grid were built in one clone at 2 threads
(synthesis 120 s, floorplan 15 s, macros 3 s, pins 2 s, taps 2 s, scan swap
4 to 6 s, grid 157 to 168 s, bumps 2 to 3 s). ``make -q`` then gave, for the
same build folder (1 means out of date):

============================================  =====  =========  ====  ====  =======
Case                                          synth  floorplan  scan  grid  bumps
============================================  =====  =========  ====  ====  =======
new clone, make files before the stamps       1      1          1     1
new clone, make files with the stamps         0      0          0     0     0
``flow/scan_swap.py`` content changed         0      0          1     1     1
the same file restored, new date              0      0          0     0     0
``SCAN_MIN_DRIVE=4``                          0      0          1     1     1
``KEEPOUT_SIZE=30``                           0      1          1     1     1
``SUPPLY_VOLTS=0.7``                          0      0          0     0     1
``LANES=7``                                   1      1          1     1     1
thread counts and later stages' settings      0      0          0     0     0
============================================  =====  =========  ====  ====  =======

With the content change, ``make scan`` reran the scan swap alone. A
missing input file stops make with "No rule to make target", which was seen
once with ``flow/clock_gates.tcl`` before it existed.

Later, the tree was rebuilt in a build folder whose synthesis, floorplan,
grid and placement stamps matched, and the whole run from a clean clone
went from global routing into detailed routing after a ``git pull`` that
changed only documents and later stages, without rebuilding a stage.

Not done: a whole ``make signoff`` of six hours or less has not been timed
with the stamps, and the settings each stage stamps are listed by hand, so a
script that starts reading a new variable needs it added to its rule.
