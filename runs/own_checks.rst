Own checks of the targets outside sign-off
==========================================

``signoff`` does not measure every target of the block. The project's own
checks cover the rest: cell counts and the SLVT share, the starting
utilization, channels, the top's pin sides, signal layers and partition supply
pins, the static IR drop of the levels added together, a four-state
simulation of the reset, the RTL's scan ports, and flat timing across the
hierarchy. Each prints one
``PASS`` or ``FAIL`` line a check and exits with 1 on any miss, and also when
an input (a database, a report or a figure in it) is missing or cannot be read.
You run them with the targets of ``scripts/checks.mk``.

=====================  ================================  ==========================================================
Target                 Script                            Rule
=====================  ================================  ==========================================================
``check-targets``      ``scripts/check_targets.tcl``     placed cells at most 10% over the estimate (21,000 a
                                                         slice, 19,000 delivery, 10,000 top, 113,000 for four
                                                         slices, the delivery partition and the top), SLVT cells
                                                         (``*_SL``) at most 25% of each level and of all, starting
                                                         utilization within 1 point of 48% (slice) and 46%
                                                         (delivery), partition supply pins on M6 alone, channels
                                                         of at most 12 um, top pins ``dlv_*`` and ``cmp_*`` north,
                                                         ``enq_*`` and ``crd_*`` south, ``ring_*`` and ``scan_*``
                                                         west, no signal wire outside M2 to M6 (partitions) or M2
                                                         to M7 (top)
``check-ir``           ``scripts/check_ir.py``           the top's drop plus the worst partition's at most 3% on
                                                         each rail, from ``ir_drop_pct`` and the ``drop/NET``
                                                         items of each ``report.json``
``four-state``         ``scripts/rtl_sim.sh``            no valid signal unknown from edge A3 of its domain on
``scan-ports``         ``scripts/rtl_sim.sh``            every ``scan_out`` port of the RTL reads 0: the top's 17
                                                         and each partition instance's 4, at both edges of both
                                                         clocks, in func and shift mode, with ``scan_in`` random
``flat-timing``        ``scripts/flat_timing.tcl``       setup and hold slack at least 0 at the slow and fast
                                                         corners, every driver that reaches a load annotated
``check-cases``        ``scripts/check_cases.sh``        every good and bad input below gives its expected line
=====================  ================================  ==========================================================

The cell count uses placed standard cells without macros, taps, end caps and
fill, as the run table does. The estimates are approximate, so a level passes
up to 10% over its estimate. Utilization is measured on the
floorplan database (``2_1_floorplan.odb``), because placement adds port and
repair buffers afterwards. The signal layer check reads ``final.odb`` of each
level, counts vias on their upper layer and fails on a database without any
routed signal net. Databases and reports can be pointed elsewhere with
``DB_LEVEL``, ``FLOORPLAN_DB_LEVEL``, ``ROUTED_DB_LEVEL``, ``IR_TOP``,
``IR_PARTITIONS`` and ``FLAT_RUNS``.

Results on the current design
-----------------------------

``check-targets`` was run on the placed partitions in ``build/`` and on the
top that was placed on development views in ``build/top_dev/camas_evs``
(``build/checks/targets/run2.log``). The slice database in ``build/`` was
rebuilt between two runs of the check, so the first run read 51,175 slice
cells and the second 57,497::

    FAIL camas_slice cells: 57497 placed, 0 unplaced, estimate 21000, ratio 2.74 (at most 1.10)
    FAIL camas_delivery cells: 22884 placed, 0 unplaced, estimate 19000, ratio 1.20 (at most 1.10)
    PASS camas_evs cells: 5327 placed, 0 unplaced, estimate 10000, ratio 0.53 (at most 1.10)
    FAIL camas_evs channel u_slice0 to u_slice1: 12.012 um (at most 12 um)
    FAIL all cells: 258199 placed, estimate 113000, ratio 2.28 (at most 1.10)

=============================  =========================  =======================================
Check                          Result                     Status
=============================  =========================  =======================================
cells, slice                   57,497 (2.74)              missed
cells, delivery                22,884 (1.20)              missed
cells, top                     5,327 (0.53)               met
cells, all                     258,199 (2.28)             missed
SLVT, every level and all      0%                         met
utilization, slice             47.98%                     met
utilization, delivery          45.98%                     met
supply pins, both partitions   on M6                      met
channels (development top)     12.012, 12.012, 12.012,    missed by 12 nm, on a database placed
                               11.964 um                  before the top's macro script was changed
top pin sides                  every group on its edge    met
signal layers                  no routed database         not run, fails as a missing input
IR drop                        no report with ``ir``      not run, fails as a missing input
=============================  =========================  =======================================

``four-state`` passed on the working tree of this run (the slice with its
uncommitted changes and without a flow-map clear), with atomic entries whose
flow map words were never written::

    four-state: 300 idle cycles after reset, 0 unknown samples
    four-state: 8 deliveries, 8 credits, 8 tokens returned
    FOUR-STATE PASS

The bench compiles the whole RTL with the two macro models, which power up
unknown, and a latch model of the clock gate. It holds both resets low for
100 core cycles, releases them together, idles 300 cycles, writes seven
slice 0 registers over the ring (a parallel queue for consumer 0 and an atomic
queue for consumer 1), enqueues four entries to each and returns every token.
It samples ``dlv_valid``, ``crd_valid``, the four slice enqueue and output
valids, ``fifo_credit``, ``rel_valid``, ``rob_credit``, the delivery
partition's ``crd_valid``, ``scan_out`` and the six ring segments on the
falling edge of their clock.

Flat timing
-----------

No level is routed, so ``flat-timing`` has not been run on its real inputs,
the ``layout/final.v`` and ``parasitics/SS.spef`` and ``FF.spef`` of each
level's ``signoff`` run. A dry run used the placed slice and delivery
netlists with parasitics estimated from placement and the top's synthesized
netlist, from a copy of the script in which the clocks stay ideal
(``build/checks/flat_dev/run_ideal4.log``). With propagated clocks and no
clock tree, the unbuffered clock nets took the session past 18 GB, and that
run was stopped. The dry run linked 230,245 instances, applied the eight ring
node exceptions of each partition inside its instance, and took under three
minutes. Its slow-corner setup slack, -115.5 ps, is the placed slice's own
at that time. The dry run's figures show that the script works, and are no
timing result::

    PASS link: 230245 instances in the flat design, partitions not linked: none
    PASS exceptions u_slice0: 8 ring node exceptions from camas_slice_func.sdc, 0 pin lists that match nothing
    FAIL parasitics slow: 5016 drivers without their parasitics
    FAIL setup slow: WNS -115.5 ps, TNS -41504.4 ps
    FAIL hold fast: WNS -18.5 ps, TNS -6265.7 ps

The first dry run left 232,236 drivers unannotated. Each ``read_spef
-corner`` without ``-name`` starts the corner's parasitics afresh, so every
read replaced the one before it, and only the last slice kept its parasitics.
The top's SPEF is now read first and each partition is added with ``-name``
set to the corner::

    Found 232236 unannotated drivers.       (before)
    Found 3817 unannotated drivers.         (after, the top has no SPEF in the dry run)

Partly annotated drivers (1,199 in the dry run) also fail the check. Whether
nets that cross a partition edge are annotated whole from the two SPEF files
will only show on the routed levels.

Bad inputs
----------

``make check-cases`` builds bad databases from the delivery partition placed
in ``build/checks/camas_delivery`` (22,752 cells, as run 16) with
``tests/cases/checks/make_cases.tcl``, and a small top in which register
files stand in for the partitions. It then runs every check on them and on
the report files of ``tests/cases/checks``. All 19 cases gave their expected
line (``build/checks/check_cases3.log``).

=====================  =====================================================  ====================================================================
Case                   Input                                                  Line
=====================  =====================================================  ====================================================================
top_good               top with 10 um channels, pins on their edges, M7 wire  only the two totals fail, which need all three levels
top_channel            one channel of 15 um                                   ``FAIL camas_evs channel u_delivery to u_slice2: 15.000 um``
top_pins               ``dlv_valid`` south, ``crd_valid`` east                ``FAIL camas_evs pins dlv_*: 1 pins, 1 off the north edge``
top_high               one top wire on M8                                     ``FAIL camas_evs signal layers: ... M8 2``
delivery_missing       no database                                            ``FAIL camas_delivery placed database: ... is missing``
slvt                   every third LVT cell swapped for its SLVT twin         ``FAIL camas_delivery slvt: 7555 of 22752 cells, 33.2%``
supply_pin             VDD pins moved to M5                                   ``FAIL camas_delivery supply pins: ... {VDD on M5}``
utilization_good       the delivery floorplan                                 ``PASS camas_delivery utilization: 45.99%``
utilization_low        the floorplan without one history macro                ``FAIL camas_delivery utilization: 43.78%``
routed_good            four nets routed on M2 to M6                           ``PASS camas_delivery signal layers``
routed_high            a fifth net with a wire on M7                          ``FAIL camas_delivery signal layers: ... M7 2``
routed_missing         no routed database                                     ``FAIL camas_delivery routed database: ... is missing``
ir_good                top 2.1%, partitions up to 0.47%                       ``ir: PASS``
ir_high                top 2.6% on VDD                                        ``FAIL ir VDD: 3.020%``
ir_no_figure           a partition report whose ``ir`` check did not run      ``FAIL ir input: ... has no ir_drop_pct figure``
ir_missing             no top report                                          ``FAIL ir input: ... No such file``
four_state_fault       ``crd_valid`` of the delivery output without reset     ``ERROR delivery crd_valid is unknown at 4.448 ns, cycle 4``
flat_missing           no run folders                                         ``FAIL inputs: 9 missing ...``
flat_truncated         the delivery partition's slow SPEF cut after half      ``FAIL parasitics slow: 13919 loaded drivers without parasitics``
                       of its nets
delivery_cells         the placed delivery partition                          ``PASS camas_delivery cells: 22822 placed``
delivery_unplaced      the delivery floorplan, whose cells are unplaced       ``FAIL camas_delivery cells: 0 placed, 22334 unplaced``
=====================  =====================================================  ====================================================================

The four-state fault comes from ``tests/cases/checks/four_state_no_credit_reset.sed``,
applied to the current RTL, and the case fails if the script no longer
changes the file. The bench saw the unknown valid at the partition boundary
from edge A3 on, and at the top's ``crd_valid`` in the cycle after the
partitions left reset. The flat timing script also failed plainly on a SPEF without nets
(``syntax error``), on a slice netlist that defines no ``camas_slice``
(``FAIL link: camas_evs did not link``, ``build/checks/flat_unlinked``) and
on the dry run's unannotated drivers. These three need the large netlists, so
they are not among the cases of ``make check-cases``.

Scan ports of the RTL
---------------------

In the RTL every ``scan_out`` port is driven low, and the chains appear only
at scan insertion (``doc/interface.rst``, Ports). The signoff benches cannot
check that value, because gate-level simulation runs them on the final
netlist too, where ``scan_out`` follows the last flip-flop of each chain.
``make scan-ports`` (``tests/scan_ports_tb.v``, run by CI) simulates the top's
RTL with Icarus Verilog through reset, 100 core cycles in func mode, 200 in
shift mode and 100 in func mode again, with a new random ``scan_in`` in every
core cycle, and compares the top's ``scan_out[16:0]`` and the ``scan_out[3:0]``
of ``u_slice0`` to ``u_slice3`` and ``u_delivery`` with 0 at both edges of
both clocks. The partitions' own ports are needed, because the ring chain bit
``scan_out[3]`` of a partition feeds the next partition's ``scan_in[3]``,
which the RTL does not read, and so never reaches a port of the top. On the
RTL of this commit::

    scan-ports: 1109 samples of 6 ports, 0 not 0
    SCAN-PORTS PASS

The fault ``tests/faults/delivery_scan_out_high.patch`` makes the delivery
partition drive ``4'd1`` on ``scan_out``. It is the ``[[fault]]`` of
``signoff/camas_evs.toml``, which ``signoff run signoff/camas_evs.toml
--only faults`` plants in a copy of the project (passed, 1 of 1 items, and
CI runs it). By hand, the test failed on it with::

    ERROR camas_evs scan_out reads 00001000000000000 at 0.656 ns with scan_en 0, expected 0
    ERROR u_delivery scan_out reads 0001 at 0.656 ns with scan_en 0, expected 0
    SCAN-PORTS FAIL

and, with ``4'd8`` in that line instead, on the partition's port alone::

    ERROR u_delivery scan_out reads 1000 at 0.656 ns with scan_en 0, expected 0

The test checks the value of ``scan_out`` only. That ``scan_in`` is unread in
the RTL, the other half of the interface's sentence, is not checked by it.

Not run
-------

The signal layer check and the IR check have had no real input, because no
level is routed and no ``signoff`` run has reached ``ir``. Flat timing has
run only as the dry run above. The IR case files are written by hand in the
form of ``signoff``'s ``report.json``, and a real report has not been read
yet.
