Slice floorplan from its data flow
==================================

The first slice layout (run 30) stacked the four ring macros in two columns
against the west edge, with their pins facing an 18 um channel that ended on
the clock and control pins of the south edge. Global routing needed 40
extra iterations, detoured the clock and signals, and setup fell from
-22.6 ps on estimated wires to -527.2 ps on the global routes.

The floorplan was drawn again from the data flow (``doc/spec.rst``,
Floorplan). Entries enter on the south edge and are written into ring macros
0 to 2, and the pick reads them into the output register, which drives the
north edge. The five macros now stand in one row against the north edge.
The flow map and macros 3, 2 and 1 face east into channels of their own
that open south onto the logic, and macro 0 stands in MX against the
north-east corner, so that macros 1 and 0 face one 46.4 um output channel
under the output pins. The clock and core reset pins sit in the middle of
the south edge between the two halves of the enqueue bus, the ring input at
the west end and the ring output at the east end.

A first draft stood all five macros in a row from the west, with macro 0
facing 28 um of output room at the east end. A review of its placement
found 91 of the 193 output flops and 53 of the output port buffers pulled
west across macro 0, and 195 of the 495 overflowed tracks of a first global
routing pass over macros 1 and 0 (``doc/design_review.rst``, R19). That
led to the output channel. A placement region that held the output register
in the channel stopped detailed placement (``DPL-0036``), because the port
buffers inside the region had nowhere to go within reach, so the channel
holds the register by its macros and pins alone.

Run 33 is the placement of the final floorplan (commit of this record), at
8 threads in a build folder of its own. Run 34 is a global route of that
placement before the clock tree, with the flow's layer adjustment of 0.25,
to judge the floorplan::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 3/100
    Total          2085579        743125           35.63%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 534795 um
    worst slack max -50.63

===============================================  ===============  ===============
Slice, frozen RTL                                Old floorplan    This floorplan
===============================================  ===============  ===============
Placed setup WNS, ideal clocks (ps)              -22.6            -27.7
Placed setup TNS (ns)                            n/a              -1.3
Global route before the tree, WNS (ps)           -496.8           -50.6
Extra global routing iterations                  17 (40 in flow)  3
Global route wirelength (um)                     593,668          534,795
===============================================  ===============  ===============

The old floorplan's global-route figures come from the same probe on the
run 30 placement. The route map of this probe showed the remaining crowding
in the pick and consumer logic in the middle of the slice, at up to 119% of
the tracks, and none at the macro pin edges or channel mouths. The map in
``camas_slice_route_map.png`` (``make route-map``: guides per gcell against
the tracks, averaged over 2 um) is that of run 36's global route stage,
after the clock tree and its repairs, where the middle reaches 126%. That logic
is dense in its own right, so the next lever there is placement density,
not the floorplan. Not yet judged here: the clock tree, the routed
detours and the detailed route, which the next runs of the slice show.

Placement density
-----------------

Run 39 placed the same floorplan at a global placement density of 0.52 in
place of 0.60, to spread the pick and consumer logic of the crowded middle,
and routed it globally as run 34 did. It made the slice worse on every
count, so the density stays at 0.60:

=====================================  =========  =========
Slice placement density                0.60       0.52
=====================================  =========  =========
Placed setup WNS (ps)                  -27.7      -126.2
Placed setup TNS (ns)                  -1.3       -24.6
Placed cells                           55,996     57,296
Extra global routing iterations        3          4
Global route wirelength (um)           534,795    572,137
=====================================  =========  =========
