Clock tree with SRAM trunks and chains in arrival order
=======================================================

The first tree (``runs/cts_grt.rst``) needed 14,232 hold buffers. Most hold
misses before repair were on two kinds of endpoint, counted here on the
placed database of the CI build of 0c982c0 with the stock tree (run a) at FF
with placement parasitics::

    SI pins of scan flops   2,867 endpoints, TNS -41.7 ns
    SRAM inputs               469 endpoints, TNS -55.0 ns
    D pins                    340 endpoints, TNS -18.1 ns

Cause
-----

The chains were stitched by location before the tree existed, so a shift
often went from a flop clocked late to a neighbour clocked up to 200 ps
earlier. Flop insertion at SS spread from 400 to 607 ps, with the latest
flops on two leaves at the south edge beside the banks. The SRAM clock
buffers hung below those leaves' parents and clocked the SRAMs 31 to 143 ps
after the flops' mean, while the 50 ps hold of their inputs counts from the
registers that feed them, several of which sit on gated branches that arrive
40 ps early (``local_address`` behind the lane's command gate)::

    gen_lane[5].u_lane.local_address[3]_reg/CLK   239.5   (FF)
    gen_lane[5].u_lane.u_bank.u_macro/clk         286.8
    library hold time                              50.0
    slack (VIOLATED)                              -54.2

``-balance_levels`` is obsolete in this OpenROAD (CTS-0132) and changed
nothing.

Fix
---

Two steps now follow the tree in ``flow/cts.tcl``. ``flow/scan_order.tcl``
stitches each chain again, with the same flops, latest clock first in bands
of 10 ps at SS, walking each band up or down its strip, so that a shift goes
from a later clock to an earlier one. Chain wire grew from 1.4 to 3.4 mm a
chain to 3.0 to 6.4 mm. ``flow/macro_clock.tcl`` gives the north SRAMs and
the south SRAMs a trunk buffer each, fed from the root's delay chain at the
latest stage that still clocks every SRAM 40 ps at SS before the earliest
register that drives its inputs. Moving each SRAM buffer up the register
tree was tried first and failed, because the wire to a far buffer cost more
than the levels it skipped (pins at 429 to 504 ps against targets of 386 to
414 ps).

A combined setup and hold repair then stopped with RSZ-0064 at -62 ps (FF)
with 625 hold endpoints left, and a hold-only repair after it finished them
(+897 buffers, +5.0 ps). Both calls are now in ``flow/cts_repair.tcl`` and
``flow/global_route.tcl``.

==============================  ============  ============  ============
Hold misses before repair (FF)  run a         run d         5323fc4
==============================  ============  ============  ============
SI pins                         2,867         1,218
SRAM inputs                     469           271
D pins                          340           414
TNS                             -115 ns       -31.9 ns
Hold buffers after repair                     7,796         8,433
==============================  ============  ============  ============

Runs a and d are the tree stage alone on the placement of 0c982c0, counted
by ``scripts/hold_endpoints.tcl``; 5323fc4 is the tree and repair stages of
``make cts`` on the placement of that commit::

    cts_pre_repair: ss WNS -412.7 TNS -49063.9 hold -149.2; ff WNS 78.4 TNS 0.0 hold -128.8
    cts: ss WNS 1.1 TNS 0.0 hold 2.6; ff WNS 214.3 TNS 0.0 hold 1.2; cells 83296, area 13988.4 um2, SLVT 0.8%, hold buffers 8433

The trunks put the SRAM pins at 314 ps (north) and 340 ps (south) at SS,
against targets of 424 and 401 ps, because the root's delay chain ends
there. The spread of flop insertion is still set by the tree builder's
balance of gated against free branches.
