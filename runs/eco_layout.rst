Layout of the delivery partition's ECOs
=======================================

The layout stage of the two functional ECOs (``flow/eco``) was developed on
a copy of run 31's routed delivery partition, since run 35 was still being
built. It finds the patch by function: every net of the database and of a
structural netlist of each revision gets a signature over 2,048 random
patterns, and endpoints whose signatures differ are patched
(``flow/eco/README.rst``).

For ECO 1 on that copy, the comparison and patch converge, and every
endpoint of the database then agrees with the changed netlist::

    ECO compare: 8673 endpoints, 375 changed, 10219 cells protected
    ECO round 2: 707 cells added, 339 pins rewired, 56 cells removed, 0 endpoints left

The patch is far larger than the 300 cells that an ECO may add or move.
Synthesized alone, ECO 1 adds about 36 cells, so the substitution and
rectification rounds copy much more of the structural netlist than the
change needs; this is the first thing to shrink.

The first full try stopped on a missing net in the stage script. The second
ran for 66 minutes and stopped in detailed routing with ``DRT-1231`` (a pin
without an access point, on ``g_slice[1].u_fifo.g_entry[3].word[85]/D``)
with 751 violations left. The third destroys the wires of the touched nets
and of 4,698 nets on the cells beside the new ones, and was still in
detailed routing at the end of this work. No ECO revision has been routed,
signed off or handed off, and ECO 2 has not been laid out.
