One make signoff from a clean checkout
======================================

Run 45 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
``fa8ab71`` with an empty build folder, started at 09:47. It rebuilt both
partitions from their RTL side by side (the slice at 9 threads, the
delivery partition at 6), judged each with a whole ``signoff run``, and then
went on to the delivery partition's ECO revisions. The stages of that commit
differ from runs 35 and 40 in two places: the shift hold repair of the
clock tree and global route stages now removes the functional false paths of
the scan ports first, and the slice's outputs are repaired for hold against
a minimum output delay 15 ps tighter than the SDC's.

Stage times
-----------

The end time of each stage's database, with both partitions on the machine
at once:

========================  ===================  ===================
Stage                     Slice, 9 threads     Delivery, 6 threads
========================  ===================  ===================
Synthesis                 8 min                1 min
Floorplan to placement    11 min               5 min
Clock tree                85 min               10 min
Global route              41 min               19 min
Detailed route            over 180 min, cut    116 min
Final, GDS and views      not reached          7 min
``signoff run``           not reached          23 min
========================  ===================  ===================

The slice's clock tree stage spends most of its time in setup repair after
the tree. Its 600 moves took the worst slack from -137.4 to -71.6 ps, it stood
at -89.1 ps (``g_queue[5].u_queue.u_cache.pinned[1]``) from move 300 to
move 382 at least, so a lower move limit would lose little. The detailed routes take the rest. The delivery partition's route
took 116 minutes here against 63 in run 35, where it had the machine with
fewer other threads.

Delivery partition
------------------

The delivery partition routed to no marker and signed off OPEN, with 25
checks passing and slack and clocks open::

    fail setup/func/SS: -0.01588 ns (at least 0), cmp_valid to u_completion.token[1]$_SDFFE_PP0P_/D; 71 of 15198 endpoints miss, by 0.3722 ns in all
    fail output_setup/func/SS: -0.011266 ns (at least 0), u_completion.rel_cq[0]$_SDFF_PP0_/QN to rel_cq[0]; 3 of 215 endpoints miss, by 0.02618 ns in all
    fail hold/func/SS: -0.009033 ns (at least 0), slice_data[315] to g_slice[1].u_fifo.g_entry[0].word[155]$_DFF_P_/D; 3 of 15196 endpoints miss, by 0.02042 ns in all
    fail slew/func/TT: 118.86 ps (at most 60), g_slice[1].u_fifo.g_entry[0].word[141]$_DFF_P_/CLK; 55 of 7122 pins over

The shift hold miss of run 35 at ``scan_in[0]`` is gone, so the shift
mode's hold misses are now the functional paths from ``slice_data`` into the
FIFO entries, which the global route stage's hold repair had left at
-8.7 ps on its own estimate. The merge path of run 35 (-22.8 ps) met; the
worst setup path is now the input ``cmp_valid`` into the enables of the
completion token registers, which the global route stage left at -17.5 ps.

The clock pin slew at the FIFO entry flops is worse than in run 35. The
worst leaf, ``clknet_4_14__leaf_g_slice[1].u_fifo.g_entry[0].entry_clk``,
is a BUFx12 that drives 10 flops spread over 33 um of one entry's row, so
its M2 and M3 wire sets the slew, not its load.

=================================  ===================  ===================
Delivery partition                 Run 35               Run 45
=================================  ===================  ===================
Setup WNS, func SS (ps)            -22.8                -15.9
Setup TNS (ns)                     -0.57                -0.37
Output setup (ps)                  -4.6                 -11.3
Hold, func, worst corner (ps)      -1.2                 -9.0
Hold, shift, worst corner (ps)     -19.1                -9.0
Clock pin slew, TT (ps)            91.3 at 13 pins      118.9 at 55 pins
Router markers                     0                    0
Cells, routed                      28,016               28,032
IR drop (VDD)                      0.41%                0.42%
Power (mW)                         25.1                 25.1
Checks open                        slack, clocks        slack, clocks
=================================  ===================  ===================

Slice
-----

The slice's clock tree met the insertion target (398.8 ps for ``clk`` and
190.8 ps for ``ring_clk`` at the slow corner), and global routing ended
without overflow after 4 extra iterations. Setup on the global routes was
-60.0 ps (TNS -2.98 ns), against -45.2 ps in run 36, and hold -12.4 ps. The
output hold repair against the tighter minimum output delay added only 25
buffers and stopped at -27.4 ps on that target (``out_data[31]``), because
the same outputs have little setup slack, so the 15 ps margin did not make
room at the outputs. The detailed route left 27,978 markers after its first
iteration, 6,648 after its second and 5,462 after its third (run 36:
27,907 and 5,986 after two), and was in its fourth when this landed, about three
hours after it began.

ECO revisions
-------------

The ECO stage found the same patch for ECO 1 on run 45's base as on run
35's: every endpoint of the base matched the base netlist, and the patch
added 61 cells and removed 3. The stage counts moved start cells after its
route, so that figure is not in yet::

    ECO round 1: 61 cells added, 20 pins rewired, 3 cells removed, 0 endpoints left
    ECO place: 61 cells placed, 198 fillers removed
    ECO clock: u_reorder.crowded$_SDFF_PP0_ on clknet_leaf_28_clk_regs, beside u_share.g_count\[6\].count\[0\]$_SDFFE_PP0P_ (2.3 um)
    ECO scan: u_reorder.crowded$_SDFF_PP0_ on chain 0 after u_registers.g_share\[6\].value\[1\]$_DFF_P_ (1.6 um)
    ECO route: wires of 939 nets on cells beside the new ones destroyed

The whole-block detailed route then ran with every other wire kept, at 6
threads and about 13 GB. It had 2,816 markers after its first iteration and
603 after its second, and then stopped in the third on a pin that the patch
had not touched::

    [ERROR DRT-1231] Pin g_slice\[0\].u_fifo.g_entry\[7\].word\[122\]$_DFF_P_/D does not have access point
    ECO route: 1 pins without access, wires of 44 nets around them destroyed, routing again

The stage's retry freed the 44 nets around that flop and started the route
again, which had 3,587 markers after its first iteration and was still
running when this landed. Run 41's timing ECO met the same error on a FIFO
entry flop of the same partition.

Hand-off trial
--------------

``make handoff-base-camas_delivery`` ran on run 45's delivery partition
into a trial folder. Each of its six constraint files (two modes, three
corners) read in plain ``sta`` with no error or warning and gave the same
six timing figures as the project's SDC on the same layout::

    PASS .../camas_delivery_func_slow.sdc: read with no error or warning, 6 figures as with the project's SDC

A copy that still called the sign-off script failed the check::

    FAIL .../camas_delivery_func_slow.sdc: read_sdc stopped: Error: camas_delivery_func_slow.sdc, 2988 invalid command name "at_mean_arrival"

What was not run
----------------

The top, its changed revision, the ECO revisions' sign-off, the own checks
and ``make handoff`` on run 45 had not run when this landed, nor had the
slice's final stage and sign-off. The top's latest figures are run 44's
(``top_closure``) and the slice's run 40's (``slice_route``).

Slice sign-off after the landing
--------------------------------

The slice's route, final stage and ``signoff run`` finished after the
README and the records above were written, and its verdict is FAIL, on
electrical and goals, with slack open::

    fail setup/func/SS: -0.065209 ns (at least 0), u_flow_map.u_macro/rdata_out[11] to g_queue[12].u_queue.u_cache.pinned[0]$_SDFF_PP0_/D; 617 of 12101 endpoints miss, by 7.499 ns in all
    fail output_hold/func/FF: -0.014529 ns (at least 0), u_output.data_n[120]$_SDFF_PP1_/QN to out_data[120]; 57 of 189 endpoints miss, by 0.384 ns in all
    fail setup/shift/SS: -0.001637 ns (at least 0), u_ring_node.request_addr[5]$_DFFE_PP_/QN to u_consumers.g_consumer[16].room_flag$_SDFF_PP0_/D; 1 of 12104 endpoints miss
    fail slew/func/SS: 4 pins over; worst g_queue[3].u_queue.follow$_SDFF_PP0_/SI 0.3403 ns (at most 0.32)
    fail die_area_um2: 17473 (at most 17470)

The sentence written here after the landing, that shift hold then passed
at the slice, was wrong: it was read from the slack group's first lines.
The whole report (``report.json``, slack group) also holds::

    fail hold/shift/SS: -0.020086 ns (at least 0), scan_in[2] to g_queue[19].u_queue.u_cache.flow[1]$_SDFFE_PP0P_/SI; 1 of 12102 endpoints miss
    fail output_hold/func/TT: -0.003566 ns (at least 0), u_output.data_n[120]$_SDFF_PP1_/QN to out_data[120]; 13 of 189 endpoints miss

Shift hold misses at one endpoint, by 20.1 ps at the slow corner and
15.6 ps at the fast one, against run 40's 24.3 ps at the same input. Output
hold misses at 57 outputs in place of run 40's 152, but by up to 14.5 ps.

Causes, read from the run's reports in the next session:

- Die area: the floorplan derived the slice's width from each synthesis.
  Run 45's synthesis gave 6,708.0 um2 of cells against 6,702.1 at RTL
  freeze, so the core grew by two sites to 142.290 um (log of the
  floorplan stage: ``Outline: die 144.450 x 120.960 um``). The floorplan
  now takes the frozen widths as fixed numbers (commit ``3df445c``).
- Slew: two nets after extraction, the scan net into
  ``g_queue[3].u_queue.follow`` (340.3 ps) and the output of
  ``u_consumers.g_consumer[18].picks[6]`` with two loads (333.5 ps). The
  global route stage's ``repair_design`` had no margin; it now repairs to
  15% below the limits (``3df445c``).
- Setup: the worst path starts at the register file ``u_flow_map.u_macro``,
  whose clock behind its gate arrives at 454 ps, 54 ps after the mean, and
  ends at ``g_queue[12].u_queue.u_cache.pinned[0]``, whose gated leaf
  arrives at 351 ps, 49 ps before it. The clock tree stage had raised 67
  early leaves on estimated wires; the global route stage now raises
  early leaves again on the routed clock wires (``3df445c``).
- Shift hold: sign-off counts the scan inputs' minimum delay from a
  reference register chosen over three corners, which sat 16 ps before the
  fast corner's mean, and the capture leaf was raised 32 ps after it. The
  global route stage's shift repair had found no miss. The partitions'
  shift hold repairs now work against a minimum input delay 30 ps below
  the SDC's at the scan inputs (``ea871dc``).

These changes go into run 46.

Run 46
------

Run 46 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone with
an empty build folder, started at 17:29 on commit ``3df445c``. Its stages
differ from run 45 in these places, each aimed at one of run 45's misses:

- the partitions' outlines are the frozen widths, no longer derived from
  each synthesis (die area goal of the slice);
- the clock tree stage moves clock leaf drivers that stand more than 10 um
  from the centre of their registers to that centre (clock pin slew at the
  delivery's FIFO flops);
- the global route stage raises early clock leaves again, on the routed
  clock wires, and repairs slew and capacitance to 15% below the limits
  (setup into the completion token and cache registers; the slice's four
  slew pins);
- the shift hold repairs work against a minimum input delay 30 ps below the
  SDC's at the scan inputs (the slice's shift hold at ``scan_in[2]``);
- the ECO stage routes every signal net again from its global route (ECO
  1's DRT-1231 stops).

The clone was brought forward twice before any clock tree stage had run:
to ``f273e2a`` (the ECO stage) at 17:31 and to ``ea871dc`` (the scan input
hold delay) at 17:33. The delivery partition's first global route stage
then stopped, because the raising buffers went in outside incremental
routing::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     6# dpl::Opendp::updateDbInstLocations() in /usr/local/bin/openroad.bin

The stage now inserts them inside incremental routing (``427762f``, tried
first on run 45's delivery global routes). The clone was brought forward
to it at 18:39, before the slice's global route stage began, and the
delivery partition's branch was started again in the same checkout with
``make signoff-camas_delivery SIGNOFF_FLAGS=--record``. Its floorplan and
global placement ran again, because the settings file had gained the scan
input delay, gave the same databases, and the stages up to the clock tree
were taken from their stamps.

========================  ===================  ===================
Stage                     Slice, 9 threads     Delivery, 6 threads
========================  ===================  ===================
Synthesis                 8 min                2 min
Floorplan to placement    16 min               5 min (7 again)
Clock tree                102 min              14 min
Global route              56 min               23 min
Detailed route            from 20:32           113 min
Final, GDS and views                           6 min
``signoff run``                                20 min
========================  ===================  ===================

Delivery partition
~~~~~~~~~~~~~~~~~~

The clock tree stage moved 64 leaf drivers to their registers and raised 36
early leaves with 40 buffers; the global route stage raised 27 more. The
partition routed to no marker in 113 minutes, and its sign-off failed on one
item only, the pending row of the clock pin slew, under which nothing
failed any more::

    fail setup/func/SS: -0.02625 ns (at least 0), cmp_valid to u_completion.token[1]$_SDFFE_PP0P_/D; 155 of 15198 endpoints miss, by 1.128 ns in all
    fail output_setup/func/SS: -0.009561 ns (at least 0), u_output.dlv_data[152]$_SDFF_PP0_/QN to dlv_data[152]; 6 of 215 endpoints miss, by 0.03231 ns in all
    fail pending/*: nothing fails under the pending row camas_delivery:clocks: remove the row
    SIGNOFF FAIL camas_delivery (not signed off): 25 passed; failed: clocks; open: slack

The row is removed. Hold in both modes is met, and the clock pin slew fell
from 118.9 to 52.2 ps. Setup into the completion token registers is worse:
the path times the capture clock at 369 ps (early side) against the late
arrival of the port reference register that sign-off picks over three
corners, ``u_reorder.done[74]``, at 418 ps, around a mean of 392.5 ps, and
that register's leaf is one that the global route stage raised. The token
registers' own leaf was raised by neither stage: on the global routes it
read within half a buffer (12.5 ps) of the mean, which the global routes
put 17 ps above the extracted mean.

=================================  ===================  ===================
Delivery partition                 Run 45               Run 46
=================================  ===================  ===================
Setup WNS, func SS (ps)            -15.9                -26.3
Setup TNS (ns)                     -0.37                -1.13
Output setup (ps)                  -11.3                -9.6
Hold, worst mode and corner (ps)   -9.0                 +1.9
Clock pin slew, TT (ps)            118.9 at 55 pins     52.2, none over
Router markers                     0                    0
Cells, routed                      28,032               28,133
IR drop (VDD)                      0.42%                0.42%
Power (mW)                         25.1                 25.2
Mutants, all and control           100%, 100%           100%, 100%
Checks not passing                 slack, clocks        slack
=================================  ===================  ===================

Slice
~~~~~

The floorplan gave the frozen outline, 144.342 by 120.960 um
(17,459.6 um2), at a starting utilization of 48.03%. The clock tree stage
moved 18 leaf drivers and raised 55 leaves with 66 buffers, and its setup
repair took the worst slack from -177.1 to -96.3 ps in 600 moves (run 45:
-137.4 to -71.6). On the global routes setup was -114.5 ps before repair
and -106.2 ps after it (TNS -6.29 ns; run 45: -60.0 ps), and hold
-11.7 ps. The worst path at the clock tree stage runs from the register
file ``u_flow_map.u_macro``, clocked at 475 ps behind its gate and two of
the tree builder's delay buffers, 73 ps after the mean, into
``u_readahead.release_valid``. The clock tree stage now moves such gates up
their tree (``dd6290f``, not in this run); tried on this run's tree it took
the worst slack before repair from -94.1 to -71.3 ps. The slice's detailed
route started at 20:32 and had 27,752 markers after its first iteration,
6,346 after its second, 5,276 after its third and 298 after its fourth
(run 45: 480) when this landed.

ECO revision 1
~~~~~~~~~~~~~~

On run 46's base the ECO stage found the same patch as on run 45's (61
cells added, 3 removed, ``u_reorder.crowded`` on ``clknet_leaf_28_clk_regs``
and scan chain 0), and then destroyed the wires of all 26,855 signal nets
with a global route and routed them again::

    ECO route: wires of 26855 signal nets destroyed, routed again from their global routes

The route had 10,880 markers after its first iteration and 1,396 after its
second, with no DRT-1231 stop, when this landed (base route of run 46:
9,561 and 1,197). Its sign-off and ECO 2 had not run.

Run 47
------

Run 47 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
``260ea03`` with an empty build folder, started at 23:59. Against run 46
its stages move the register files' late clock gates up their tree
(``dd6290f``) and raise the clock leaves of registers that capture a
missing input path on the global routes (``1d6b947``). The clone was
brought forward to ``686ce17`` at 01:10, after the delivery partition's
global route stage and before the slice's. That commit makes both leaf
raising procedures skip the tree builder's dummy loads (``clkload*``): a
leaf that also drove one no longer matched its register arrivals and was
left alone. The slice's branch was stopped at the start of its detailed
route, because a route of about four and a half hours could not finish in
the session and the following stage changes move its inputs again.

========================  ===================  ===================
Stage                     Slice, 9 threads     Delivery, 6 threads
========================  ===================  ===================
Synthesis                 5 min                1 min
Floorplan to placement    12 min               3 min
Clock tree                95 min               11 min
Global route              76 min               17 min
Detailed route            stopped              100 min
Final, GDS and views                           5 min
``signoff run``                                16 min
========================  ===================  ===================

The slice's clock tree stage spent 63 minutes in its 600 setup repair
moves, whose reported worst slack stood at -94.2 ps from move 80 to move
600. Its global route stage spent 470 hold repair iterations at -28.2 ps on
one output without a change, which is the cause of the output padding
below.

Delivery partition
~~~~~~~~~~~~~~~~~~

The partition routed to no marker in 100 minutes, and sign-off came out
``OPEN`` on slack alone, with every other check passing::

    fail setup/func/SS: -0.020072 ns (at least 0), cmp_valid to u_completion.token[15]$_SDFFE_PP0P_/D; 117 of 15198 endpoints miss, by 0.6302 ns in all
    fail output_setup/func/SS: -0.025996 ns (at least 0), g_slice[3].u_fifo.credit$_SDFF_PP0_/QN to fifo_credit[3]; 8 of 215 endpoints miss, by 0.08925 ns in all
    SIGNOFF OPEN camas_delivery (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The input path from ``cmp_valid`` is 6 ps better than in run 46. Its
capture leaf, ``clkbuf_leaf_16_clk_regs``, clocks two token registers at
364.6 ps (early side) against the port reference register
``u_share.g_count[7].count[3]`` at 417.5 ps. The global route stage did not
raise it, because the leaf also drives the dummy load ``clkload16``, which
is the case that ``686ce17`` mends.

The output setup miss is new. Each ``fifo_credit`` output runs through an
``HB4xp67`` hold buffer of 95 ps at the slow corner::

    0.0782    0.4843 v g_slice[3].u_fifo.credit$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    0.0960    0.5803 v hold9573/Y (HB4xp67_ASAP7_75t_L)
    0.0162    0.5965 ^ _21897_/Y (INVx1_ASAP7_75t_L)
    0.0354    0.6319 ^ output921/Y (BUFx2_ASAP7_75t_L)

On the stage's own global routes the same output kept 40.1 ps of hold
slack at the fast corner with the buffer in place, so hold repair had sized
it for a miss against an earlier port reference. The global route stage now
shrinks such buffers (``5c27e3f``, moved to the end of the stage in
``e2bf978``). On this run's global routes that changed three ``HB4xp67``
(to ``HB1xp67`` and ``BUFx2``), and the paths through them went from -21.5
to +64.9 ps of setup with at least 7 ps of hold slack left. A trial of the
whole stage on this run's clock tree database, with the shrinking right
after hold repair, shrank none: the buffers were sized there, and the
outputs' setup fell to -23.5 ps only once the SDC took its last port
reference.

=================================  ===================  ===================
Delivery partition                 Run 46               Run 47
=================================  ===================  ===================
Setup WNS, func SS (ps)            -26.3                -20.1
Setup TNS (ns)                     -1.13                -0.63
Output setup (ps)                  -9.6 (6 outputs)     -26.0 (8 outputs)
Hold, worst mode and corner (ps)   +1.9                 +2.6
Clock pin slew, TT (ps)            52.2                 49.7
Router markers                     0                    0
Cells, placed                      28,133               28,198
IR drop (VDD)                      0.42%                0.35%
Power (mW)                         25.2                 25.2
Mutants, all and control           100%, 100%           100%, 100%
Checks not passing                 slack                slack
=================================  ===================  ===================

Slice
~~~~~

The clock tree stage moved 18 leaf drivers, raised 55 leaves with 66
buffers and moved four register file clock gates up the tree, among them
``u_flow_map.u_macro``'s read and write gates (39.9 and 41.5 ps after the
mean before, -5.1 and -4.1 ps after). Its setup repair took the worst slack
from -180.7 to -79.7 ps (run 46: -177.1 to -96.3). On the global routes,
with ``686ce17``, the stage raised 85 early ``clk`` leaves with 96 buffers
and 8 ``ring_clk`` leaves, and setup came out at -46.5 ps (TNS -1.02 ns),
against -106.2 ps (TNS -6.29 ns) in run 46 and -60.0 ps in run 45.

Hold came out at -13.2 ps, at 164 outputs to the delivery partition.
Hold repair stopped on ``out_cq[0]`` for all of its 470 iterations
(RSZ-0064), although those outputs had setup to spare (``out_data[7]``:
+100.9 ps). The global route stage now puts a delay cell in front of the
port buffer of each output that still misses hold and grows it while setup
keeps its margin plus 15 ps (``ac09227``, ahead of hold repair since
``ccd3ac1``). On this run's global routes, after its hold repair, 164
outputs went from -14.3 to +9.9 ps of hold against the SDC, and the worst
output setup from -9.5 to -4.4 ps, on two outputs that were not padded.
The stage with the padding ahead of hold repair has not yet run whole on
the slice.

=================================  ===================  ===================
Slice, global routes               Run 46               Run 47
=================================  ===================  ===================
Setup WNS (ps)                     -106.2               -46.5
Setup TNS (ns)                     -6.29                -1.02
Hold WNS, fast (ps)                -11.7                -13.2
Cells                              58,360               58,463
Utilization                        53.6%                53.6%
=================================  ===================  ===================

Trial of the changed global route stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global route stage of ``e2bf978`` ran whole on run 47's delivery clock
tree database, at 2 threads in place of 6, so its figures are close to but
not those of a ``make`` run. It raised 55 early leaves with 67 buffers and
48 input capture leaves (run 47: 24 and 15), ``clkbuf_leaf_16_clk_regs``
among them, and at its end shrank the two ``HB4xp67`` on ``fifo_credit``::

    Hold buffer hold9720: HB4xp67_ASAP7_75t_L to BUFx2_ASAP7_75t_L, setup slack -23.5 to 62.9 ps, hold slack 7.7 ps

=================================  ===================  ===================
Delivery, global routes            Run 47               Trial of e2bf978
=================================  ===================  ===================
Setup WNS (ps)                     -30.0                -21.0
Setup TNS (ns)                     -0.79                -0.45
Hold WNS, fast (ps)                +4.7                 +4.7
Cells                              28,198               28,342
=================================  ===================  ===================

The worst paths now run from ``cmp_valid`` into token registers on
``clkbuf_leaf_11_clk_regs``, which the stage can't raise because other
registers on that leaf launch paths with little setup slack. A trial of
the slice's stage was still running when this was written.

Detailed route of the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's detailed route took about four and a half hours at 9 threads in
runs 45 and 46, most of it in its first passes, whose violations lie mostly
on M2 (run 46, first pass)::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Short                0      2   2624     86    730     16    345     10     92      4     55
    eolKeepOut           0      0   9960      0   1323      0    883      0     84      0      3

The global routes used 53% of M2 and 51% of M3 against 34% of M4 and 23%
of M5 at an adjustment of 0.25 on every layer. On run 47's global route
database, the nets were routed globally again with adjustments of 0.6 on M2,
0.45 on M3 and 0.15 on M4 to M6, and the detailed router ran two passes at 9
threads beside ECO 1's route:

=================================  ===================  ===================
Slice detailed route               Run 46, 0.25 each    Run 47, per layer
=================================  ===================  ===================
Global-route overflow              0                    0
Global-route wire (um)             564,015              584,670
Violations after pass 1            27,752 (M2: 18,306)  18,595 (M2: 11,684)
Violations after pass 2            5,988                3,391
CPU time, passes 1 and 2           12 h 57 min          10 h 31 min
Elapsed time, passes 1 and 2       92 min               86 min
=================================  ===================  ===================

The two databases are not the same (run 47's has its own tree and
repairs), so the comparison is indicative. The slice now routes with these
adjustments (``e2bf978``). The timing on the changed global routes was not
judged, and the full route was not run, so its time is not known; at the
same rate as run 46's passes it would still take over three hours.

ECO revision 1
~~~~~~~~~~~~~~

The delivery partition's ECO revision 1 began its layout at 02:33 and was
in its route when this was written; neither revision reached sign-off.

Run 49
------

Run 49 is ``make signoff-camas_slice`` and ``make signoff-camas_delivery``
with ``SIGNOFF_FLAGS=--record`` on a clean clone of ``8857826`` with an
empty build folder, both started at 10:27, the slice at 10 threads and the
delivery partition at 5. Against run 47 its stages split the capture
registers off an input capture leaf that can't be raised whole
(``3391e3b``), and the final stage gives the cells of each path that misses
setup on the extracted layout their SLVT twins (``8857826``). The top and
the ECO revisions did not run: the delivery partition's branch stopped at
``make eco-rtl``, whose bench patches no longer apply to the main bench
(``eco/eco.mk``, ``eco-rtl`` error).

========================  ===================  ===================
Stage                     Slice, 10 threads    Delivery, 5 threads
========================  ===================  ===================
Synthesis to placement    6 min                3 min
Clock tree                40 min               7 min
Global route              37 min               14 min
Detailed route            65 min               77 min
Final, GDS and views      15 min               3 min
``signoff run``           about 11 min         about 13 min
========================  ===================  ===================

Both partitions routed to no marker. The slice's detailed route, about four
and a half hours in runs 45 and 46, took 65 minutes with the per-layer
adjustments of ``e2bf978`` (violations after each pass: 3,675, 3,068, 120,
3, 0 at the end). Its final stage swapped 535 cells to SLVT in five rounds
and the delivery partition's 224 in two::

    Vt swap round 0: 771 paths under the margin, 488 cells swapped
    Cells swapped to SLVT: 535

Sign-off of the delivery partition::

    fail setup/func/SS: -0.001401 ns (at least 0), slice_data[0] to g_slice[0].u_fifo.g_entry[2].word[0]$_DFF_P_/D; 2 of 15198 endpoints miss, by 0.001809 ns in all
    fail slew/func/TT: 60.999 ps (at most 60), g_slice[1].u_fifo.g_entry[7].word[81]$_DFF_P_/CLK; 2 of 7122 pins over
    SIGNOFF FAIL camas_delivery (not signed off): 25 passed; failed: clocks; open: slack

Sign-off of the slice::

    fail slew/func/SS: 36 pins over; worst u_registers.g_queue[2].row_size[1]$_DFF_P_/D 0.3407 ns (at most 0.32)
    fail output_setup/func/SS: -0.004642 ns (at least 0), u_output.data_n[151]$_SDFF_PP1_/QN to out_data[151]; 3 of 189 endpoints miss
    fail hold/shift/SS: -0.02163 ns (at least 0), scan_in[2] to g_queue[17].u_queue.u_cache.flow[23]$_SDFF_PP0_/SI; 1 of 12102 endpoints miss
    fail slew/func/TT: 60.245 ps (at most 60), g_queue[22].u_queue.count[4]$_SDFF_PP0_/CLK; 3 of 5798 pins over
    SIGNOFF FAIL camas_slice (not signed off): 24 passed; failed: clocks, electrical; open: slack

The slice's core setup is met for the first time on a routed layout; what
is left is three outputs by up to 4.6 ps, the shift hold at ``scan_in[2]``
(-21.6 ps, as in run 45, -20.1 ps), 36 data pins over the slew limit by up
to 20.7 ps at the slow corner (the ``row_size`` registers of the
configuration rows) and three clock pins over 60 ps by up to 0.25 ps at the
typical corner. The delivery partition misses setup by 1.4 ps at two
endpoints from ``slice_data[0]`` and clock pin slew by 1.0 ps at two FIFO
flops. The causes of the slew misses and of the slice's data slew were not
read in this run.

=================================  ===================  ===================
Partition, sign-off                Slice                Delivery
=================================  ===================  ===================
Setup WNS, func SS (ps)            met (run 45: -65.2)  -1.4 (run 47: -20.1)
Output setup (ps)                  -4.6 (3 outputs)     met (run 47: -26.0)
Hold, worst mode and corner (ps)   -21.6 (shift)        +1.6
Clock pin slew, TT (ps)            60.2                 61.0
Data slew, SS                      36 pins over         none over
Router markers                     0                    0
SLVT cells swapped                 535                  224
IR drop (VDD)                      0.16%                0.32%
Power (mW)                         11.9                 25.3
=================================  ===================  ===================

``runs/signoff.csv`` is renewed from this run's ``--record``.

Run 51
------

Run 51 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
``52ec7bf`` with an empty build folder, started at 19:43 with the slice at
10 threads and the delivery partition at 5. A first attempt on ``a563d21``
(run 50) was stopped after 95 minutes, before either partition had routed,
once the cause of the slice's shift hold miss was found. Against run 49 the
final stage swaps the drivers of slow clock leaves and of nets over the
data slew target to SLVT, lets hold buffers swap where hold has room and
takes back any swap that breaks hold in shift mode (``a563d21``), and every
shift hold repair frees the scan enable after reading the shift SDC
(``52ec7bf``).

Cause of the slice's shift hold miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift SDC holds ``scan_en`` at 1, and a clock gate whose test enable is
held at 1 passes no edge in OpenSTA, so the flow never timed the shift
paths into gated flops, which sign-off does. On run 50's slice clock tree
database the endpoint of runs 45 and 49 reads::

    shift SDC as the flow loads it:   scan_in[2] -> g_queue[17].u_queue.u_cache.flow[23]/SI   No paths found.
    scan enable free:                 -28.9 ps (SS), -15.5 ps (TT), -9.7 ps (FF)

With the enable free, run 51's shift repairs found 15 endpoints in the
delivery partition's clock tree stage, and 171 in the slice's clock tree
stage and 3 at its global route, and mended them with 7, 173 and 3
buffers. The 30 ps of extra input hold margin of ``ea871dc`` had no effect
on these paths, since they were not timed at all.

Delivery partition
~~~~~~~~~~~~~~~~~~

=========================  ==========
Stage                      Run 51
=========================  ==========
Synthesis to placement     5 min
Clock tree                 12 min
Global route               20 min
Detailed route             100 min
Final, GDS and views       9 min
``signoff run``            about 23 min
=========================  ==========

Detailed routing ended at 0 markers after seven passes (9,684, 1,247, 811,
32, 1, 1, 0). The final stage swapped 16 clock gates (the register files'
read and write gates, 62 to 64 ps at the slow corner) and one clock buffer
for slew, and 258 cells on setup paths, and took no swap back in shift
mode. Sign-off::

    OPEN  slack        34 of 36 items passed
        fail setup/func/SS: -0.002475 ns (at least 0), slice_data[21] to g_slice[0].u_fifo.g_entry[4].word[21]$_DFF_P_/D; 1 of 15198 endpoints miss
        fail output_setup/func/SS: -0.003659 ns (at least 0), u_output.dlv_data[133]$_SDFF_PP0_/QN to dlv_data[133]; 1 of 215 endpoints miss
    FAIL  clocks       16 of 17 items passed
        fail pending/*: nothing fails under the pending row camas_delivery:clocks: remove the row
    SIGNOFF FAIL camas_delivery (not signed off): 25 passed; failed: clocks; open: slack

Clock pin slew now passes, and the clocks item failed only on its stale
pending row, which is removed. Both setup paths have every cell SLVT apart
from their flops: the output path launches from ``dlv_data[133]`` (77 ps
from clock to QN) and the input path ends at a FIFO word flop with 26 ps
of setup time. The swap never tried a flop, because a path's points start
at the launch flop's output and the capture flop's setup time is not a
stage, and flops had been kept out of it. The final stage now tries both
flops of each path after its other cells (``d19ffab``, ``3b7d1ee``).

The ECO revisions ran after the base sign-off with the code of
``52ec7bf``: rev1's stage stopped at its proof with 4 endpoints not proved
(``u_registers.error[2]`` among them), as the trials of the exact rebuild
in ``eco_layout.rst`` found on an earlier database, since that rebuild
came later (``0759a73``).

Slice
~~~~~

The slice reached placement in 17 minutes, its clock tree in 54 and its
global route in 55. On the global routes setup is -44.3 ps (TNS -842 ps)
and hold +5.1 ps, as in run 49 (-44.8 ps, +5.0 ps). Its detailed route
started at 21:49 and was stopped at 23:23, after three passes with 18,967,
3,395 and 2,992 violations (run 49: 3,675, 3,068 and 120), because the
session's time ran out. The slice, the top, the changed revision's top and
the own checks of this run have no result.

Run 52
------

Run 52 is the final stage of ``3b7d1ee`` on run 51's routed delivery
database, run by hand with ``make final views LEVEL=camas_delivery
THREADS=5 -o build/camas_delivery/5_4_fill.odb`` in a clone of that commit,
and a whole ``signoff run -j 5 signoff/camas_delivery.toml`` with its own
``--out``, without ``--record``. It is not a ``make signoff`` from a clean
checkout: everything up to fill is run 51's.

The final stage swapped 17 drivers for slew, as in run 51, and 275 cells
for setup, 17 more than run 51, the flops of the two paths that run 51
missed among them. On the extracted layout the stage read setup +2.9 ps
and hold +1.7 ps. A trial of the swap alone on run 51's final database
gave::

    worst slack max -8.39
    Vt swap round 0: 71 paths under the margin, 70 cells swapped
    worst slack max 6.90

Sign-off, after the two pending rows under which nothing failed were
removed (``camas_delivery:clocks`` and ``camas_delivery:slack``)::

    PASS  slack        36 of 36 items passed
    PASS  clocks
    figures: ... power_mw=25.318 period_ns=1.111 setup_slack_ns=0.002343 hold_slack_ns=0.001683 ...
    SIGNOFF PASS camas_delivery: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

=================================  ==================  ==================  ==================
Delivery partition, sign-off       Run 49              Run 51              Run 52
=================================  ==================  ==================  ==================
Setup WNS, func SS (ps)            -1.4                -2.5                met
Output setup (ps)                  met                 -3.7                met
Worst setup slack, all (ps)        -1.4                -3.7                +2.3
Hold, worst mode and corner (ps)   +1.6                +1.7                +1.7
Clock pin slew, TT                 61.0 ps             passes              passes
SLVT cells swapped                 224                 275                 292
Power (mW)                         25.3                25.3                25.3
Verdict                            FAIL                FAIL                PASS
=================================  ==================  ==================  ==================

The lock item did not apply in that clone. ``make check-targets``, ``make check-ir``, the
clock report and flat timing were not run on this database.

Run 53
------

Run 53 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
``0f7c172`` with an empty build folder, started at 00:36 with the slice at
10 threads and the delivery partition at 5. ``0f7c172`` starts the top on
the partitions' views beside the delivery partition's ECO revisions rather
than after them. At 02:33, before the top had started, ``b74a2cb`` was
pulled into the clone: it adds the top's own global route stage
(``flow/camas_evs/global_route.tcl``) and changes no file that a partition
stage reads, so the partitions' stages are those of ``b74a2cb`` too. A
first attempt on ``bf17b3d`` was stopped after two minutes to make that
change. A CI rehearsal (``0f7c172``) and a trial of the top on placed
partition views shared the machine with it at a niceness of 19.

The top's trial found that the shared global route stage stops at the top
since ``3df445c``::

    Error: global_route.tcl, 32 can't read "design_slew_margin": no such variable

The steps that the shared stage took on after run 44 serve a partition's
own clock tree and port budgets and read settings the top does not have.
The top's stage is now that of run 44, which met setup and hold on its
extracted layout, with the shift hold repair of its clock tree stage; the
trial passed its repairs with it.

Delivery partition
~~~~~~~~~~~~~~~~~~

The delivery partition repeated run 51's layout to the cell: detailed
routing ended at 0 markers after seven passes (9,684, 1,247, 811, 32, 1, 1,
0), and the final stage of ``3b7d1ee`` swapped 17 drivers for slew and 275
cells for setup, as in run 52. Its sign-off is the first SIGNOFF PASS of a
level from one ``make signoff`` on a clean checkout::

    PASS  slack        36 of 36 items passed, 493 s
    PASS  clocks       16 of 16 items passed, 1343 s
    figures: ... power_mw=25.318 period_ns=1.111 setup_slack_ns=0.002343 hold_slack_ns=0.001683 ...
    SIGNOFF PASS camas_delivery: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock item did not apply in the clone, which has no copy of the locked
limits beside it; ``signoff lock`` was run on the landed tree.

ECO revision 1 proved every endpoint after the rebuild of its cones::

    ECO proof: 4 endpoints not proved after the patch, 0 after the rebuild, 42 cells added
    ECO place: 42 cells placed, 169 fillers removed
    ECO route: wires of 26971 signal nets destroyed, routed again from their global routes

Its detailed route, which routes every signal net again, ended at 0
markers after seven passes (10,524, 1,411, 1,072, 22, 2, 2, 0) in 8,437 s
at 5 threads. The stage counted 42 cells added, 16 removed and 0 moved, one
flop added (``u_reorder.crowded``) and 113 nets touched. Its final stage was
running when this was written; it has no sign-off yet.

Stage times
~~~~~~~~~~~

=========================  ===================  ===================
Stage                      Slice, 10 threads    Delivery, 5 threads
=========================  ===================  ===================
Synthesis                  11 min               1 min
Floorplan to placement     15 min               7 min
Clock tree                 57 min               15 min
Global route               63 min               23 min
Detailed route             137 min              100 min
Final, GDS and views       over 50 min          10 min
``signoff run``            not reached          23 min
=========================  ===================  ===================

The slice's detailed route ended at 0 markers after 15 passes (18,967,
3,395, 2,992, 210, 13, 3, 3, 1, 1, 1, 1, 1, 1, 1, 0). Its first three
passes match run 51's to the marker, and the router repeats itself at a fixed thread count, so run 51's route, stopped after them,
would have ended the same way. Its global routes also match run 51's
(setup -44.3 ps, TNS -842 ps, hold +5.1 ps, 58,601 cells, 9 extra
iterations of the global router).

The slice's final stage swapped 14 drivers for slew and 545 cells for
setup in five rounds (503, 20, 20, 2, 0), and took no swap back for shift
hold. Its own timing of the extracted layout, not the sign-off's::

    setup_wns_ps -0.6
    setup_tns_ps -0.6
    hold_wns_ps 2.6

It still reports 12 pins over the 320 ps data slew limit at the slow corner,
up to 365.6 ps (``_062868_/A2``, and placement buffers ``place16362`` to
``place16380``), where run 49's sign-off found 36 pins up to 340.7 ps; the
nets were not read in this run. The slice's views were being written and
its ``signoff run`` had not started when this landed, so the slice has no
sign-off verdict from run 53, and the top did not start.
