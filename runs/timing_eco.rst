Timing ECO on the routed layout
===============================

The stage between detailed routing and fill (``flow/scripts/timing_eco.tcl``)
splits input capture registers that miss setup off their clock leaf, pads
the branches into them that then miss hold, and routes every signal net
again. The flow's README gives its steps. Run 62 is its first use in a
level's build; the sections after it record the stage that stood in its
place before (runs 40, 41 and 57), which repaired setup and hold in general
and whose route did not converge.

Run 62
------

Run 62 runs the stage of ``b40e57b`` on run 61's routed delivery
partition (``5_2_detail_route.odb`` of the RTL of ``61e05ae``), at 10
threads, followed by the fill, final, GDS and view stages; the stages
before it are run 61's. On its own extraction, with the repair input
delays (899 ps and 20 ps on ``cmp_valid`` and ``cmp_token``), the stage
read::

    worst slack max -43.48
    worst slack min -7.37
    Vt swap round 0: 1144 paths under the margin, 513 cells swapped
    Cells swapped to SLVT for the reading: 520
    Input capture leaf clkbuf_leaf_12_clk_regs: 19 registers miss setup, worst -27.1 ps
    Input capture leaf clkbuf_leaf_17_clk_regs: 4 registers miss setup, worst -19.0 ps
    Input capture leaf clkbuf_leaf_16_clk_regs_port_raise_split10794: 4 registers miss setup, worst -7.1 ps
    Input capture leaf clkbuf_4_5_0_g_slice\[3\].u_fifo.g_entry\[2\].entry_clk: 1 registers miss setup, worst -3.1 ps, left to the final stage

and three more FIFO entry leaves of slice 3 at -1.9 to -0.6 ps, also left.
All 27 split registers are completion token registers. The split drivers
kept, with their setup (on the wires before the final stage's swaps, which
the reading took back) and their registers' clock after the mean::

    Split of clkbuf_leaf_12_clk_regs: BUFx12_ASAP7_75t_L kept, worst of setup and launched paths -15.7 ps, latest 47.3 ps after the mean
    Split of clkbuf_leaf_17_clk_regs: BUFx4_ASAP7_75t_L kept, worst of setup and launched paths -7.8 ps, latest 37.0 ps after the mean
    Split of clkbuf_leaf_16_clk_regs_port_raise_split10794: BUFx16f_ASAP7_75t_L kept, worst of setup and launched paths -0.3 ps, latest 46.8 ps after the mean

On leaf 12, BUFx4 would have given -5.9 ps but 56.4 ps after the mean,
over the bound of 48. The raise took the token registers' hold from
``cmp_token`` to -22 to -37 ps against the repair minimum of 20 ps. Each
took one delay cell in front of the ``cmp_token`` bit's input to the data
pin's gate (27 cells, 23 HB3xp67 and 4 HB2xp67), which left them between
-3.7 ps and +4.1 ps there, since the next larger cell would have taken the
``cmp_token`` branch under the setup margin of 10 ps. The register behind
the cell at ``_31975_/A2`` read -16.8 ps after it (from -32.1 ps); which
path it then read was not looked at. At sign-off the token registers'
worst hold is +6.9 ps (below). Nine scan inputs took a cell each (HB1 to
HB3), and shift hold ended at +3.02 ps. After the split and the pads the
stage read setup -19.66 ps (before the final stage's swaps) and hold
-16.76 ps, both against the repair input delays.

Legalization moved none of the 39 new cells more than 2.3 um. The wires of
the 78 nets on new cells and then of all 29,334 signal nets with a global
route were destroyed; detailed routing took 49 minutes at 10 threads and
seven passes (11,456, 1,984, 1,641, 23, 2, 2 and 0 violations). The final
stage then swapped 309 cells to SLVT (run 61: 306), delayed no capture
clock, took back one swap for shift hold, and read setup +3.2 ps and hold
+2.7 ps on the extracted layout (run 61: -15.6 and +3.0 ps), with 29,865
cells (run 61: 29,826).

A whole ``signoff run -j 4 --record signoff/camas_delivery.toml`` on the
result failed only on the pending row ``camas_delivery:slack``, under which
nothing failed any more; with the row removed, the next whole run gave::

    PASS  slack        37 of 37 items passed
    PASS  clocks       16 of 16 items passed
    figures: ... power_mw=25.386 period_ns=1.111 setup_slack_ns=0.002658 hold_slack_ns=0.002734 ...
    SIGNOFF PASS camas_delivery: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +2.7 ps at the slow corner (``slice_data[502]`` into a FIFO entry
word of slice 3, one of the leaves left to the final stage), +55.7 ps at
the typical and +80.2 ps at the fast one. Hold is +6.9 ps at the slow
corner and +4.8 ps at the typical one, both at ``cmp_token[11]`` into
``u_completion.token[11]``, and +2.7 ps at the fast one at a FIFO scan
hop, the same in both modes. The split registers stand up to 49.7 ps after
the mean clock arrival at the slow corner (``u_completion.token[4]``, of
the BUFx16f split; sign-off allows 55.55 ps), the clock skew is 71.4 ps
(run 61: 52.4 ps) and the worst clock pin slew 48.2 ps at the typical
corner (run 61: 47.7 ps).

The commit after the run moves the loop that destroys the signal nets'
wires, the same in this stage and the functional ECO stage, into one
procedure (``eco_destroy_signal_wires`` in ``flow/eco/eco_patch.tcl``). The
stages do the same, but their stamps change, so a ``make`` runs this stage
and the ECO layouts again.

Runs 40 and 41: the earlier stage
---------------------------------

The last misses of the delivery partition's run 35 (setup -22.8 ps on the
merge path, func hold -1.2 ps, shift hold -19.1 ps, clock pin slew 91.3 ps
at 13 FIFO flops) are small enough for a repair on the routed layout, so a
stage between detailed routing and fill was written for them
(``flow/scripts/timing_eco.tcl``, ``TIMING_ECO=1``). It extracts the routed
wires, times them at both corners, upsizes slow clock leaves, repairs setup
and hold, legalizes the changed cells around the locked others and routes
their nets again.

Timing in the stage
~~~~~~~~~~~~~~~~~~~

On the extracted wires the stage read the same worst slack as sign-off::

    worst slack max -22.78
    worst slack min -0.98

Four clock buffers were upsized (three FIFO entry leaves from BUFx12 to
BUFx16f, one register leaf from BUFx8 to BUFx12). The leaf that sign-off
flagged drives 8 flops within 10 um and read 95.0 ps at the slow corner,
so its wire, not its load, sets the slew.

Setup repair by sizing took the merge path from -22.78 ps to -8.24 ps in
19 moves. The worst path is then the completion token's input
(``u_completion.token[27]``), where sizing can't help. Repair stopped
after 62 moves with ``RSZ-0074`` (a move built a buffer tree from global
routes on ``net9098``, which the detailed route had replaced), so the
stage keeps the moves made until that error.

Hold repair in func (scan enable free) added 194 buffers at 199 endpoints
within 1 ps. The shift hold miss of sign-off was hidden from every earlier
repair: the stages read the functional SDC and then the shift SDC over it,
and ``read_sdc`` keeps the functional false paths from the scan inputs and
to the scan outputs. With those removed (``unset_path_exceptions``), the
stage saw it and mended it with one buffer::

    worst slack min -18.60
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
        final |  0 |  1 |  0 | +0.0% |  5.867 |  0.000 | u_share.g_count[20].count[5]$_SDFFE_PP0P_/SI

The same false paths hid the top's shift hold misses at ``scan_in[16]``
and ``scan_out[15]``. The top's clock tree stage removes them since run 42,
and the partitions' clock tree and global route stages since commit
``fa8ab71``, which restarted every level.

Routing after the repair
~~~~~~~~~~~~~~~~~~~~~~~~

The first tries extracted the layout in the stage's own session. The
detailed route that followed found violations all over the block, although
only 224 cells and 488 nets had changed::

    Completing 20% with 0 violations.
    Completing 30% with 370506 violations.
    Completing 60% with 596017 violations.

Extraction drops the router's patches from the database (the final stage
writes its database before extracting for the same reason), so every net
lost its patches before the route. The run was stopped. The stage now
extracts in a session of its own and reads the SPEF.

Run 41 then extracted in a session of its own and routed the changed
nets on top of the kept wires. The router started from 416 violations,
had 1,163 after its first iteration and 562 after the next, and then
stopped with ``DRT-1231`` on the data pin of
``g_slice[0].u_fifo.g_entry[2].word[109]$_DFF_P_``, whose access point a new
hold buffer beside it had taken. The stage now destroys the wires of every
net on such a cell and routes again, up to three times. That retry was cut
off when the machine was replaced, and run 41's build folder was lost with
it, so no routed database of the stage exists.

On the slice (run 40), setup repair stopped on its first move with
``RSZ-0074`` at -63.3 ps, and hold repair left -10.66 ps at ``out_cq[0]``,
so the stage changed 26 cells only. Its route then faced the slice's two
hours of detailed routing and 23 GB, and the run was stopped. The slice
went from detailed routing to fill without the stage.

What was not run
~~~~~~~~~~~~~~~~

Nothing of this stage has been signed off yet, and the stage is off by
default (``TIMING_ECO=0``) at the time.
