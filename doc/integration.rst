Camas-EVS integration
=====================

Camas-EVS reaches the chip as one hard macro, ``camas_evs``, a strip of
741.204 by 143.100 um in ASAP7. Inside it, four queue slices
(``camas_slice``, instances ``u_slice0`` to ``u_slice3``) and the delivery
partition (``camas_delivery``, ``u_delivery``) are hardened blocks of their
own, and the top adds a thin layer of logic in a south and a north band. You
place the top, feed its supply through bumps on M9 and wire its pins on the
south, north and west edges. The behaviour at the pins is described in
*Camas-EVS interface*, and the reasons behind the floorplan and the budgets
in *Camas-EVS specification* and *Timing constraints*.

Every timing figure below rests on the register files' typical-only timing
view and is an estimate. Each measured figure names the run that made it
(see the run table in the run records).

Outlines and pins
-----------------

==================  ============================  ==================  =============  ===========
Level               Instances                     Die (um)            Signal layers  Supply pins
==================  ============================  ==================  =============  ===========
``camas_evs``       the top                       741.204 x 143.100   M2 to M7       M9 straps
``camas_slice``     ``u_slice0`` to ``u_slice3``  144.342 x 120.960   M2 to M6       M6 straps
``camas_delivery``  ``u_delivery``                103.788 x 127.440   M2 to M6       M6 straps
==================  ============================  ==================  =============  ===========

The partitions stand on the 12 um south band in the order ``u_slice0``,
``u_slice1``, ``u_delivery``, ``u_slice2``, ``u_slice3``. Slices 2 and 3 are
mirrored (MY), so that every slice faces the delivery partition with its
output side. The channels between the partitions measure 11.958 to
11.994 um (run 38). The top routes its signals over the partitions on M7
alone, and M8 and M9 carry its supply mesh.

Pins lie on M5 on the north and south edges and on M4 and M6 on the east and
west edges. Positions are given in um along the edge from the level's south
or west corner, as placed in R0. The pin placer packs each group at its
minimum pitch inside its range, and the final DEF and the LEF give the exact
places.

==================  ======  ================  ================================================================
Level               Edge    Range (um)        Pins
==================  ======  ================  ================================================================
``camas_evs``       south   310.6 to 368.6    ``enq_valid``, ``enq_data[159:0]``
``camas_evs``       south   369.6 to 371.6    ``clk``, ``rst_n``
``camas_evs``       south   372.6 to 390.6    ``crd_valid``, ``crd_port[4:0]``, ``crd_queue[7:0]``
``camas_evs``       north   above the         ``dlv_valid``, ``dlv_cq[4:0]``, ``dlv_data[159:0]``, ``cmp_valid``,
                            delivery          ``cmp_token[31:0]``, each straight above the delivery partition's
                            partition         own pin
``camas_evs``       west    1.5 to 11.5       ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``,
                                              ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
``camas_slice``     north   94.5 to 128.9     ``out_*``, ``fifo_credit``, ``rel_*``, ``rob_credit``
``camas_slice``     south   2 to 12           ``ring_clk``, ``ring_reset``, ``ring_in_*``, ``scan_in[3]``
``camas_slice``     south   13 to 18          ``scan_en``, ``scan_in[2:0]``, ``scan_out[2:0]``
``camas_slice``     south   20 to 132.3       ``enq_valid``, ``enq_data[159:0]``, with ``clk`` and ``core_reset``
                                              at the middle of the edge (72.2)
``camas_slice``     south   134.3 to 142.3    ``ring_out_*``, ``scan_out[3]``
``camas_delivery``  north   20.8 to 83.0      ``dlv_*``, ``cmp_*``
``camas_delivery``  west    85.4 to 125.4     the buses, credits and releases of slices 0 and 1, and ``rel_cq``
``camas_delivery``  east    85.4 to 125.4     the buses, credits and releases of slices 2 and 3
``camas_delivery``  south   31.1 to 72.7      ``crd_*``, ``clk``, ``ring_clk``, ``core_reset``, ``ring_reset``,
                                              ``scan_*``, ``ring_in_*``, ``ring_out_*``
==================  ======  ================  ================================================================

Supply
------

Each partition has M1 and M2 rails under its rows, and M5 straps (0.12 um
wide) and M6 straps (0.288 um) at a pitch of 5.4 um. Its supply pins are the
M6 straps. The top has M1 and M2 rails in its bands, M7 straps 0.544 um wide
that join the partitions' M6 pins through vias, and a mesh of M8 and M9
straps 1.6 um wide. All of the top's straps repeat every 10.8 um, and its
supply pins are the M9 straps.

You feed the top at 92 bumps, 46 for each of ``VDD`` and ``VSS``. Each bump
is a 16 um pad over an M9 strap of its own net. The bumps stand in 23
columns 32.4 um apart (k = 0 to 22 from the west) and in four rows at 1/8,
3/8, 5/8 and 7/8 of the die height (y = 17.89, 53.66, 89.44 and 125.21 um).
The two rails alternate along every row and every column.

====  ========================  =====================================  =====
Rail  Strap centre x (um)       Rows, counted from the south           Bumps
====  ========================  =====================================  =====
VDD   17.880 + 32.4 k           1 and 3 where k is even, 2 and 4 odd   46
VSS   15.880 + 32.4 k           2 and 4 where k is even, 1 and 3 odd   46
====  ========================  =====================================  =====

The static drop analysis feeds each bump at five points 3 um apart along its
strap, so it assumes that every bump is connected. Of the 3% allowed on each
rail, the top takes 2.5% and each partition 0.5%. The top dropped 1.17%
(run 32), the delivery partition 0.42% (runs 45 and 46) and the slice 0.139%
(run 45). The top and the worst partition together dropped 1.48% on runs 30
to 32.

Clocks
------

==============  ========  ==========================  ==========  ===================
Clock           Top pin   Functional period           Shift       Partition target
==============  ========  ==========================  ==========  ===================
``clk``         south     1.111 ns                    10 ns       400 ps +/- 10 ps
``ring_clk``    west      10 ns, asynchronous to clk  10 ns       200 ps +/- 10 ps
==============  ========  ==========================  ==========  ===================

Each partition builds the tree of each clock from its own pin to one
insertion delay at the slow corner, the target above, and its Liberty view
gives that delay behind each clock pin. The top clocks the five partition
pins and its own registers from one trunk and balances them to each other,
so the insertion that you see at a top pin is the top's trunk plus the
partition's tree. In run 37 the top reached every partition's registers
within 4.4 ps on ``clk``.

====================  ============  ========  ===============  ========  =====================================
Level                 Clock         Slow      Typical          Fast      Run
====================  ============  ========  ===============  ========  =====================================
``camas_slice``       ``clk``       400.6 ps  297.6 ps         239.2 ps  45, sign-off on the extracted
                                                                         layout
``camas_slice``       ``ring_clk``  181.8 ps  134.8 ps         108.4 ps  45, as above
``camas_delivery``    ``clk``       392.5 ps  290.0 ps         232.1 ps  46, as above
``camas_delivery``    ``ring_clk``  197.2 ps  146.5 ps         118.0 ps  46, as above
``camas_evs``         ``clk``       740.1 ps  not recorded     not       43, mean of the top's registers,
                                                               recorded  on trial views
``camas_evs``         ``ring_clk``  953.1 ps  not recorded     not       37, the top's registers, on trial
                                                               recorded  views
====================  ============  ========  ===============  ========  =====================================

The hand-off SDC holds 33 ps of setup and 8 ps of hold uncertainty on both
clocks, and a derate of 5% early and late on every cell and net (10% on the
register files' cells).

Reset
-----

``rst_n`` (core) and ``ring_rst_n`` (ring) are asynchronous and active low.
Each passes a two-stage synchronizer in the top and one register stage at
every partition, so that all logic of a domain leaves reset on the same
edge. Hold each reset low for at least two cycles of its own clock.

For each domain, A0 is the first rising edge of its clock at which its reset
pin is sampled low and E0 the first at which it is sampled high again. From
A3 on every register of the domain holds its reset value, and from E3 on it
loads normally.

Apply both resets after power-up and after every scan shift, because the
flip-flops and register files then hold arbitrary values, and release
``rst_n`` only after edge A3 of the ring reset. Only the ring reset clears a
ring node's request registers and ring-side state, and the core side
performs any request level that rises after its own reset. If ``rst_n`` is
released first, a node that still holds power-up or scan values can
therefore cause a write of an arbitrary value to an arbitrary register. A
later reset of one domain alone needs no such order.

=====================================  ===================================================================
Ports                                  After a reset of their own domain
=====================================  ===================================================================
``enq_valid``, ``enq_data``            Transfers at A3 to E2 are ignored. The first one accepted is at E3.
``cmp_valid``, ``cmp_token``           As for the enqueue link. Consumers must drop the tokens that they
                                       still owe.
``dlv_*``, ``crd_*``                   Valid is 0 from A3. The first delivery needs a queue set up over
                                       the ring, and an atomic entry leaves no earlier than the cycle
                                       after E3+128.
``ring_in_*``                          Flits at A3 to E2 are ignored. The first one accepted is at E3 of
                                       ``ring_clk``.
``ring_out_*``                         Valid is 0 from A3 until a flit comes round.
=====================================  ===================================================================

A reset of one domain leaves the other running. A ring request whose header
enters after E3 of the core reset is performed and answered normally.

Scan
----

The top has 17 scan chains between ``scan_in[16:0]`` and ``scan_out[16:0]``
on its west edge. You shift them with ``scan_en`` at 1 and both clocks at
10 ns. Chains 0 to 15 run on ``clk`` and chain 16 on ``ring_clk``, so no
chain mixes the two domains and none needs a lockup latch. Every scan
flip-flop has only an inverted output, so a chain of an odd number of
flip-flops shifts its pattern out inverted. The stages of the ring nodes'
synchronizers and of the two reset synchronizers are on no chain. Hold
``scan_en`` at 0 in functional operation.

=========  ==========================================================  ============  ==========================
Top chain  Contents                                                    Clock         Flip-flops
=========  ==========================================================  ============  ==========================
0 to 2     ``u_slice0`` core chains 0 to 2                             ``clk``       1,903, 1,902, 1,902
3 to 5     ``u_slice1`` core chains 0 to 2                             ``clk``       1,903, 1,902, 1,902
6 to 8     ``u_slice2`` core chains 0 to 2                             ``clk``       1,903, 1,902, 1,902
9 to 11    ``u_slice3`` core chains 0 to 2                             ``clk``       1,903, 1,902, 1,902
12 to 14   ``u_delivery`` core chains 0 to 2                           ``clk``       2,350, 2,350, 2,349
15         the top's core registers                                    ``clk``       394
16         the top's ring node, then the ring chains of                ``ring_clk``  521 (104 of the top's,
           ``u_slice0``, ``u_slice1``, ``u_delivery``, ``u_slice2``,                 87 a slice, 69 of the
           ``u_slice3``                                                              delivery partition)
=========  ==========================================================  ============  ==========================

The partitions' lengths are those of run 45's layouts. The top's chain 15
and its own 104 ring flip-flops come from the trial in the run record Scan
insertion (section Chains and shift results), on a placed copy of the
top. Each level's chain list in the hand-off gives
the order, the length and the inversion of every chain of the layout that
you receive.

Port budgets
------------

A budget is the time spent outside the block. It counts from the mean clock
arrival at the top's registers. An input arrives at most its budget after
that edge, and an output must be stable its budget before the next edge.
Every minimum delay is 0. In shift mode every port takes 4 ns each way
against its own clock. ``rst_n`` and ``ring_rst_n`` have no budget, and the
top bounds each of them to 1.111 ns into the first stage of its
synchronizer.

=============================================  ============  ==================  ==================
Ports                                          Clock         Input, functional   Output, functional
=============================================  ============  ==================  ==================
``enq_valid``, ``enq_data``                    ``clk``       500 ps
``cmp_valid``, ``cmp_token``                   ``clk``       450 ps
``crd_valid``, ``crd_port``, ``crd_queue``     ``clk``                           450 ps
``dlv_valid``, ``dlv_cq``, ``dlv_data``        ``clk``                           500 ps
``ring_in_valid``, ``ring_in_data``            ``ring_clk``  4 ns
``ring_out_valid``, ``ring_out_data``          ``ring_clk``                      4 ns
``scan_in[15:0]``, ``scan_out[15:0]``          ``clk``       not timed           not timed
``scan_in[16]``, ``scan_out[16]``              ``ring_clk``  not timed           not timed
=============================================  ============  ==================  ==================

Inside the top, each partition takes 222 ps of the core period on its own
side of every path between partitions, and its SDC gives each core-clock
port a delay of 889 ps both ways. A hold minimum of 40 ps applies to the
ports between a slice and the delivery partition, to ``core_reset`` and a
slice's ``enq_*``, and to the delivery partition's ``cmp_*``. Every
ring-clock port has 4 ns.

Revisions
---------

The block comes in two revisions with the same ports and pins at every
level, so either one drops into the same place. They differ only in the
delivery partition, which ``rev2`` takes from the layout ECO on the routed
base.

=============================  ================================  =====================================================
Item                           base                              rev2
=============================  ================================  =====================================================
Delivery merge                 round-robin over the four slice   a release that is a candidate wins while more than 96
                               FIFO heads and the release        reorder slots are held, ROBCNT above 96 (ECO 1, release
                                                                 priority)
Token for a consumer with no   pops the history list, HISTCNT    dropped with HISTCNT unchanged, and STATUS bit 0 set
outstanding delivery           wraps to 63 and holds that        until software writes 1 to it (ECO 2, orphan
                               consumer's sources until a core   completion)
                               reset
Delivery partition files       the base layout                   the ECO layout, with three more flip-flops
                                                                 (``u_reorder.crowded``, ``u_completion.orphan``,
                                                                 ``u_registers.status``), and at most 300 cells
                                                                 added or moved by its sign-off goal
Delivery ports, pins, outline  as built                          as the base
and clock tree
Chains 12 to 14                as in the table of Scan           three more flip-flops between them
Slice files, top netlist,      as built                          the base's files
SPEF and SDC
Top GDS                        as built                          the top's own layout streamed with the rev2 delivery
                                                                 partition in place of the base
=============================  ================================  =====================================================

Software sees the difference in STATUS bit 0 of the delivery partition
(node 3, address 0x020), which only ``rev2`` sets.

Hand-off files
--------------

You build the hand-off from the project root after the levels and the ECO
revision are built:

.. code-block:: sh

   make handoff

The target reads the final files of every level and never builds them. It
fails with a list of every missing input, and of every layout file older
than its level's final database. ``HANDOFF_DIR`` moves the output (by
default ``build/handoff``) and ``THREADS`` sets the threads of each tool.
``make handoff-base`` or ``make handoff-rev2`` builds one revision, and
``make handoff-REVISION-LEVEL`` one level of one revision. The logs go to
``HANDOFF_DIR/work``.

Each level of each revision lands in ``HANDOFF_DIR/REVISION/LEVEL``, with
REVISION ``base`` or ``rev2`` and CORNER ``slow``, ``typical`` or ``fast``.

=============================  ==========================================================  =============
File                           Content                                                     Levels
=============================  ==========================================================  =============
``LEVEL.gds``                  layout (the top's holds the partitions, and the register    all
                               files are empty cells)
``LEVEL.lef``                  abstract, M1 to M6 blocked                                  partitions
``LEVEL_CORNER.lib``           timing model                                                partitions
``LEVEL.v``                    netlist without taps and fillers                            all
``LEVEL_CORNER.spef``          parasitics                                                  all
``LEVEL_MODE_CORNER.sdc``      constraints of mode ``func`` or ``shift``                   all
``LEVEL_scan_chains.txt``      scan chains, flip-flop by flip-flop                         all
=============================  ==========================================================  =============

The top has no abstract or timing model of its own, because it was not built
for a parent. You receive its GDS, netlist, parasitics, constraints and
chain list, and its outline and pins are given above. The kit has one set of
extraction rules, so the three SPEF files of a level are copies of one
extraction.

The project's SDC counts each port budget from the clock arrival at a
reference register, the one nearest the mean arrival, which a script of the
sign-off tool picks. The hand-off gives that arrival as a number. ``make
handoff`` reads the project's SDC on the final database with one corner
loaded, as sign-off does, writes the constraints back with OpenSTA's
``write_sdc``, and adds the reference register's clock arrival to every
input delay and subtracts it from every output delay, the late arrival for
``-max`` and the early one for ``-min``. The arrivals come from the SPEF
that you receive, where sign-off extracts the layout again with the same
rules. The numbers hold at one corner, so each mode has a file for each
corner. Every file starts with ``set_units -time ps -capacitance fF`` and
sets on-chip-variation analysis.

Read the kit's sequential Liberty with the ``when`` condition removed from
the clock arcs of the clock gates (``ICG*``), as sign-off does. The kit
conditions those arcs on the enables, and with ``scan_en`` held at 1 OpenSTA
then stops the clock at every gate, so the gated registers have no clock in
shift mode. ``make handoff`` writes such copies to ``HANDOFF_DIR/work`` and
uses them for every constraint file and its check.

Each file is then read in plain ``sta`` with the corner's Liberty and the
hand-off's netlist and parasitics, and timed again. The target fails on any
error or warning of that read, on a file that still calls the sign-off
script or names a reference pin, and on any difference from the project's
SDC on the same layout. It compares the count of endpoints, the worst slack
(within 0.01 ps) and the sum of slacks (within 0.01 ps an endpoint), for
setup and for hold, over every endpoint, over the endpoints that an input
reaches and over the outputs.

For ``rev2`` the slice's files are copies of the base's. The top's GDS is
streamed again from the top's final DEF by its stream script, which reads
each partition's GDS from a folder of links to the ``rev2`` hand-off GDS,
and the top's constraints are checked with the ``rev2`` partitions' Liberty.

Not signed off
--------------

No level is signed off. The sign-off's pending list names every miss with its
cause.

==================  ======================  ================================================================
Level               Last whole sign-off     Open
==================  ======================  ================================================================
``camas_delivery``  run 46, failed on a     setup -26.3 ps at 155 endpoints from ``cmp_valid``, output
                    pending row that no     setup -9.6 ps at ``dlv_data[152]``; hold and clock pin slew
                    longer failed           are met
``camas_slice``     run 45, failed          die area 17,473 um2 against 17,470, slew 340.3 ps against
                                            320 ps at 4 pins (slow corner), setup -65.2 ps at 617
                                            endpoints, output hold -14.5 ps at 57 outputs (fast
                                            corner), shift setup -1.6 ps
``camas_evs``       run 44, failed, on the  every group passed its items but one crossing, which is now
                    views of runs 40 and    listed. The top was not judged again, and it can't pass
                    35                      while its partitions are open
rev2                not signed off          ECO 1's layout was still in its detailed route in run 45
==================  ======================  ================================================================

Flat timing of the whole hierarchy missed setup by 420.1 ps and hold by
208.6 ps at the slow corner and 110.4 ps at the fast corner on runs 30 to
32. The register files have no layout in the kit, so they stay empty cells
in every GDS.
