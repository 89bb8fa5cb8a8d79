Scan chains by clock subtree and the scan_en tree
=================================================

Two findings on the clean checkout of release 1.0 concern scan. Its hold
misses at FF were scan hops between clock taps: the failing hop launched
from a flop clocked at 213.0 ps (tap 39) and captured at one clocked at
273.1 ps (tap 0), bridged by two hold buffers. And scan_en's slew had 1.5%
margin: 197.1 ps at FF against 200 ps on
``u_sequencer.gen_descriptor[2].u_row_gate.u_icg/SE``, at the end of a
distribution that ``buffer_ports`` and ``repair_design`` had built.

Both changes sit in the tree stage (``flow/cts.tcl``), and were judged on one
placed database: the clean clone of eaf8d1c built on this machine
(``3_place.odb``, 20:39 on 2026-12-22), from which the tree stage, the
repair after it and global route ran once with the scripts of eaf8d1c and
once with the new ones (the build folders ``exp`` and ``t5`` of the
experiments).

Chains by clock subtree
-----------------------

``flow/scan_order.tcl`` keeps each chain's flops (16 balanced strips on
``clk``, one chain on ``ring_clk``) and orders them anew once the tree is
built. Each flop's tap is found by walking up its clock path to the first
``clkbuf_tap_N``; the chain visits the tap subtrees in the order of falling
mean clock arrival (SS, placement estimate, after the taps are balanced),
within each subtree the stage-one cells (clock gates and free-flop buffers)
again from the latest to the earliest, and within each cell its flops
nearest first, starting from the end of the previous group. A hop between
subtrees then goes from a later clock to an earlier one. ``SCAN_ORDER =
location`` gives the order of release 1.0 (up the western half of the
strip and down the eastern half).

=====================================  ===================  =================
On one placed database                 location (1.0)       clock subtree
=====================================  ===================  =================
hops between clock nets (17 chains)    11,013               2,534
hops to a clock over 10 ps later (a)   539 (at most 41.3    54 (at most 26.6
                                       ps later)            ps later)
chain wire, flop to flop               41,441 um            67,618 um
cells on scan hops after the repair    1,807 (1,746 hold)   89 (38 hold)
after the tree
cells on scan hops after global        2,110 (2,042 hold)   183 (58 hold)
route and its repair
hold buffers in the design, global     3,228                1,279
route
=====================================  ===================  =================

(a) SS, placement estimate in the tree stage. The location order's count
comes from a third run of the tree stage on the same database with the new
scripts and ``SCAN_ORDER=location`` (41,454 um of chain wire, 11,015 hops
between clock nets).

The chains are 63% longer flop to flop, since a chain now jumps between
subtrees within its strip; the global route's wire grew from 696,218 um to
723,428 um (3.9%) with the scan_en tree below, and stayed without overflow.
The hold buffers on scan hops fell from 2,042 to 58.

The scan_en tree
----------------

``flow/scan_enable_tree.tcl``, sourced in the tree stage once the clock
gates are cloned, takes off the 1,409 buffers that ``buffer_ports`` and
``repair_design`` had put on scan_en and hangs its 16,141 SE pins (14,668
scan flops, 1,473 clock gates and clones) on a designed tree:

- core domain (15,930 pins): leaves of ``BUFx4f`` over at most 24 pins
  within a 30 um half-perimeter (1,061 leaves), first branches of
  ``BUFx12f`` over at most 8 leaves within 60 um (175), then branches of
  two, each midway between its loads, up to one root (111, 64, 32, 16, 8, 4,
  2, 1), behind a buffer at the port;
- ring domain (211 pins): leaves of ``BUFx12f`` over at most 12 pins (32),
  all on one ``BUFx24`` root that the port drives directly.

The ring domain has its own short tree because the constraints bound
scan_en into it to one core period from the port registers' clock: about
215 ps at SS for the tree and the last pin's setup. A single tree over both
domains missed that bound by 189 ps, and a ring tree of three levels behind
the port buffer by 2 ps; the ring tree above met it by 11.2 ps after the
repair (release 1.0's distribution: 6.4 ps). Branches that gathered eight
inputs from anywhere in the core left 190 to 213 ps of slew on the long nets
between the upper levels in the placement estimate at SS; the branches of
two removed that.

Worst slew on the scan_en tree, placement estimate of the global-route
database (``scripts/scan_enable_slew.tcl``):

==========  ====================================  ==============================
Corner      release 1.0's distribution            designed tree
==========  ====================================  ==============================
SS          169.3 ps, an ICG SE pin in lane 3     112.7 ps, the core root's input
FF          163.4 ps, an ICG SE pin in a vector   108.9 ps, the core root's input
            store
==========  ====================================  ==============================

Release 1.0's distribution read 197.1 ps at FF in sign-off's extraction,
where the placement estimate read 103.8 ps on the same pin, so the estimate
does not bound sign-off's figure. The sign-off figures of the designed tree
at every corner are those of ``make scan-report`` in the whole runs
(runs/release_1_0_1.rst).

Sign-off figures
----------------

In runs A and B of release 1.0.1 (runs/signoff_run_6.rst,
runs/signoff_run_7.rst), on sign-off's extraction: the scan_en tree's worst
slew is 97.0 ps at SS, 80.1 ps at TT and 75.7 ps at FF, and 76 hold buffers
lie on scan hops in the final layout (58 after global route, the rest from
the ECO). The price of the longer chains is the worst slew of the layout,
191.1 ps at SS against 200 on a scan hop's SI pin
(``gen_lane[2].u_lane.local_write_data[38]_reg/SI``), and a slew miss of
237 ps on another SI pin before the ECO, which the ECO buffered.

Both report scripts were seen to fail on a bad input:
``scripts/scan_enable_slew.tcl`` stops when the SPEF is missing, and
``scripts/scan_hops.tcl`` stops on a database whose chains are not yet
stitched (global placement), where no SI pin is driven by a scan flop.
