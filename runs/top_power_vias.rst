Top power grid vias
===================

The top has no M5 or M6 straps, because those layers belong to the
partitions, so its rails in the bands join the M7 straps through via stacks
from M2. With pdngen's default arrays each stack put eight V6 cuts at a pitch
of 66 nm on the 0.544 um strap, which leaves 34 nm between cuts where the
kit's deck wants 45 nm (V6.S.1-2-3). The router's checker does not see it, so
the via names were counted in the power grid of the top's floorplan::

    via6_7_544_36_1_8_66_66 6339

With ``-cut_pitch 0.078`` on the M2 to M7 connection the arrays have seven
cuts 78 nm apart, 46 nm between cuts::

    via6_7_544_36_1_7_78_78 6339

==========================  ==================  ==================
Vias                        Default             ``-cut_pitch``
==========================  ==================  ==================
M2 to M7 stacks             6,339               6,339
V6 cuts a stack             8 at 66 nm          7 at 78 nm
V6 spacing                  34 nm               46 nm
==========================  ==================  ==================

The M6 to M7 vias onto the partitions' pins (0.34 by 0.08 um) and the M8 to
M9 vias (0.114 um) had their pitches from the start. A variant with M5 and M6
straps in the bands, like a partition's, was also built on the same
floorplan. It kept every M1 to M6 supply shape outside the partitions, but
added 12,678 via stacks from M2 to M5 that only reach the bands, so it was
not kept. The deck itself was not run, since there is no GDS yet.
