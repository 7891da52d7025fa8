Flat timing of the hierarchy
============================

``make flat-timing`` (``scripts/flat_timing.tcl``) links the routed netlists
of the top, the four slices and the delivery partition into one design of
271,187 instances and reads each level's extracted parasitics from its
sign-off run (runs 30 to 32), the top's first and each partition's under its
instance. It then applies the partitions' ring node exceptions inside them
and times the whole at the slow and fast corners with the top's functional
SDC.

Drivers without parasitics
--------------------------

The first run reported 3,060 drivers without parasitics at each corner and
carried on to its slack figures. Each level timed alone with its own SPEF
leaves the same drivers out: 32 at the top, 640 in each slice and 468 in the
delivery partition, which add up to 3,060. None of them has a wire:

====================================================  =====  =========  ==========
Drivers                                               Top    Per slice  Delivery
====================================================  =====  =========  ==========
Clock tree dummy loads (``clkload*/Y``), no net       32     555        384
Register file read bits with no load on their net     0      85         84
====================================================  =====  =========  ==========

The read bits are the unused ``rdata_out`` bits of the ring macros in the
slice and of the reorder macros in the delivery partition. The router has
nothing to connect on these outputs, so the extraction writes no net for
them and no SPEF can annotate them. Every name in the SPEF files matched the
netlists (the reader gave no warning), and no driver was partially
annotated. The nets at the partition ports were therefore joined across the
boundary as intended.

The script now sets apart the drivers that reach no load and fails on any
other driver without parasitics and on any partially annotated driver. It
also fails when a SPEF can't be read or names another design, or when
``report_parasitic_annotation`` prints no counts, and then it stops before
timing. You get the first 20 unannotated names in the log. The new case
``flat_truncated`` of ``scripts/check_cases.sh`` cuts the delivery
partition's slow SPEF after half of its nets, and the run stops after about
two minutes with::

    FAIL parasitics slow: 13919 loaded drivers without parasitics (u_delivery 13919), 613 partially annotated, 3060 outputs that reach no load (top 32, u_slice0 640, u_slice1 640, u_delivery 468, u_slice2 640, u_slice3 640)

A SPEF cut in the middle of a net fails the read with the parser's
``syntax error``, which was tried by hand on the top's file.

Run
---

The lines of the run on the same sign-off folders::

    PASS parasitics slow: 0 loaded drivers without parasitics, 0 partially annotated, 3060 outputs that reach no load (top 32, u_slice0 640, u_slice1 640, u_delivery 468, u_slice2 640, u_slice3 640)
    PASS parasitics fast: 0 loaded drivers without parasitics, 0 partially annotated, 3060 outputs that reach no load (top 32, u_slice0 640, u_slice1 640, u_delivery 468, u_slice2 640, u_slice3 640)
    FAIL setup slow: WNS -420.1 ps, TNS -942024.4 ps
    FAIL hold slow: WNS -208.6 ps, TNS -113826.6 ps
    PASS setup fast: WNS 155.1 ps, TNS 0.0 ps
    FAIL hold fast: WNS -110.4 ps, TNS -51394.8 ps
    flat timing: 3 check(s) failed (1112 s)

=====================================  ======================  ======================
Figure                                 Before                  After
=====================================  ======================  ======================
Unannotated drivers reported           3,060                   3,060
Loaded drivers without parasitics      not separated           0
Partially annotated drivers            0                       0
Parasitics check                       FAIL at both corners    PASS at both corners
Setup WNS, slow                        -420.1 ps               -420.1 ps
Hold WNS, slow                         -208.6 ps               -208.6 ps
Setup WNS, fast                        155.1 ps                155.1 ps
Hold WNS, fast                         -110.4 ps               -110.4 ps
Run time, one thread                   about 20 min, 13 GB     1,112 s, 13.8 GB
=====================================  ======================  ======================

The slack is unchanged because the parasitics were read in the same way
before. Only their check was wrong.

The script also gives the worst slack of the paths that end in each level,
the level that the worst path starts in (From, where same is the level
itself), and the worst hold of the paths that start in the same level
(Inside). The columns marked Alone are the level's own sign-off figures in
its ``report.json``. At the slow corner, in ps:

==============  ==========  ======  ====  ======  ======  ====  ======  ======
Level           Instance    Setup   From  Alone   Hold    From  Inside  Alone
==============  ==========  ======  ====  ======  ======  ====  ======  ======
camas_evs       top         150.7   same  -282.5  -208.6  same  -208.6  -61.4
camas_slice     u_slice0-3  -420.1  same  -439.4  0.4     same  0.4     0.4
camas_delivery  u_delivery  -2.7    same  -55.5   -165.2  top   10.3    10.3
==============  ==========  ======  ====  ======  ======  ====  ======  ======

At the fast corner:

==============  ==========  ======  ====  ======  ======  ====  ======  ======
Level           Instance    Setup   From  Alone   Hold    From  Inside  Alone
==============  ==========  ======  ====  ======  ======  ====  ======  ======
camas_evs       top         324.4   same  193.8   -110.4  same  -110.4  -41.7
camas_slice     u_slice0-2  195.2   same  -156.7  -107.5  same  -107.5  -107.5
camas_slice     u_slice3    155.1   top   -156.7  -107.5  same  -107.5  -107.5
camas_delivery  u_delivery  429.0   same  66.3    -83.9   top   1.1     0.3
==============  ==========  ======  ====  ======  ======  ====  ======  ======

The four slices give the same figures, except that the worst fast setup path
of ``u_slice3`` comes from the top. Hold inside a block matches the block's
own run here, to 0.1 ps in the slices and at the slow corner in the delivery
partition, which is 0.8 ps better at the fast corner. The tool's closing
guide (``signoff help closing``) gives 4 to 6 ps worse hold inside a block
flat than alone, and no such drop was seen on these blocks.

The hold misses of the flat design are on paths that start at the top. The
worst at both corners runs from an ``enq_data`` input to its
``ingest_data`` register (bit 57 at the slow corner, bit 63 at the fast
one). At the slow corner its external delay starts at a clock arrival of
1043.2 ps, from the reference pin that ``at_mean_arrival`` of the top's SDC
picks in the flat design, while the capturing register's clock arrives at
1456.3 ps. The top's own registers have a mean arrival of 1451.5 ps in
``runs/clock_report.rst``, so this figure follows the SDC's choice of
reference rather than a path between registers.

The run took 18 s for the libraries, 222 s for both corners' parasitics,
411 s for the constraints, 422 s to time the slow corner and 27 s for the
fast one, on a machine busy with layout runs. The guide's two minutes a
corner at 160,000 cells would give about seven minutes for both corners
here. The constraints take long because ``at_mean_arrival`` times the clock
network of the whole design before the rest of the SDC is read.

Not checked
-----------

The sign-off runs write one extraction for every corner (``SS.spef`` and
``FF.spef`` of each level are the same file), so the fast corner uses the
slow corner's wires. The inside column comes from the worst path of each
endpoint, so an endpoint whose worst path comes from another level hides its
inner paths. An exact search from and to each level's cells gave the same
slow-corner figures (top -208.6 ps, slices 0.4 ps, delivery 10.3 ps) but
took about four minutes a level, so the script does not use it. The shift
mode is not timed flat.

Note that ``sta`` reads the script one command at a time, so editing
``scripts/flat_timing.tcl`` while a run is in progress derails that run.
