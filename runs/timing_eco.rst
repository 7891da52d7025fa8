Timing ECO on the routed layout
===============================

The last misses of the delivery partition's run 35 (setup -22.8 ps on the
merge path, func hold -1.2 ps, shift hold -19.1 ps, clock pin slew 91.3 ps
at 13 FIFO flops) are small enough for a repair on the routed layout, so a
stage between detailed routing and fill was written for them
(``flow/scripts/timing_eco.tcl``, ``TIMING_ECO=1``). It extracts the routed
wires, times them at both corners, upsizes slow clock leaves, repairs setup
and hold, legalizes the changed cells around the locked others and routes
their nets again.

Timing in the stage
-------------------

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
------------------------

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
----------------

Nothing of this stage has been signed off yet, and the stage is off by
default (``TIMING_ECO=0``).
