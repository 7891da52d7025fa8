Top closure on trial views
==========================

Run 38 left four misses at the top, on views written from the partitions'
clock tree databases (``build/early/signoff_trial``): shift hold into
``u_slice0/scan_in[3]``, output hold at ``scan_out[15]``, the skew of the
port registers and slew at 57 pins. Each was traced in that run's database
and sign-off reports, fixed in ``flow/camas_evs/clock_tree.tcl`` and
``settings.tcl``, and checked in two trials on the same views. The SDC files
were not changed.

The trials ran in ``build/top_trials`` from run 38's scan chain database
(``3_4_scan_chains.odb``) with ``make`` and ``-o`` on the view files, and
with ``TIMING_ECO=0``, so that the detailed route went straight to fill.
Run 42's databases are in ``trial_a_camas_evs`` there and run 43's in
``camas_evs``. Sign-off ran the slack, clocks and electrical groups on each
(``signoff_a`` and ``signoff_b``), which is no sign-off.

Shift hold
----------

The two hold misses in shift were never seen by the flow. The clock tree and
global route stages read the functional SDC and then the shift SDC in one
session, but a second ``read_sdc`` adds to the exceptions of the first, so
the functional false paths from ``scan_in[*]`` and to ``scan_out[*]`` stayed
in force while hold was repaired in shift. On run 38's clock tree database,
in a session that reads both SDCs in that order, both endpoints show no
slack at all. With those two exceptions removed they show the misses that
sign-off found::

    func then shift: scan_in[3] INF scan_out[15] INF
    exceptions unset: scan_in[3] -124.0 scan_out[15] -251.1

The global route stage's log agrees (``No hold violations found`` in
shift). The clock tree stage now removes the two false paths with
``unset_path_exceptions`` before it reads the shift SDC. Hold repair then
delays ``scan_in[16]`` into ``u_slice0/scan_in[3]``, which needs about
120 ps at the slow corner because the slice's view puts 98.5 ps of hold on
that pin.

Copy of the register root
-------------------------

The output hold miss and the port skew have a common cause. The tree
builder copies a clock buffer whose sinks lie a long wire apart
(``clone_1_clk_registers_root``, for the 56 registers of the ring node's
core side and the scratch registers at the west end). The stage joins the
copy's open input to the trunk, but the long wire buffers that follow put
the copy on a net of its own, and the pad chain in front of the root never
reached it. In run 38 those 56 registers were clocked at 392 ps at the slow
corner and the other 342 at 812 ps. Sign-off's mean counts all of them,
(56 x 392.3 + 342 x 812.3) / 398 = 753.2 ps, so the port registers at 805
to 844 ps stood up to 91 ps after it. The pad loop made this worse, because
it padded the root until the mean of all top registers reached the
partitions (800.7 ps against 790.6 ps). ``scratch[13]``, launched 387 ps
early, missed output hold at ``scan_out[15]``.

Each root and each copy now gets a pad chain of its own, sized on its own
registers, which are found back through the tree from their clock pins.

Run 42 showed that the copy also needs a tree. The tree builder builds none
behind it, so its 56 registers hung on one net, and at the typical corner
they saw up to 71.3 ps of clock slew against 60 ps::

    fail slew/func/TT: 71.347 ps (at most 60), scratch[8]$_SDFFE_PP0P_/CLK; 23 of 506 pins over

The stage now splits a copy's sinks among BUFx8 leaf buffers of 14 sinks at
most, as the tree builder does, before the pads. Holding the root in place
during tree building avoids the copy altogether, but the tree builder then
clocked the 48 west registers at 984 ps against 805 ps for the port
registers, so that was dropped.

Slew
----

All 57 pins over the limit in run 38 lie on one net, ``net4579``. A BUFx10
from the placement repair drove 109 gates of the broadcast data enables,
with ``ingest_valid`` behind it, in a patch of 19 by 7 um. The flow's
estimates read its far loads well inside the 320 ps limit, while sign-off's
extraction did not:

=======================  ===========
Slew at ``_3117_/A``     SS (ps)
=======================  ===========
Placement estimate       202
Global route estimate    269
Extracted, routed        357
=======================  ===========

The repair at the start of the clock tree stage now bounds the fanout of
data nets at 32 (``max_fanout`` in ``settings.tcl``). In run 42 no net of
20 loads or more came above 186 ps at any corner. The same trial showed the
gap on single long nets too, with an INVx1 driving the 90 um net
``broadcast_valid[2]`` at 315 ps routed against 221 ps estimated, so the
stage's slew margin went from 15% to 35%.

Results
-------

Run 42 had the fixes for shift hold, the copy's pads and the fanout bound.
Run 43 added the copy's leaf buffers and the 35% slew margin, and passed
every item of the three groups::

    port_skew/func/SS/clk 0.031489 ns (at most 0.05555), ingest_valid$_SDFF_PP0_/CLK at 0.7716, mean 0.7401; 0 of 175 port registers over
    slew/func/TT 27.415 ps (at most 60), broadcast_valid[1]$_SDFF_PP0_/CLK; 0 of 506 pins over
    figures: period_ns=1.111 setup_slack_ns=0.043937 hold_slack_ns=0.005184

Each group still reports a failure, because its pending row for the top now
has nothing under it.

==================================  ============  ============  ============
Top, trial views                    Run 38        Run 42        Run 43
==================================  ============  ============  ============
Setup, func SS (ps)                 +19.1         +39.5         +43.9
Hold, func, worst corner (ps)       +10.4         +7.0          +5.2
Hold, shift, worst corner (ps)      -256.4        +7.0          +5.2
``u_slice0/scan_in[3]``, shift SS   -120.7        +168.6        +168.5
``scan_out[15]``, shift SS          -256.4        +151.6        +116.7
Port skew, func SS, clk (ps)        90.7          30.0          31.5
Data slew, worst, SS (ps)           357           315           248
Pins over 320 ps                    57            0             0
Clock slew, worst, TT (ps)          53.1          71.3          27.4
Pad buffers, clk root and copy      20 and 0      17 and 16     17 and 15
Top cells, routed                   5,580         5,562         5,565
Router markers                      0             0             0
==================================  ============  ============  ============

The hold margin at the fast corner is small (+5.2 ps in func), although the
stage repairs hold to 15 ps on its own estimate. ``broadcast_valid[0]``,
which has a clock buffer of its own beside it, is clocked about 110 ps after
the mean of the top's registers; it is no port register and setup is met.

Not run on these trials: equivalence, the RTL check, DRC, LVS, IR and the
rest of the sign-off, which need the partitions' final views and GDS. The
timing ECO stage was left out. The global route stage reads both SDCs in
the same way as the clock tree stage did, so its shift hold repair still
does not see the scan ports.

Run 44, the top on the partitions' final views
----------------------------------------------

Run 44 built the top from its floorplan with the scripts of ``eed1426`` on
the final views and GDS of the slice's run 40 and the delivery partition's
run 35, at 12 threads. The clock tree stage balanced the five partitions'
``clk`` pins at 890.1 ps and their ``ring_clk`` pins at 952.8 ps (slow
corner, estimated wires). Setup on the global routes was +17.3 ps, the
detailed route ended with no marker, and the final stage read +29.4 ps of
setup and +12.4 ps of hold on the extracted layout, with 5,627 top cells.

The first whole ``signoff run`` passed lock, size, structure, design, grid,
equivalence, the RTL check, parasitics, placement, constraints, exceptions,
the SDC check and corners. Slack, clocks, electrical, routing, macros, LVS
and DRC passed every item and failed only on their pending rows, which
had nothing left under them and were removed. The crossing check failed on
one path::

    scan_in[16] (async) to u_slice0.scan_in[3] (ring_clk)

The top's functional SDC makes every scan input a false path, while the
slice's view keeps the ring chain's scan input timed on ``ring_clk``,
because the slice's own functional SDC times it. The path is static in
func: each flop of the ring chain takes its scan input only while
``scan_en`` is 1, which func holds at 0. The top's configuration lists it
as a static crossing with that reason.

The second whole run, with the crossing listed, was cut off when the
machine was replaced, and the build folder was lost with it, so this
record keeps only the figures above. The top was not judged again on
these views, and its verdict could not have been PASS, because the
partitions' own runs were open (``levels``).

==================================  ============  ============
Top                                 Run 43        Run 44
==================================  ============  ============
Partition views                     clock tree    final
Setup, func SS (ps)                 +43.9         +29.4
Hold, worst (ps)                    +5.2          +12.4
Router markers                      0             0
Top cells, routed                   5,565         5,627
DRC, LVS                            not run       pass
==================================  ============  ============

