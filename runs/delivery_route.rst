Delivery partition to GDS
=========================

The delivery partition was taken through the whole flow twice. The first
layout, on the RTL before the FIFO clock gate change, served as a trial of
the layout checks. The second ran on commit ``382e0fe`` and was signed off
whole.

Trial layout
------------

The trial ran the flow of the time to ``5_2_detail_route.odb`` in
``build/camas_delivery`` and then, in ``build/flow_status/old_delivery``,
fill, the final stage and the GDS. Sign-off ran the layout, deck and timing
groups on it (``signoff run signoff/camas_delivery.toml --only
placement,macros,grid,routing,antenna,drc,lvs,timing -D
build_root=build/flow_status/old``, folder ``build/flow_status/old_signoff``).

Global routing had no overflow, with 25% of the tracks used. Detailed
routing took 1 hour 59 minutes at three threads. Its first pass left 10,273
markers, most of them end-of-line keep-outs and shorts on M2 and M3, and the
fourth pass none::

    [INFO DRT-0199]   Number of violations = 10273.
    [INFO DRT-0199]   Number of violations = 1332.
    [INFO DRT-0199]   Number of violations = 777.
    [INFO DRT-0199]   Number of violations = 13.
    ...
    Router violations: 0

The fill stage stopped at first::

    [ERROR DPL-0050] No fillers found for RVTN.

The RTL's clock gates are RVT cells, and the gaps beside them need RVT
fillers. The stage now places FILLER and FILLERxp5 of both flavours.

Placement, macros, grid, routing, DRC and LVS passed. DRC ran on 36 of the
die's 143 windows, and its 15,098 markers all lie in rules that stock blocks
break too. The flow's own final report agreed with sign-off's timing to
0.1 ps (setup -168.4 ps at the slow corner, hold -25.4 ps at the fast one).
Three checks failed.

===========================  =========================================  ==========================================
Check                        Sign-off's line                            Change in the flow
===========================  =========================================  ==========================================
electrical, slew             ``u_icg/GCLK 0.388 ns (at most 0.32)`` on  clock gates of a macro replaced by ICGx4
                             the 16 macro clock gates                   before the tree
electrical, port buffers     ``scan_in[1], scan_in[2]``                 BUFx2 on each scan input after stitching
clocks, slew                 ``74.264 ps (at most 60)`` on a FIFO       clock wires over 40 um buffered after the
                             entry register, 14 of 7,122 pins over      tree
slack, setup                 ``slice_valid[1]`` to a FIFO entry gate    RTL change in ``382e0fe``
                             enable, -168.4 ps
slack, hold                  3,127 endpoints at the fast corner, worst  hold repair on the extracted layout
                             -25.4 ps, all but five from the slice
                             and completion inputs into registers
===========================  =========================================  ==========================================

The clock slew misses lie on leaves behind the FIFO entry gates. The
buffer's own output slew was 32 ps and its sinks saw 78 ps at the slow
corner, so the wire and not the buffer set it, and only a buffer nearer the
sinks helps. Buffering clock wires over 40 um after the tree (16 buffers in
11 nets) left no clock pin over 45 ps in the estimate and moved the p5 to
p95 spread of register latency from 52 to 44 ps, in trials from the placed
database of the second run. The sink clustering options of the tree builder
changed nothing, because the gated subtrees keep their own clustering.

In the sign-off timing every failing hold endpoint from ``slice_data`` had
setup slack to spare at the slow corner, 20 ps at the least and 37 ps in the
median, while the flow's hold repair after global routing had seen none and
left them. The fast corner needs about 2.4 ps of delay at the slow corner for
each ps of hold, so that slack covers a miss of 8 to 15 ps and not 25.

Repair after routing
--------------------

A stage after detailed routing was tried on the second layout. It extracted
the routed layout, buffered the clock wires over 40 um (24 buffers in 19
nets), repaired hold on the extracted parasitics, removed the wires of the
624 nets of new or moved cells and routed them again incrementally. Hold
repair placed 153 cells for 3,261 failing endpoints and then stopped::

    [INFO RSZ-0046] Found 3261 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 153 hold buffers.

The detailed router then routed every net again from its guides on top of
the wires that were kept, and its first pass reached 597,817 markers at 60%,
so the run was stopped::

    [INFO DRT-0184] Done with 134445 vertical wires in 4 frboxes and 101627 horizontal wires in 5 frboxes.
        Completing 60% with 597817 violations.

The stage was removed from the flow, and the clock wires are now buffered
in the clock tree stage.

Not run on the trial: the function, logic and project groups, power and
drop, since the netlist was older than the RTL.

Second layout and its sign-off
------------------------------

The second layout ran the flow on the RTL of ``382e0fe`` to
``5_2_detail_route.odb``, with the macro clock gates as ICGx4 and the scan
inputs buffered, but before the clock tree stage buffered long clock wires.
Global routing again had no overflow, and detailed routing left no marker.
Fill, the final stage, the GDS and the views followed from that database.
The whole sign-off run is ``signoff run signoff/camas_delivery.toml -j 3
--out build/signoff_runs/delivery_full``, at three jobs and not five,
because the slice ran beside it on the other two threads. Its placement to
global routing still read the SDC from before the scan false paths of
``e709328``, so make rebuilds it from global placement.

Placement, macros, grid, routing, DRC (stock rules only, 15,134 markers),
LVS, power, drop, equivalence with the synthesized and the RTL design,
structure, crossings and every SDC check passed. The electrical check now
passes on its own, and fails only because the pending list still holds a
row for it. The failures are these::

    fail setup/func/SS: -0.066515 ns (at least 0), cmp_valid to u_completion.u_token_gate.u_icg/ENA
    fail output_setup/func/SS: -0.062818 ns (at least 0), u_output.dlv_data[147]$_SDFF_PP0_/QN to dlv_data[147]
    fail hold/func/FF: -0.037015 ns (at least 0), slice_data[254] to g_slice[1].u_fifo.g_entry[4].word[94]$_DFF_P_/D; 2154 of 15197 endpoints miss
    fail slew/func/TT: 108.32 ps (at most 60), g_slice[1].u_fifo.g_entry[0].word[146]$_DFF_P_/CLK; 61 of 7122 pins over
    fail synth/test=workload: ... camas_slice_cache.v:239: Assertion failed in camas_tb.dut.u_slice0.g_queue[0].u_queue.u_cache
    fail all: 80 % (at least 85), 24 of 30 caught
    error run: runs/signoff.csv has no row for camas_delivery

The completion valid input feeds the token clock gate's enable, the same
shape that ``382e0fe`` took out of the FIFO, and it needs the same kind of
RTL change. The clock slew needs the clock tree stage's new step, which this
layout predates. The hold misses are the input windows described above. The
gate-level simulation stops in the slice's RTL, at an assertion that fires
in the first cycles of every run from a random start, and the mutant score
belongs to the bench.

================================  ==================  ==================
Delivery partition                Trial layout        Second layout
================================  ==================  ==================
RTL                               before 382e0fe      382e0fe
Global route overflow             0                   0
Router markers                    0                   0
Cells (no taps or fill)           28,705              28,158
Cell area (um2)                   5,029.8             4,962.7
Setup WNS, slow (ps)              -168.4              -66.5
Setup TNS, flow, slow (ps)        -5,254.9            -586.5
Hold WNS, fast (ps)               -25.4               -37.0
Clock pins over 60 ps at TT       14                  61
Wire length (um)                  211,400             211,818
Static drop                       not run             0.23%
Power (mW)                        not run             15.65
================================  ==================  ==================

Power and drop rest on the macros' typical-only views and are estimates.


Third layout, on the RTL of ``65d9f62``
---------------------------------------

The third layout (run 31) ran the whole flow with ``make final views
LEVEL=camas_delivery THREADS=6`` on the RTL of ``65d9f62``, in which the
completion token loads through an enable on the free clock, and with the
40 ps hold budget on the ports from the slices. The clock tree stage now
repairs hold in both modes. It ended at setup -37.1 ps and hold -17.9 ps
(the last on a scan hop), where the second layout's stage had ended at hold
-28.5 ps with 9.0 ns of TNS after 11,400 iterations, and it took 4 minutes
in place of over an hour. Global routing had no overflow. Detailed routing
took 63 minutes at six threads and left no marker after its fourth pass::

    [INFO DRT-0199]   Number of violations = 9588.
    [INFO DRT-0199]   Number of violations = 1261.
    [INFO DRT-0199]   Number of violations = 815.
    [INFO DRT-0199]   Number of violations = 0.

The whole sign-off run (``signoff run -j 3 signoff/camas_delivery.toml
--record``, folder ``build/signoff/camas_delivery``) passed 23 checks,
among them placement, routing, DRC (14,821 markers in stock rules only, 36
windows), LVS by tracing, equivalence, gate-level simulation from random
starts (the slice assertion now waits for reset), crossings, power, drop
and every SDC check. Electrical failed only on the pending row that it no
longer needs. What stays open::

    fail setup/func/SS: -0.055482 ns (at least 0), cmp_token[26] to u_completion.token[26]$_SDFFE_PP0P_/D; 35 of 15198 endpoints miss
    fail output_setup/func/SS: -0.035001 ns (at least 0), u_output.dlv_data[72]$_SDFF_PP0_/QN to dlv_data[72]; 3 of 215 endpoints miss
    fail hold/shift/SS: -0.038833 ns (at least 0), scan_in[0] to reset$_DFF_P_/SI; 2 of 15199 endpoints miss
    fail slew/func/TT: 84.035 ps (at most 60), g_slice[1].u_fifo.g_entry[0].word[145]$_DFF_P_/CLK; 21 of 7122 pins over
    fail all: 80 % (at least 85), 24 of 30 caught

The token registers are clocked about 35 ps before the mean arrival at the
slow corner and about 25 ps after it at the fast one, because the register
tree carries four delay buffers to match the gated FIFO branches. Hold
repair at the fast corner therefore put an HB4 (92 ps at the slow corner) on
each ``cmp_token`` input, which is where setup is lost. The output misses
carry a hold buffer on the flop's QN net, which also feeds the next scan
flop. The shift miss at ``scan_in[0]`` is the first flop of chain 0, which
the global route stage's shift repair left 39 ps short. The clock slew
misses lie on leaves of the FIFO entry trees, which stretch over more than
40 um of the partition. The mutant score comes from the delivery
partition's own draw of 30, caught by the top bench before its newest
phases.

================================  ==================  ==================
Delivery partition                Second layout       Third layout
================================  ==================  ==================
RTL                               382e0fe             65d9f62
Router markers                    0                   0
Cells (no taps or fill)           28,158              28,277
Setup WNS, slow (ps)              -66.5               -55.5
Failing setup endpoints           not kept            35 and 3 outputs
Hold WNS, func (ps)               -37.0               +0.3 (fast)
Hold WNS, shift (ps)              not kept            -38.8 (2 endpoints)
Clock pins over 60 ps at TT       61                  21
Static drop                       0.23%               0.27%
Power (mW)                        15.65               15.66
================================  ==================  ==================

Power and drop rest on the macros' typical-only views and are estimates.
The clock report (``make clock-report``, ``build/checks``) gives the
registers of ``clk`` a spread of 89 ps at the slow corner (257 to 346 ps,
mean 302 ps) and 53 ps at the fast one.

Fourth layout
-------------

Run 35 took the frozen delivery RTL from its synthesized netlist through
every stage to GDS and views with ``make`` at 4 threads, in a build folder
of its own, on the scripts of this landing. Three changes came from run 31.
The completion link (``cmp_*``), and in shift mode the core scan inputs,
count on a 40 ps hold budget that the top meets on its own side
(``doc/constraints.rst``), so no hold delay sits on the token inputs. Scan
stitching gives the hop out of every output register a buffer of its own
(213 here), so shift hold repair no longer delays a port path. The clock
stage pads both clocks to the partitions' insertion target and takes the
RTL's RVT clock gates to LVT::

    Clock clk: mean insertion 282.6 ps at the slow corner, target 400.0 ps
    Clock clk: 5 pad buffers, mean insertion 390.9 ps slow, 230.6 ps fast
    Clock ring_clk: 4 pad buffers, mean insertion 199.7 ps slow, 119.1 ps fast
    Clock clk: 14 early leaves raised with 15 buffers

Sign-off (``build/signoff/camas_delivery``) passes 26 checks, among them
DRC, LVS, equivalence, gate-level simulation, IR drop (0.41%) and the
mutants, now with the partition's own bench (30 of 30, 20 of 20). Two stay
open::

    fail setup/func/SS: -0.02278 ns, g_slice[1].u_fifo.head[5]$_SDFFE_PP0P_/QN to u_output.dlv_data[16]$_SDFF_PP0_/D; 93 of 15198 endpoints miss
    fail output_setup/func/SS: -0.004637 ns, u_output.dlv_data[142]$_SDFF_PP0_/QN to dlv_data[142]
    fail hold/func/SS: -0.001197 ns, slice_data[306] to g_slice[1].u_fifo.g_entry[4].word[146]$_DFF_P_/D
    fail hold/shift/SS: -0.019112 ns, scan_in[0] to reset$_DFF_P_/SI
    fail slew/func/TT: 91.285 ps (at most 60), g_slice[1].u_fifo.g_entry[3].word[89]$_DFF_P_/CLK; 13 of 7122 pins over

The ``cmp_token`` misses of run 31 are gone. The worst setup path is now the
merge itself, from a FIFO head through the round-robin into the delivery
register. The shift hold miss is the first flop of chain 0, the core reset
register, which sits late on the ungated register tree. Limiting leaf
clusters to 30 um did not cure the clock slew at the FIFO entries; their
leaves behind the entry gates need stronger drivers. The sign-off's record
check fails only because ``runs/signoff.csv`` still holds run 31's
figures.

A timing repair stage on the routed database, between detailed routing and
fill, was tried for the last misses and dropped. With the global router's
routes loaded, repair stopped on a net whose global route the detailed
route had replaced (``RSZ-0074``). Without them, setup repair crashed in the
global router's callback when it resized the first cell
(``grt::GlobalRouter::addDirtyNet``, signal 11).

=================================  ==================  ==================
Delivery partition                 Run 31              Run 35
=================================  ==================  ==================
Router markers                     0                   0
Cells (no taps or fill)            28,277              28,016
Setup WNS, slow (ps)               -55.5               -22.8
Failing setup endpoints            35 and 3 outputs    93 and 1 output
Hold WNS, func (ps)                +0.3 (fast)         -1.2 (slow)
Hold WNS, shift (ps)               -38.8               -19.1
Clock pins over 60 ps at TT        21                  13 (91.3 ps)
Mean clk arrival, port registers   302 ps              380 ps (slow)
Static drop                        0.27%               0.41% (VSS)
Power (mW)                         15.66               25.11
=================================  ==================  ==================

Power now comes from the partition bench's ``merge`` run, which keeps the
merge busier than the top's workload did, so the two power figures are not
comparable. Power and drop rest on the macros' typical-only views and are
estimates.
