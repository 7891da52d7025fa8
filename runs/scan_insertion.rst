Scan insertion
==============

Scan insertion was tried on copies of placed partitions in ``build/scan``,
and each result was shifted in simulation with ``scripts/scan_shift.py``.
The delivery partition was placed from the RTL of run 16 and reached the
same placed timing (WNS +11.0 ps, hold -15.7 ps). The slice came from the
working tree of that day, while its RTL was being changed, so its figures
belong to no run in the table.

Swapping the flops
------------------

A first trial with ``dbInst swapMaster`` was refused, because the scan flop
has more pins::

    [WARNING ODB-0045] Failed(termSize) to swap: DFFHQNx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_L u_ring_node.u_ack_sync.stage2$_DFF_P_

``camas_scan_swap`` therefore destroys each flop and creates the scan flop
under the same name, at the same place and with the same nets on ``CLK``,
``D`` and ``QN``. ``SE`` goes to the scan enable behind its port buffer, and
``SI`` to the flop's own ``D`` until the chains are stitched. The four stages
of the two ring-node synchronizers stay plain flops. Placement repair had
already sized some flops up, and each kept its drive strength::

    Scan swap: 7118 flops swapped, 4 kept as synchronizer stages, 0 scan flops already
      SDFHx1_ASAP7_75t_L     7072
      SDFHx3_ASAP7_75t_L     42
      SDFHx2_ASAP7_75t_L     4

``SDFHx1`` is 1.35 um wide against 1.08 um for ``DFFHQNx1``, so the swap on
the placed delivery partition added 13.8% of cell area. Legalization moved
cells by 1.2 um at most and ``check_placement`` passed.

Stitching the chains
--------------------

``camas_scan_stitch`` finds each scan flop's clock port through the clock
gates, orders the flops of a domain along a snake of horizontal bands and
cuts the snake into chains of equal length. The band height is
sqrt(3 A / N) for N flops over an area A, which makes a step along a band
about as long as a step across it. In the delivery partition this gave
9,386 um of chain wire for 7,118 flops, 1.3 um a flop.

After ``repair_tie_fanout`` each ``scan_out`` port hangs on a
``TIELOx1`` of its own, with no port buffer. The stitch replaces that tie
by a ``BUFx2`` at the tie's place, and the four buffers then overlapped::

    [WARNING DPL-0005] Overlap check failed (3).
     scan_out_1_buffer (BUFx2_ASAP7_75t_L) overlaps scan_out_0_buffer (BUFx2_ASAP7_75t_L)

A second legalization after the stitch cleared it, and the stage that calls
the stitch legalizes as well.

=====================================  ==========  ==========  ===========
Delivery partition                     Placed      Swapped     Stitched
=====================================  ==========  ==========  ===========
cells                                  22,752      22,752      22,752
cell area (um2)                        3,761.2     4,280.3     4,280.3
utilization                            46.8%       50.9%       50.9%
HPWL (um)                              140,017.7   142,855.7   152,452.9
=====================================  ==========  ==========  ===========

The placed column gives the HPWL that detailed placement read after the
swap, before it legalized the wider flops.

Chains and shift results
------------------------

Every scan flop has only ``QN``, so each flop inverts the chain, and a chain
with an odd number of flops delivers its pattern inverted. The chain list
records that parity, and the shift simulation checks every bit against it.

=============================  =====================  =======  ====  ===========  =================================
Level                          Chains 0 to 2 (clk)    Chain 3  Kept  Shift        Folder
=============================  =====================  =======  ====  ===========  =================================
Delivery, swapped when placed  2,350, 2,350, 2,349    69       4     pass, 118 s  ``build/scan/shift_delivery``
Delivery, in the flow's order  2,350, 2,350, 2,349    69       4     pass, 93 s   ``build/scan/shift_delivery_flow``
Slice                          1,908, 1,908, 1,908    87       4     pass, 156 s  ``build/scan/shift_slice``
=============================  =====================  =======  ====  ===========  =================================

In the flow's order the flops are swapped after the power grid and stitched
after detailed placement (``2_6_scan_flops`` and ``3_4_scan_chains``). The
simulation shifts 200 cycles beyond the longest chain, so each core chain is
checked on 200 bits and the ring chain on over 2,000::

    Chain  0: length 2350, inversion 0: 200 bits right
    Chain  3: length 69, inversion 1: 2481 bits right
    SCAN SHIFT PASS: 4 chains of camas_delivery

The top was placed in ``build/scan/camas_evs`` on views written from the
stitched slice copy and on the delivery partition of the flow's order. Its
stitch on a copy of the placed top left chains 0 to 14 as the RTL wires them
and built the two chains of its own::

    Scan chain 15  clk         394 flops   0 partition chains    1187.9 um between flops
    Scan chain 16  ring_clk    104 flops   5 partition chains     169.4 um between flops

The swap there replaced 498 flops and kept the eight synchronizer stages,
those of the two reset synchronizers among them. The top's netlist was then
shifted with the netlists of the slice and delivery copies above
(``build/scan/shift_top``, 1,028 s in Icarus Verilog). Every one of its 17
chains passed, chain 16 with 521 flops through the top's ring node and the
five ring chains, inverted::

    Chain 12: length 2350, inversion 0: 200 bits right
    Chain 16: length 521, inversion 1: 2029 bits right
    SCAN SHIFT PASS: 17 chains of camas_evs

Failures seen
-------------

The shift simulation was run on three bad inputs, and it failed on each:

=====================================================  ===============================================================
Input                                                  Result
=====================================================  ===============================================================
``SI`` of one flop tied low (``broken_si.sed``)         ``Chain  0: ... 87 of 200 bits wrong, first at cycle 2351``
chain 3 dropped from the list (``missing_chain.sed``)  ``SCAN SHIFT FAIL: chain 3 is missing from ...``
no Yosys or Icarus Verilog on ``PATH``                 ``SCAN SHIFT FAIL: yosys is not installed``
=====================================================  ===============================================================

The two sed scripts are in ``tests/cases/scan``, beside ``insert.tcl``,
which ran the swap and the stitch on the placed copies. ``faults.tcl`` in the
same folder feeds ``u_slice1``'s ring chain input from a buffer of the
top's logic and adds a falling-edge flop, and both procedures stopped::

    camas_scan: u_slice1/scan_in[3] is driven by net4483, not by a tie
    camas_scan_swap: 1 flops or latches without a scan twin, first {fault_flop (DFFLQNx1_ASAP7_75t_L)}

Not checked
-----------

Shift-mode timing and the hold repair of the shift paths were not run. No
netlist after the clock tree or routing has been shifted, and the top's
top's delivery view and its shifted delivery netlist came from two copies.
The ``DFFHQx4`` branch of the swap, which adds an inverter behind
``SDFHx4``, was tried only on one hand-made instance in an unplaced copy. Stitching a design a second
time in another order was not tried. ``signoff`` was not run on any of these
databases.

Final netlists (run 59)
-----------------------

``make scan-shift``, which ``make own-checks`` and so ``make signoff``
run, shifts every chain of each level's final netlist, and of the top's
linked with both partitions' final netlists, against each level's chain
list. Each chain gets 200 random bits and then zeros; the script first
shows that the pattern tells each chain from a stuck, inverted, shortened
or lengthened one (up to 197 flops), and every scan flop of a netlist must
be on a chain. On run 59's final netlists::

    SCAN SHIFT PASS: 4 chains of camas_slice (lengths 1903, 1902, 1902, 87), 2103 cycles, 52 s
    SCAN SHIFT PASS: 4 chains of camas_delivery (lengths 2350, 2350, 2349, 69), 2550 cycles, 42 s
    SCAN SHIFT PASS: 17 chains of camas_evs (lengths 1903, 1902, 1902, 1903, 1902, 1902, 1903, 1902, 1902, 1903, 1902, 1902, 2350, 2350, 2349, 394, 521), 2550 cycles, 316 s

Before the target was wired in, it failed on each of these bad inputs of
the delivery partition after global route and of a trial top: an open
``SI``, an added inverter in one hop, two flops moved between chains in
the list, a wrong length in the list's header, a scan flop on no chain,
the delivery partition's ring input cut at the top, and an empty build
folder. The order of a chain's segments is not checked. The shift timing
of the top's paths into the partitions' core chains is in
``signoff_run.rst``, section Run 59.
