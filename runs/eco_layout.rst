Layout of the delivery partition's ECOs
=======================================

The layout stage of the two functional ECOs (``flow/eco``) patches the
routed delivery partition by function: every net of the database and of a
structural netlist of each revision gets a signature over 2,048 random
patterns, and the endpoints whose signatures differ are patched
(``flow/eco/README.rst``). It was developed on a copy of run 31 and then run
on a copy of run 35 in a build folder of its own (its ``base`` held run
35's ``final.odb``, ``5_2_detail_route.odb``, ``scan_chains.txt`` and
``synth.v``). The runs on run 35 are ECO runs A to C.

Patch size
----------

On the copy of run 31 the patch for ECO 1 matched every endpoint but added
707 cells. Most of the 375 changed endpoints are the delivery data
registers behind the merge select. ABC had spread the candidate terms of
the merge through the data multiplexers, the history pushes and the share
counts, so no small set of named nets carried the grant alone. The
substitution step took nets of single grant bits first and left 219
endpoints differing, and the rounds of rectification then copied the rest
of the structural netlist's cones.

The stage now gates key points (``flow/eco/rev1.points``,
``flow/eco/rev2.points``) and drops the substitution step. For ECO 1 the key
points are the four slice heads (``g_slice[i].u_fifo.head_valid``), hidden
from the merge while a release goes first. The 12 database nets that carry
a head's valid bit, in either polarity, get one gate each, and their 57
logic loads move to it. The loads that the FIFO clock gates and the error
register read go back, and one round finishes the new flop and the
round-robin register (ECO run A)::

    ECO compare: 8673 endpoints, 375 changed, 10182 cells protected
    ECO key point: g_slice\[0\].u_fifo.head_valid and_not u_merge.release_first on 2 database nets, 13 loads moved
    ECO key points: 34 endpoints upset, 40 loads given their old signal again
    ECO key points: 17 cells added, 17 pins rewired, 1 cells removed, 6 endpoints left
    ECO round 1: 61 cells added, 20 pins rewired, 3 cells removed, 0 endpoints left
    ECO place: 61 cells placed, 198 fillers removed

The 61 cells are the flop ``u_reorder.crowded``, about 35 cells of its
next state copied from the structural netlist, and the gates. Each new cell
is placed on the fillers nearest its aim, so no start cell moves. The flop
joins ``clknet_leaf_28_clk_regs`` beside ``u_share.g_count[6].count[0]``
(2.3 um) and scan chain 0 after ``u_registers.g_share[6].value[1]``
(1.6 um).

For ECO 2 the key point is ``u_completion.token_valid``, gated with
``u_completion.holds_entry`` where the history lists read it. On the patched
and globally routed ``rev1`` database of ECO run A, which was kept before
detailed routing, it matched every endpoint (ECO run C)::

    ECO compare: 8675 endpoints, 170 changed, 14558 cells protected
    ECO key point: u_completion.token_valid and u_completion.holds_entry on 2 database nets, 10 loads moved
    ECO key points: 9 endpoints upset, 5 loads given their old signal again
    ECO round 1: 37 cells added, 8 pins rewired, 1 cells removed, 0 endpoints left

===============================  ===================  ===========  ===========
Figure                           ECO 1, run 31 copy   ECO 1 (A)    ECO 2 (C)
===============================  ===================  ===========  ===========
endpoints changed                375                  375          170
cells added                      707                  61           37
cells removed                    56                   3            1
start cells moved                not counted          0            not placed
fillers removed                  11,035               198          not placed
nets touched                     1,110                106          not routed
===============================  ===================  ===========  ===========

Routing
-------

These tries ran beside other layouts with the router held to 8 GB, and the
router's memory grows with every tile of the die that it walks, whatever it
routes there. Run 35's own detailed routing peaked at 11.1 GB. The tries
below are ECO run A (1) and ECO run B (2 to 6), all on the same patch.

=====  ============================================  =======  =======================================
Try    What the router saw                           Threads  Memory, and how it ended
=====  ============================================  =======  =======================================
1      every net, 45 wires destroyed                 3        2.5 GB after pin access, 10.0 GB at
                                                              10% of the first pass, stopped
2      106 touched and 231 freed nets, 28,625 held   3        7.7 GB at 60%, stopped at the 8 GB
       as special wires                                       limit
3      as 2                                          2        7.9 GB at 70%, stopped
4      as 2, held nets with metal only in a          3        7.9 GB at 65%, stopped
       74 by 103 um region
5      as 4, 89 freed nets, global cells cut to      3        0 markers after 3 passes, peak 7.86 GB,
       78.7 by 124.6 um                                       then a crash in the write-back
6      scratch copy, held nets without pins or       3        576 markers after the first pass,
       guides, 195 nets to route                              stopped at 8.31 GB in the third
=====  ============================================  =======  =======================================

Try 5 routed clean, but the router crashed while it wrote back::

    [INFO DRT-0199]   Number of violations = 0.
    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

The router's writer sets a null access point on every pin of a special net,
and before it writes the new routes it destroys the wire of every net whose
first path is not fixed, special nets included. A held net therefore cannot
stay in the database that is kept, and try 6 on a scratch copy did not
converge either. The stage therefore routes the whole block again, as try 1
did, with the wires of every untouched net kept: the router then needs
about 10 GB, which the machine has when the ECO runs with the slice's
layout alone beside it. ``make signoff`` runs it that way; no ECO revision
had been routed, signed off or handed off when this record was written.

ECO 1 on run 47's base
----------------------

The stage ran whole in run 47 on the delivery partition routed by ``make
signoff`` at ``260ea03``, with the stage of ``686ce17``. It found the same
patch as ECO run A (61 cells added, 3 removed, no start cell moved, 0
endpoints left by its 2,048-pattern compare), routed every signal net again
to 0 markers in 8,406 s at 6 threads (four full passes, the first three of
31, 50 and 40 minutes), and the new flop's scan chain shifted in
``scripts/scan_shift.py``. ``signoff run signoff/camas_delivery_eco1.toml``
on that layout, at 4 threads after the run had stopped, failed::

    fail registers: 173 of 7139 registers' next states differ from the synthesised netlist: g_slice[2].u_fifo.g_entry[0].word[0], ...
    fail setup/func/SS: -0.43418 ns (at least 0), u_reorder.release_cq[1]$_SDFF_PP0_/QN to u_reorder.crowded$_SDFF_PP0_/D; 1089 of 15200 endpoints miss, by 298.9 ns in all
    fail final/test=merge: ... BENCH FAIL test=merge: merge passed over source 2 (winner 4, last winner 1)
    SIGNOFF FAIL camas_delivery_eco1 (not signed off): 22 passed; failed: gatesim, equiv, rtl, power, ir, slack, record

The registers that differ are every word of entry 0 of slice 2's FIFO,
the new flop ``u_reorder.crowded`` and the error bits 0 and 2. The key
point step had upset the clock gate of that FIFO entry and not given it
its old signal again, and the round after it rebuilt that gate's enable
and the new flop's next state from database nets that match on the 2,048
patterns but not in every state. A signature compare is no proof: a
difference that needs the reorder count at 96 or 97 and one more
condition shows in fewer than one pattern in 2,048. The setup miss of 434
ps comes from the same reuse, since the new flop's next state now runs
through the release logic. Placement, frozen views, DRC, LVS, routing,
mutants and the bench on the RTL passed. This revision is not handed off:
its patch search is not yet exact, and no later ECO layout has run.

Exact rebuild of unproved endpoints
-----------------------------------

The stage now proves every endpoint of the patched database against the
revision's synthesized netlist and rebuilds the cone of each endpoint that
the proof leaves open, copying the synthesized netlist's cells down to the
leaves and reusing only database nets that are proved equal (``0759a73``).
It was tried with ``ECO_STOP_AFTER=proof``, which ends the stage after the
second proof, on copies of the delivery partition's clock tree and global
route databases of a run that was stopped before detailed routing. These
trials placed and routed nothing.

=====================  ========  =========  ==========  =======  ===========  =======
Start database         Revision  Changed    Unproved    Rebuilt  Added and    Rebuild
                                 endpoints  before and  cells    removed      and
                                            after                in all       proof
=====================  ========  =========  ==========  =======  ===========  =======
clock tree stage       rev1      375        4, then 0   17       42 and 16    69 s
global route stage     rev1      375        4, then 0   17       42 and 16    67 s
rev1 trial's result    rev2      170        2, then 0   15       33 and 10    54 s
=====================  ========  =========  ==========  =======  ===========  =======

The four endpoints of rev1 that the rounds left wrong are the enable of
the clock gate of slice 2's FIFO entry 0, ``u_registers.error[0]``,
``u_registers.error[2]`` and ``u_reorder.crowded``, the same faults that
gave run 47's 173 wrong registers (the words behind that gate count as one
endpoint in the proof, which treats the gate as a leaf). The rebuild paired
1,753 nets of the cones with database nets by structure and signature, and
191 of those pairs were not equal, the hazard of a signature compare.

The stop was seen to work on two bad inputs in scratch copies: a rebuilt
``u_reorder.crowded`` cone inverted on purpose left that register unproved,
and a bound lowered to 40 cells stopped the stage at 42 cells added. Both
wrote ``5_2_unproved.odb`` and failed.

Weaknesses that remain: at most three database nets are tried for each
signature, so an equal net beyond the third is copied instead; the copy
follows the synthesized netlist, with no search for a smaller cut; and the
cells moved are counted only after routing.

Revision 1 in run 53
--------------------

In run 53 (``make signoff`` at ``0f7c172``, ``runs/signoff_run.rst``) the
stage proved every endpoint of revision 1 after the rebuild (4 open after
the patch, 0 after it), placed 42 cells on fillers, removed 16 and moved
none, joined the one new flop (``u_reorder.crowded``) to a clock leaf and a
chain, and routed every signal net again from its global route: 0 markers
after seven passes (10,524, 1,411, 1,072, 22, 2, 2, 0), 8,437 s at 5
threads. The scan shift of its final netlist passed on all four chains.

Its final stage read setup -118.8 ps (TNS -48.8 ns) on the extracted
layout before its swaps, and swapped 3,832 cells to SLVT in 20 rounds
(the base layout needed 275), with 859 paths still under the margin. Its
``signoff run`` was started by hand in the run's clone, beside the
revision 2 route, and stopped after 18 items to spare memory for the
slice's timing ECO (DRC, clocks, mutants, gate-level simulation and the
rest did not run). Equivalence with the changed RTL, the patched bench,
LVS, routing, IR, grid, placement and electrical passed; two failed::

    FAIL  frozen       5 of 6 items passed, 149 s
        fail clock_tree: 1 changes: clkbuf_leaf_11_clk_regs_port_raise_split9005 (was BUFx4_ASAP7_75t_L ..., is BUFx4_ASAP7_75t_SL ...)
    FAIL  slack        35 of 36 items passed, 270 s
        fail setup/func/SS: -0.11882 ns (at least 0), u_reorder.release_cq[1]$_SDFF_PP0_/QN to u_output.dlv_data[16]$_SDFF_PP0_/D; 814 of 15200 endpoints miss, by 48.83 ns in all

The setup miss is the ECO's own logic: the worst path runs from the
release queue's head through the merge select, where four of the ECO's
cells (``eco_rev1_cell2``, ``26``, ``28`` and ``22``) and two rewired base
gates now stand, to the buffer tree that fans the select out to every
``dlv_data`` register. The base layout left that path no room (+2.3 ps),
so ECO 1 needs a form that puts less logic into the select path within
its specified rule; it was not changed in this run. The frozen
miss comes from the final stage: its slew swap took the capture leaf of a
completion token register (62.1 ps on ``net9005``) from LVT to SLVT, and a
layout that keeps the base's clock tree must not change a clock cell. Both
are open.

Stage trials on run 59's base
-----------------------------

Run 59's delivery partition is a new layout of the merge fix, so both
revisions were tried again, to their proof only, on copies of its clock
tree and routed databases. The stage of ``cec253d`` failed both:
revision 1 left 255 endpoints after its key point and 902 of 8,673 not
proved after its rounds (4,066 cells added), and revision 2 stopped at its
key point in a combinational loop (``too many nested evaluations``), also
with ECO 2 applied alone and without the one-cycle orphan mend. ABC had
built slice 2's merge candidate partly from the FIFO count, so gating
``head_valid`` no longer sufficed; signatures missed 567 endpoints that
change only at counter values no pattern reaches; and the new base has no
net for ``holds_entry`` alone. ``75fa009`` protects only endpoints that a
proof shows equal, gates a net at a key point only where it reads the key
signal's leaves through that signal alone, builds signals from AND trees
the database holds, and stops on any loop.

=========  ==========  ===============  ===========  ===================  =================
Revision   Start       Unequal (proof)  After keys   Added/removed/moved  Result
=========  ==========  ===============  ===========  ===================  =================
rev1       routed      942              5            35 / 0 / 0           every endpoint proved
rev2       rev1        356              2            52 / 9 / 0           every endpoint proved
=========  ==========  ===============  ===========  ===================  =================

These trials stopped after the proof; revision 1 was then laid out to its
final stage on this base (next section), revision 2 was not.

Revision 1 on run 59's base
---------------------------

Run 60 took revision 1 through the whole stage on run 59's routed base, on
a copy of that base kept while the delivery partition was laid out again,
with ``make eco-layout-rev1`` at 5 threads and the stage of ``75fa009``
(no sizing). The proof and patch repeated the trial (35 cells added, none
moved, every endpoint proved). The route took up every signal net again
and ended at 0 markers after seven passes (11,499, 1,595, 1,193, 33, 1, 1,
0) in 87 minutes. The final stage, with the base's clock tree frozen,
swapped 2,729 cells to SLVT in nine rounds and stopped gaining::

    setup_wns_ps -63.1
    setup_tns_ps -5691.9
    hold_wns_ps -1.2

The worst path runs from the reorder buffer's release registers to the
delivery output through about 20 cells of the base's logic and three of
the patch's, an AND2x2 (50.9 ps), an INVx1 (80.2 ps) and another AND2x2
(31.6 ps). The scan shift of its final netlist passed (4 chains). The
revision was not signed off: its base was replaced by run 60's layout.

``fe2f801`` sizes the patch's cells before they are placed. A trial to
that point on the same base resized 14 of the 35 cells (the INVx1 to an
INVx8, AND2x2 cells to AND2x4, OR2x2 cells to OR2x6) and took the worst
path through them from -223.7 to -217.9 ps on the stage's estimates, which
read the base's extracted wires with L cells before the final stage's
flavour swaps: the patch's cells are a small part of that path, so the
sizing alone does not close it.

Revisions on run 60's base
--------------------------

Run 60's delivery partition is the new base. ``make eco-layout-rev1`` at
5 threads, with the stage of ``fe2f801``, repeated the proof (942 unequal
at first, 5 after the key points, 1 after the rounds, 0 after the rebuild;
35 cells added, none moved) and sized 14 of the 35 cells before placing
them::

    ECO size: eco_rev1_cell6 INVx1_ASAP7_75t_L to INVx8_ASAP7_75t_L, -160.9 ps at its outputs
    ECO size: 14 of 35 cells resized, worst setup slack -233.6 ps before, -227.7 ps after

The route took up every signal net again and ended at 0 markers after
five passes (11,612, 1,628, 1,184, 12, 0) in 85 minutes. The final stage,
with the base's clock tree frozen, swapped 1,175 cells to SLVT and ended at
-19.6 ps of setup (TNS -46.4 ps) and -1.0 ps of hold; the scan shift of
its final netlist passed (4 chains). Its first ``signoff run`` (4 threads)
passed every group but slack and record::

    fail setup/func/SS: -0.019608 ns (at least 0), u_reorder.release_cq[3]$_SDFF_PP0_/QN to u_merge.after_last[4]$_SDFFE_PP0P_/D; 8 of 15200 endpoints miss, by 0.04895 ns in all
    fail hold/func/SS: -0.007939 ns (at least 0), cmp_token[29] to u_completion.token[29]$_SDFFE_PP0P_/D; 3 of 15198 endpoints miss, by 0.01547 ns in all
    fail hold/func/FF: -0.001019 ns (at least 0), u_output.dlv_data[140]$_SDFF_PP0_/QN to u_completion.rel_valid[1]$_SDFF_PP0_/SI; 2 of 15198 endpoints miss, by 0.001623 ns in all
    error run: runs/signoff.csv has no row for camas_delivery_eco1: run once with --record, and commit it
    SIGNOFF FAIL camas_delivery_eco1 (not signed off): 28 passed; failed: slack, record; not applicable: antenna, rebuilt, levels, faults

Frozen placement, equivalence, LVS, DRC, clocks, electrical, gate-level
simulation and mutants passed. With the slack misses listed in
``signoff/pending``, a second run with ``--record`` on the same layout
wrote the revision's first rows of ``runs/signoff.csv`` and gave::

    SIGNOFF OPEN camas_delivery_eco1 (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

The setup miss is the patch's path through
about 20 cells of the base's logic (-63.1 ps on run 59's base without the
sizing); the hold misses are the base's own at the completion token
registers, a little worse after the route.

Revision 2 on revision 1 took the stage of ``fe2f801`` at 10 threads
(``make eco-layout-rev2``): 52 cells added and 9 removed, none moved, 10
sized (the worst path through them from -173.6 to -156.2 ps on the stage's
estimates), every endpoint proved after the rebuild. The route ended at 0
markers after five passes (11,037, 1,199, 841, 17, 0) in 39 minutes, and
the final stage, with the clock tree frozen, swapped 1,007 cells to SLVT
and ended at -24.9 ps of setup (TNS -533.2 ps) and -11.2 ps of hold. The
scan shift of its final netlist failed::

    Chain  2: length 2349, inversion 1: 96 of 204 bits wrong, first at cycle 2350 (expected 0, saw x)
    SCAN SHIFT FAIL: camas_delivery: chains [2] did not shift the pattern

Tracing chain 2 in the final netlist, from each flop's scan input back
through buffers to the flop before it, found one break: the scan input of
``u_completion.token[4]`` reads the hold buffer ``hold9915``, which the key
point gate at ``token_valid`` had taken onto its own output
(``eco_rev2_cell56``, an OR2x6) together with the functional loads of
``token_valid``. The proof compares the changed netlist, which has no scan
path, so it passed. The stage now never moves a flop's scan input to a key
point gate (``eco_movable`` in ``eco_patch.tcl``). The same stage run on
revision 1 to its sizing gave the same key points, rounds, rebuild and
sizes as revision 1's layout above (28, 32 and 33 pins rewired, 35 cells,
14 resized), so that layout stands. Revision 2 was laid out again with the
mended stage at 12 threads (40 pins rewired at its key points, where the
failed layout had 41; 52 cells added, 9 removed, none moved). Its route
ended at 0 markers after five passes (11,094, 1,226, 827, 28, 0) in 36
minutes, its final stage at -25.6 ps of setup and -11.5 ps of hold after
1,057 SLVT swaps, and its scan shift passed (chains of 2,353, 2,350, 2,349
and 69 flops; the netlist trace of chain 2 found no break). Its
``signoff run`` (12 threads, with ``--record``, which wrote the revision's
first rows of ``runs/signoff.csv``) passed every group but slack::

    fail setup/func/SS: -0.025599 ns (at least 0), u_reorder.release_cq[3]$_SDFF_PP0_/QN to u_merge.after_last[4]$_SDFFE_PP0P_/D; 20 of 15204 endpoints miss, by 0.1182 ns in all
    fail hold/func/SS: -0.006021 ns (at least 0), cmp_token[29] to u_completion.token[29]$_SDFFE_PP0P_/D; 4 of 15202 endpoints miss, by 0.01597 ns in all
    fail hold/func/FF: -0.011486 ns (at least 0), u_registers.g_share[31].value[3]$_DFF_P_/QN to u_registers.status$_SDFF_PP0_/SI; 3 of 15202 endpoints miss, by 0.01413 ns in all
    SIGNOFF FAIL camas_delivery_eco2 (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record

The setup miss is revision 1's patch path; the fast-corner hold miss is
the scan hop into the new flop ``u_registers.status``, which the stage
splices into chain 0 with no hold buffer, because it repairs no hold; the
slow-corner miss is the base's. With the misses listed in
``signoff/pending``, the run repeated on the same layout (record now
compared with the first run's rows) gave::

    SIGNOFF OPEN camas_delivery_eco2 (not signed off): 29 passed; open: slack; not applicable: antenna, rebuilt, levels, faults

Revisions on run 61's base
--------------------------

Run 61's delivery partition, laid out on the RTL of ``61e05ae``, is the new
base, and the patches are those rebased on it (ECO 2 takes the base's
``read_written``). ``make eco-layout-rev1`` at 4 threads, with the stage of
``1d3a5cb``, found 942 endpoints unequal at first, 5 after the key points,
1 after the rounds and 0 after the rebuild (33 cells added, none moved or
removed, 29 pins rewired), and sized 8 of the 33 cells (the worst path
through them from -194.5 to -176.7 ps on the stage's estimates). The new
flop ``u_reorder.crowded`` joined chain 0, and its two scan hops read::

    ECO hold: u_reorder.crowded$_SDFF_PP0_/SI 30.432489 ps
    ECO hold: u_share.g_count\[22\].count\[4\]$_SDFFE_PP0P_/SI INF ps
    ECO hold: 0 delay cells on the scan hops

The second hop reads INF, untimed in the stage's session (the cause was not
analysed), so the stage could not have padded it; sign-off found no hold
miss in the layout. The route took up 28,804 signal nets again and ended at
0 markers after seven passes (11,484, 1,927, 1,492, 25, 2, 2, 0) in 113
minutes at 4 threads, beside the top's route and the CI rehearsal. The
final stage, with the clock tree frozen, swapped 899 cells to SLVT and
ended at -13.2 ps of setup and +2.6 ps of hold, and the scan shift of its
final netlist passed (chains of 2,351, 2,350, 2,349 and 69 flops). Its
``signoff run`` (6 threads, ``--record``)::

    fail setup/func/SS: -0.013209 ns (at least 0), u_reorder.release_cq[1]$_SDFF_PP0_/QN to u_output.dlv_data[94]$_SDFF_PP0_/D; 14 of 15200 endpoints miss, by 0.09945 ns in all
    SIGNOFF OPEN camas_delivery_eco1 (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

Frozen placement, equivalence, LVS, DRC, clocks, electrical, gate-level
simulation and mutants passed, and hold is met at every corner. Of the 14
setup misses, the worst runs from the reorder buffer's release registers
through the grant's extra select level into the delivery output registers
(revision 1's own path), and the base's completion token registers follow
at -10.4 to -10.9 ps, better than on the base itself after the frozen-tree
final stage's swaps. Revision 2 was started on this layout at the end of
the session and is not recorded here.

=====================  ==================  ==================
Revision 1             Run 60's base       Run 61's base
=====================  ==================  ==================
Cells added            35                  33
Setup                  -19.6 ps (8)        -13.2 ps (14)
Hold                   -7.9 ps (slow)      +2.6 ps
Route                  85 min, 5 threads   113 min, 4 threads
Verdict                OPEN (slack)        OPEN (slack)
=====================  ==================  ==================

Revisions on run 62's base
--------------------------

Run 62's delivery partition (run 61's layout after the timing ECO stage,
SIGNOFF PASS) is the new base. ``make eco-layout-rev1 THREADS=8`` laid
revision 1 out on it with the ECO stage of ``1d3a5cb``: 33 cells added,
none moved, the route from every global route in 60 minutes at 8 threads
with 0 violations, and the scan shift of its final netlist passed (4
chains). ``signoff run -j 4 --record signoff/camas_delivery_eco1.toml``
with the base and description moved as in run 61 gave::

    PASS  frozen       6 of 6 items passed
    OPEN  slack
    SIGNOFF OPEN camas_delivery_eco1 (not signed off): 28 passed; open: slack; ...

Setup misses by 17.3 ps at 8 of 15,200 endpoints, all from
``u_reorder.release_cq[1]`` through the grant's extra select level into
``u_output.dlv_data`` (revision 1's own path); the base's completion token
registers, which missed on run 61's base, pass (+57.0 ps at the typical
corner from ``cmp_valid``). Hold is met at every corner (+2.7 ps at the
fast one). The path runs through three of the base's buffers in a row, the
last a BUFx5 with 52 loads (110 ps). A step that sized such buffers on the
paths through the new cells was tried on run 61's base with
``ECO_STOP_AFTER=size``; it upsized 20 buffers (up to BUFx12f) and its
worst slack read -1,480.8 ps after them, against -176.7 ps before, on the
stage's own estimates. The cause was not found, so the step is not in the
stage.

``make eco-layout-rev2 THREADS=7`` was laying revision 2 out on this
revision 1 when this landed; it has no result here.

=====================  ==================  ==================
Revision 1             Run 61's base       Run 62's base
=====================  ==================  ==================
Cells added            33                  33
Setup                  -13.2 ps (14)       -17.3 ps (8)
Hold                   +2.6 ps             +2.7 ps
Route                  113 min, 4 threads  60 min, 8 threads
Verdict                OPEN (slack)        OPEN (slack)
=====================  ==================  ==================
