First placement of every level
==============================

The three levels were taken through the flow on the RTL as it then stood,
each partition to ``3_3_detail_place.odb`` and the top on the partitions'
abstracts. Timing is at the slow corner with the level's functional SDC and
ideal clocks.

Sizes against the plan
----------------------

Both partitions came out well above their estimates, the slice by more than
three times, so the strip is almost twice as long as planned.

==================  ================  ==================  =====================
Level               Planned cells     Synthesized cells   Die (um)
==================  ================  ==================  =====================
Queue slice         21,000            69,083              229.0 x 90.7
Delivery partition  19,000            22,486              134.4 x 99.4
Top                 10,000 own        2,765 own           1073.7 x 112.9
==================  ================  ==================  =====================

::

    Partitions: slice 221.832 x 90.720 um, delivery 134.406 x 99.360 um
    Outline: die 1073.736 x 112.860 um, aspect 9.51 to 1

Most of the slice is its 32 queue modules, about 1,440 cells each, and the
consumer table, about 8,600. The floorplan follows the synthesized area as
planned, so the outline will shrink with the RTL. Note that sign-off's size
check allows 1.5 times the limits file's 42,000 cells, and the slice is
above that too.

Slice timing
------------

The slice misses the 1.111 ns period by about 400 ps. Every one of the worst
paths runs from the pick record through the consumer table and the queue
arbitration into a queue's sequence number, through about 37 cells::

    Startpoint: u_pick.record_valid$_SDFF_PP0_
    Endpoint: g_queue[27].u_queue/sequence_number[8]$_SDFFE_PP0P_
    ...
                                -409.4   slack (VIOLATED)

The path is logic depth, not wire, since no stage on it takes more than
84 ps. It needs a change in the RTL, so it was reported rather than repaired
in the flow. The first run, on an earlier revision of the RTL, missed by
518 ps on the same path.

Delivery partition timing
-------------------------

The first delivery run missed by 32 ps on the slice valid inputs, which fed
the FIFO counters through four gates after the port buffer. The RTL that
followed registers them first, and the next run met timing with 3 ps to
spare.

SDC drivers
-----------

Global placement first stopped on the SDC, which names RVT buffers as port
drivers while the flow read only the RVT sequential library::

    [ERROR STA-0453] 'BUFx4_ASAP7_75t_R' not found.

Every stage now also reads the RVT buffer library, and the RVT cells stay
barred from repair.

Results
-------

==================  =========  ==========  ============  =========  ======  ==================
Level               WNS (ps)   TNS (ps)    Hold (ps)     Cells      Util.   Congestion (RUDY)
==================  =========  ==========  ============  =========  ======  ==================
Queue slice         -409.4     -1,045,878  -18.9         74,292     51.2%   1.09
Delivery partition  +3.1       0           -16.4         22,967     46.6%   1.10
Top                 +138.2     0           +14.1         4,046      79.6%   1.35
==================  =========  ==========  ============  =========  ======  ==================

Hold is the fast corner's worst slack with ideal clocks, before any hold
repair. The top's utilization counts the partitions. Not checked in these
runs: routing, DRC, scan and the clock tree, none of which the flow builds
yet.
