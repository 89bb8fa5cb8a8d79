Keep-out routing obstruction
============================

The keep-out of the thermal and process monitor, 25 x 25 um at
(112.428, 148.770) um, is a hard placement blockage with routing
obstructions on M1 to M5 (``flow/macros.py``). The obstructions were the
keep-out's own box, and the layout check of the second clean sign-off run
found 27 M1 to M5 shapes of routed nets inside it, along its north edge.

The shapes inside
-----------------

All 27 belong to ``net4483``, on the final database of that run. They are
six V4 and V5 stacks (``VIA45``, ``VIA56``) with their M4 and M5 pads, in
pairs at x = 115.7, 119.7 and 123.7 um, reaching 0.25 to 0.28 um inside the
north edge. The layout check counts a via once on each of its layers, so the
21 shapes give 27 entries. The router's own report lists every one of them
as a short against the obstruction::

    Short M5 (115.68, 173.493, 115.704, 173.581) obstruction: ... net:net4483
    Short M4 (119.64, 173.52, 119.784, 173.544) obstruction: ... net:net4483

The same report also flags metal spacing and end-of-line spacing against the
obstruction, for example 16 M5 wire ends 0.055 um short of its south edge.
The router therefore treats the obstruction as metal of no net, with
shorts and spacing checked. A converged route, with no markers left,
would have kept its metal out of the old obstruction and so out of the
keep-out. The 27 shapes are violations left by the route that was stopped
after its first pass, and the margin below would not have removed them,
since they reach four times deeper than it.

Obstruction margin
------------------

Each obstruction now reaches past the keep-out by a margin of its own
layer, so that a wire whose center line ends on the obstruction's edge
keeps its half width, the enclosure of a via landed there and its
end-of-line keep-out outside the keep-out. The figures are the technology
LEF's:

=====  ==========  ======================================  =========  ======
Layer  Half width  End-of-line keep-out or end-to-end      Enclosure  Margin
=====  ==========  ======================================  =========  ======
M1     9 nm        31 nm (EOLKEEPOUT forward extension)    2 nm       42 nm
M2     9 nm        31 nm (ENDTOEND, EOLKEEPOUT)            5 nm       45 nm
M3     9 nm        31 nm (ENDTOEND, EOLKEEPOUT)            8 nm       48 nm
M4     12 nm       48 nm (EOLKEEPOUT forward extension)    11 nm      71 nm
M5     12 nm       48 nm (EOLKEEPOUT forward extension)    11 nm      71 nm
=====  ==========  ======================================  =========  ======

The enclosures are those of the platform's default vias at each layer's
ends (``VIA12`` to ``VIA56``).

Rows stop short of the widest obstruction by a further 0.095 um, the
0.072 um spacing of a wide M5 strap and its 0.023 um via pad, and a row
with a rail inside that fence is split as well. A first try that cut the
rows at the obstruction alone left the VSS rail 0.11 um above the keep-out
without stacks along the keep-out: the M5 straps from the north now stop
too far up to land on it, and the rail was fed only from the frame straps
at the channel's sides. ``make ir_grid`` then read 1.61 mV on VSS with the
straps ideal, at (124.5, 173.88) um, against 1.27 mV. With the fence that
row is split too, and the figure is 1.27 mV again. The fence costs 1,223
sites of 4.05 million (18 um2).

Floorplan run
-------------

The floorplan, scan swap, grid and grid-only IR stages ran from
``synth.v`` of the second clean sign-off run, with both this change and the
rail via pitch of the record "Rail vias: a sparser V1 cut pitch on the M1
and M2 rails", from the working tree over commit 4991841 at 2 threads
(``make -o BUILD/synth.v pdn``). The
obstructions in ``2_floorplan.odb`` and ``3_pdn.odb``, in um:

=====  =====================  =====================
Layer  Lower left             Upper right
=====  =====================  =====================
M1     (112.386, 148.728)     (137.470, 173.812)
M2     (112.383, 148.725)     (137.473, 173.815)
M3     (112.380, 148.722)     (137.476, 173.818)
M4     (112.357, 148.699)     (137.499, 173.841)
M5     (112.357, 148.699)     (137.499, 173.841)
=====  =====================  =====================

The placement blockage stays at the keep-out, (112.428, 148.770) to
(137.428, 173.770). The rows beside it now end at 112.212 um and start at
137.646 um, and the nearest row spanning it starts at 174.150 um above and
ends at 148.500 um below. pdngen kept every frame strap, and
``check_power_grid`` found every shape of VDD and VSS connected. The
grid-only IR stage read 5.57 mV on VDD and 8.81 mV on VSS.

What is open
------------

The floorplan check of CI still requires each obstruction to equal the
keep-out's box, and on this database it fails with ``routing blockage on``
and no layers listed. It must accept obstructions on M1 to M5 that contain
the keep-out. No placement or route has run with the new obstructions, so
whether a converged route now stays clear is still to be seen, and the
keep-out signal wires stay an open item until then.
