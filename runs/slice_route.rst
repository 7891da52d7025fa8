Slice to GDS
============

Run 30 took the slice from its clock tree to GDS. The clock tree database
(``4_1_clock_tree.odb``, setup -15.7 ps and hold -14.1 ps on estimated wires
at the end of the stage) took 2 hours to build, and its netlist comes from
the RTL of ``f270233``, before the cache assertion waited for reset, which
synthesis removes. The stages after it ran by hand with the Makefile's
commands and the scripts of ``f7d8f77`` and ``c68e9f0``, since make would
have built the clock tree again for the script changes of ``65d9f62`` (hold
repair in shift mode and the repair limits). The clock tree database
therefore predates those two changes.

Global routing
--------------

Global routing needed 40 extra iterations to remove its overflow, and the
detours that it left broke the timing. On the same database the worst setup
slack went from -22.6 ps on estimated wires to -527.2 ps on the global
routes, and the spread of register clock arrivals from 108 ps (328 to
436 ps) to 193 ps (457 to 650 ps)::

    worst slack max -22.62      (estimated wires)
    worst slack max -527.24     (global routes)
    PROBE base regs 5714 min 456.9 p05 460.9 p50 494.2 p95 570.0 max 650.0

The clock input is one of the detoured nets. Its pin stands at x = 30.3 um on
the south edge, under the second column of ring macros, and its route to the
first buffer, 26 um away, climbs to y = 77 um and back, 37 fF in all, which
gives the port 117 ps of delay at the slow corner. A leaf of the register
tree (``clknet_5_2__leaf_clk_regs``, 362 um of guides for 44 um of spread)
adds 207 ps to its registers.

The overflow before the extra iterations lies in two places: beside the two
columns of ring macros in the south-west (x = 20 to 40 um, y = 0 to 70 um),
whose read and write pins face east into the 18 um logic channel and onto
the control pins of the south edge, and beside the flow map macro
(x = 60 to 80 um). Lowering the layer adjustment from 0.25 to 0.10 still
needed the extra iterations. The fix lies in the floorplan: the control
pins must leave the stretch of the south edge under the macros, and the ring
macros need more room at their pin edges. That needs the slice placed and its
tree built again, which did not fit in this pass.

Repair of slew and capacitance fixed 106 nets with 225 buffers and left the
worst setup path at -251 ps, from a queue counter through a ring clock gate
enable, where the leaf buffer above the launching register is one of the
detoured clock nets. A first global route stage with setup repair worked
through the 2,437 failing endpoints without moving the worst one (-224.8 ps
after 880 iterations) and was stopped, so the slice now skips setup repair
there. The stage that was kept ended at setup -435.4 ps and hold -168.1 ps.

Detailed routing
----------------

Detailed routing was stopped after its fourth pass (``route_passes`` of 3
ends after iteration 3) and left 395 markers, so the stage kept its database
as ``5_2_detail_route_failed.odb``, and fill and the final stage ran from
it::

    [INFO DRT-0199]   Number of violations = 31510.
    [INFO DRT-0199]   Number of violations = 7211.
    [INFO DRT-0199]   Number of violations = 6451.
    [INFO DRT-0199]   Number of violations = 395.

The markers are 166 end-of-line keep-outs, 79 shorts, 66 spacing errors, 31
end-of-line spacing errors, 44 rechecks and 9 cut errors, in the same two
crowded places. The passes took 27, 45, 25 and 25 minutes at ten threads.

The final stage's own timing report gave setup -440.2 ps (TNS -242 ns) and
hold -107.5 ps on the 58,878 cells. The views written from ``final.odb``
give 588 ps of insertion behind the slice's ``clk`` at the slow corner,
against 698 ps in the views from the global route database that the top was
built on (``runs/top_route.rst``).

Sign-off
--------

The whole sign-off run (``signoff run -j 6 signoff/camas_slice.toml
--record``, folder ``build/signoff/camas_slice``) passed 20 checks, among
them placement, grid, macros, equivalence with the synthesized netlist and
the RTL, crossings, gate-level simulation from random starts, coverage,
power (13.86 mW) and drop (0.36%). Seven failed::

    fail setup/func/SS: -0.43942 ns (at least 0), enq_data[94] to u_enqueue.boundary_entry[94]$_SDFF_PP0_/D; 2608 of 12101 endpoints miss, by 242.3 ns in all
    fail pulse_width/func/SS: -0.2296 ns (at least 0), u_enqueue.write_entry[159]$_SDFF_PP0_/CLK; 5 of 5798 endpoints miss
    fail slew/func/TT: 764.2 ps (at most 60), u_enqueue.write_entry[159]$_SDFF_PP0_/CLK; 5 of 5798 pins over
    fail slew/func/SS: 293 pins over; worst _096691_/A1 1.24 ns (at most 0.32)
    fail shorts: 42 shorts: VDD to _002631_ to _013180_ to _016556_, VSS to _004655_, ...
    fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (71.77, 25.08) in camas_slice
    fail all: 70 % (at least 85), 21 of 30 caught
    fail control: 45 % (at least 70), 9 of 20 caught

The routing check counts 352 router markers on the final layout. All but the
mutant score trace back to the crowding beside the macros. The slice's own
mutant draw is caught by the top bench, which reaches a slice only through
the top's ports; the sweep bench, which configures every queue of every
slice, cannot be added to a partition's run, because it instantiates
``camas_evs``.

Run 36, the slice on its new floorplan
--------------------------------------

Run 36 took the placement of run 33 (``slice_floorplan``) through scan
stitching, the clock tree, global routing and detailed routing with the
stages of this landing, at 8 threads. The clock stage padded both clocks
to the partitions' insertion target and took 48 minutes, where run 27's had
taken two hours, because setup repair after the tree now stops after 600
moves::

    Clock clk: mean insertion 297.0 ps at the slow corner, target 400.0 ps
    Clock clk: 5 pad buffers, mean insertion 405.5 ps slow, 239.7 ps fast
    Clock ring_clk: 2 pad buffers, mean insertion 190.6 ps slow, 112.3 ps fast
    Clock clk: 73 early leaves raised with 78 buffers

The registers still spread from 337 to 482 ps at the slow corner. The late
ones are the configuration rows behind their small clock gates, and the
worst setup path after the tree ended at the enable of such a gate
(``u_registers.g_queue[20].u_ring_gate.u_icg``, -110 ps before repair),
because the gate is clocked at the root of its own subtree, about 150 ps
before its registers. Global routing needed 3 extra iterations, ended
without overflow and detoured no clock net; its route map
(``camas_slice_route_map.png``) has no crowding at the macros and up to
126% of the tracks in the pick and consumer logic in the middle.

Run 36's detailed route left 27,907 markers after its first iteration and
5,986 after its second, and the machine's out-of-memory killer ended it in
the third (21.7 GB, while other runs shared the machine). Run 40 routed the
same global route database again with the machine to itself (12 threads,
peak 23 GB) and ended with no marker after eight iterations, about 95
minutes in all::

    [INFO DRT-0199]   Number of violations = 5986.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0195] Start 7th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

The last five markers (shorts on M2 and M4, a spacing on M3) lay beside the
VSS straps at x = 80 to 83 um, in the middle of the slice, and stood through
two iterations before the stubborn-tile pass cleared them. Fill, the final
stage and the views followed without the timing ECO stage
(``timing_eco.rst``), and ``signoff run`` judged the result.

Every check but slack passes, DRC, LVS, clocks and electrical included. The
routed slack is 18 ps worse than on the global routes, and the worst paths
still come from the pick logic into the consumers' room flags::

    fail setup/func/SS: -0.063295 ns (at least 0), u_pick.last_consumer_onehot[27]$_SDFFE_PP0P_/QN to u_consumers.g_consumer[8].room_flag$_SDFF_PP0_/D; 451 of 12101 endpoints miss, by 6.783 ns in all
    fail output_hold/func/FF: -0.010175 ns (at least 0), u_output.consumer_n[0]$_SDFF_PP1_/QN to out_cq[0]; 152 of 189 endpoints miss, by 0.7066 ns in all
    fail hold/shift/SS: -0.02433 ns (at least 0), scan_in[2] to g_queue[21].u_queue.u_cache.number[10]$_SDFF_PP0_/SI; 2 of 12102 endpoints miss, by 0.02511 ns in all

The shift hold miss at ``scan_in[2]`` is the blind spot of the flow's shift
hold repair that ``timing_eco.rst`` describes. Output hold at the fast
corner misses at 152 of the 189 outputs by up to 10.2 ps, because the output
registers stand beside their pins and the global-route repair's 5 ps margin
did not cover the extracted wires.

===============================  ===================  ===================  ===================
Slice                            Run 30               Run 36               Run 40
===============================  ===================  ===================  ===================
Floorplan                        macro columns, west  macro row, north     as run 36
Clock tree stage                 2 hours              48 minutes           as run 36
Setup WNS after the tree (ps)    -94.1 (run 27)       -59.7                as run 36
Extra global route iterations    40                   3                    as run 36
Setup WNS on global routes (ps)  -527.2               -45.2                as run 36
Setup TNS on global routes (ns)  n/a                  -2.9                 as run 36
Hold WNS on global routes (ps)   n/a                  -6.8                 as run 36
Clock skew, slow (ps)            267                  145                  as run 36
Router markers                   352                  5,986 (stopped)      0
Setup WNS, sign-off (ps)         -439.4               n/a                  -63.3
Setup TNS, sign-off (ns)         -242.3               n/a                  -6.78
Hold WNS, sign-off (ps)          -107.5               n/a                  -24.3 (shift)
Clock pin slew, TT (ps)          764.2                n/a                  43.3
IR drop, VDD                     0.36%                n/a                  0.145%
Checks failed at sign-off        slack and 5 more     n/a                  slack only
===============================  ===================  ===================  ===================
