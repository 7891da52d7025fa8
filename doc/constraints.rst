Timing constraints
==================

Camas-EVS is timed on two clocks, the core clock ``clk`` and the ring clock
``ring_clk``, in two modes. Each of the three levels (``camas_slice``,
``camas_delivery`` and ``camas_evs``) has one SDC file for each mode in
``flow/sdc``, named ``<level>_func.sdc`` and ``<level>_shift.sdc``. The flow
reads the functional file, and sign-off reads both through the ``[[mode]]``
entries of ``signoff/<level>.toml``. Times are in ps and capacitances in fF,
because those are the units of the ASAP7 libraries.

Clocks and modes
----------------

=========  ============  ============  ============  ===================
Mode       ``clk``       ``ring_clk``  ``scan_en``   Use
=========  ============  ============  ============  ===================
``func``   1111 ps       10000 ps      0             normal operation
``shift``  10000 ps      10000 ps      1             scan chain shift
=========  ============  ============  ============  ===================

Both clocks are created on their ports. ``scan_en`` is held by case analysis
in each mode, so every clock gate is timed with its test enable at the value
that the mode gives it.

Every file sets the same margins:

* setup uncertainty 33 ps and hold uncertainty 8 ps on both clocks,
* a derate of 5% early and late on every cell and net, for clock and data,
* 10% early and late on the cell delays of ``fakeregfile_128x64`` and
  ``fakeregfile_64x64``, because the kit gives these macros only a typical
  view,
* ``BUFx4_ASAP7_75t_R`` driving each clock port and ``BUFx2_ASAP7_75t_R``
  every other input, and 5 fF on every output.

The top's file also derates the register files, although they sit inside
the hardened partitions. It has no effect on the hierarchical run and is
there for a flat timing run of the whole strip.

Port budgets
------------

A budget is the time spent outside the level. It counts from the mean clock
arrival at the level's registers. An input arrives at most its budget after
that edge, and an output must be stable its budget before the next edge. The
SDC gets the clock and its reference pin from ``at_mean_arrival`` in
``/opt/signoff/sdc.tcl``. Before the clock tree that returns ``-clock clk``
alone. After it, with ``clock_tree_built`` set to 1, it adds the register
closest to the mean arrival as the reference pin. You must therefore source
the SDC again between clock tree synthesis and timing repair, with
``clock_tree_built`` set.

Top ports
~~~~~~~~~

The top's budgets are the specification's and stand in
``signoff/camas_evs.limits.toml``.

=================================================  ======  ===============  ===============  ==========
Ports                                              Clock   Input (max)      Output (max)     Left inside
=================================================  ======  ===============  ===============  ==========
``enq_valid``, ``enq_data``                        clk     500 ps                            578 ps
``crd_valid``, ``crd_port``, ``crd_queue``         clk                      450 ps           628 ps
``dlv_valid``, ``dlv_cq``, ``dlv_data``            clk                      500 ps           578 ps
``cmp_valid``, ``cmp_token``                       clk     450 ps                            628 ps
``ring_in_valid``, ``ring_in_data``                ring    4000 ps                           5967 ps
``ring_out_valid``, ``ring_out_data``              ring                     4000 ps          5967 ps
``scan_in[15:0]``, ``scan_out[15:0]`` (shift)      clk     4000 ps          4000 ps          5967 ps
``scan_in[16]``, ``scan_out[16]`` (shift)          ring    4000 ps          4000 ps          5967 ps
=================================================  ======  ===============  ===============  ==========

Every minimum delay is 0. "Left inside" is the period less the budget and the
33 ps of setup uncertainty. ``rst_n`` and ``ring_rst_n`` are asynchronous
and have no budget (see Exceptions).

In ``func`` the scan ports keep their 4 ns delays, so that every port has a
clock, and are then cut by a false path. In ``shift`` every functional port
of the top takes 4 ns each way against its own clock, like the scan ports.
Those shift budgets are the project's choice and are listed in
``signoff/camas_evs.toml``.

Partition ports
~~~~~~~~~~~~~~~

Every partition input and output is registered inside the partition, so
each core-clock path across the top starts at a flip-flop in one partition
(or in the top's own logic) and ends at a flip-flop in another. The top's
wire, with its repeaters, must have at least 60% of the period. The rest is
shared equally by the two ends:

=================================  ==============================
Item                               Value
=================================  ==============================
Core period T                      1111 ps
Top wire, 0.6 T                    667 ps
Each partition's side, 0.2 T       222 ps
Input delay, T - 222 ps            889 ps after the mean clock
Output delay, T - 222 ps           889 ps before the next edge
Left inside after 33 ps            189 ps
=================================  ==============================

A partition input therefore has to reach its register within 189 ps of the
port, and an output has to reach its port within 189 ps of the clock. The
two sides and the wire add up to the period, so a path from one partition to
another closes at the top when each partition meets its own budget and the
top wire meets 667 ps. The same budget holds for ``dlv_*``, ``cmp_*`` and
``crd_*`` of the delivery partition, which leaves the top 389 ps (``dlv_*``)
and 439 ps (``cmp_*``) for the wire between the partition's north edge and
the pins.

For hold, a port between the two kinds of partition counts on 40 ps: the
sending partition's outputs to the other partition (``out_*`` of a slice;
``fifo_credit``, ``rel_*`` and ``rob_credit`` of the delivery partition)
have an output minimum of -40 ps, so they change no earlier than 40 ps after
the mean clock arrival, and the receiving partition's inputs have an input
minimum of 40 ps. ``core_reset`` and a slice's ``enq_*`` have the same 40 ps
minimum, since they come from the top's reset and broadcast registers, and
the top's timing checks them. The delivery partition's ``cmp_*``, and in
shift mode its ``scan_in[0]`` to ``scan_in[2]``, also count on 40 ps. They come
from the die's pins, whose budgets (450 ps, 4 ns in shift) leave the top
hundreds of picoseconds for hold delay on its own side. Inside the
partition, the completion token registers are ungated and so sit about 40 ps
before the mean arrival at the slow corner and 23 ps after it at the fast
corner. With a minimum of 0, the hold delay that the fast corner then
needed cost their inputs 55 ps of setup at the slow corner (run 31). Every
other port keeps a minimum of 0. With a minimum of 0 the delivery's FIFO inputs
missed hold by up to 40 ps at the fast corner after the clock tree, because
the FIFO entry registers sit behind their clock gates about 30 ps after the
mean arrival, and delay enough for hold at the fast corner took more than
the 75 ps of setup slack that they had at the slow corner.

===========================================================  ============  =======  =======
Ports                                                        Clock         func     shift
===========================================================  ============  =======  =======
core-clock ports, scan chains 0 to 2                         ``clk``       889 ps   4000 ps
``ring_reset``, ``ring_in_*``, ``ring_out_*``, scan chain 3  ``ring_clk``  4000 ps  4000 ps
===========================================================  ============  =======  =======

``core_reset`` and ``ring_reset`` come from a register in the top, so they
are ordinary inputs of their clocks. In ``func`` the scan ports of the core
chains keep their 889 ps delays and are then cut by a false path, as at the
top, because every scan flop takes its D input while ``scan_en`` is held low
and the top connects those ports only to its own scan ports. The stitching
orders each chain by location across the whole partition, so a chain can
start and end far from its ports. The ring chain keeps its 4 ns budget in
both modes, because at the top it runs from one partition to the next. The partition
budgets stand in ``[[timing.port]]`` entries of
``signoff/camas_slice.toml`` and ``signoff/camas_delivery.toml``.

Partition timing views
~~~~~~~~~~~~~~~~~~~~~~

The top sees each partition through one Liberty view a corner, written by
``write_timing_model`` in ``flow/scripts/abstract.tcl``. Sign-off reads the
same view in both modes, because a ``[[macro]]`` entry takes one file a
corner. The view is therefore written from the functional SDC with three
changes:

* the port drivers are left out, because ``write_timing_model`` would count
  the driving cell into every arc,
* the false paths at the core chains' scan ports are removed, so that
  ``scan_in[0]`` to ``scan_in[2]`` get their setup and hold checks to
  ``clk``,
* ``scan_en`` is taken out of case analysis and cut by a false path.

Without the second change the view has no check at the core scan inputs,
and nothing at the top times the 15 paths from the die's ``scan_in[0]`` to
``scan_in[14]`` to the first flip-flop of each chain, although each
partition's shift SDC counts on the top to hold them. With ``scan_en`` free,
a scan input is checked with the scan flip-flop's arcs for both of its
values, and the clock gates still pass the clock. With ``scan_en`` held at
0, a placed view had up to 2.3 ps less hold at a scan input than the shift
SDC gives. A view written from the shift SDC itself is no substitute,
because in OpenSTA a clock gate whose test enable is held at 1 passes no
edge, so on a placed partition such a view has no arc at a chain whose
first or last flip-flop is gated. The views of both kinds were compared at
the 12 arcs of each partition's scan ports (setup and hold at each of four
inputs, clock-to-output at each of four outputs), at the slow and the fast
corner:

=========================  ==============  ==================  ==========
Database                   Partition       Equal arcs          Missing
=========================  ==============  ==================  ==========
``3_4_scan_chains``        slice           12                  0
``3_4_scan_chains``        delivery        5                   7
``4_1_clock_tree``         slice           12                  0
``4_1_clock_tree``         delivery        12                  0
=========================  ==============  ==================  ==========

"Missing" counts the arcs that the shift SDC's view lacks: the checks of
``scan_in[1]`` and ``scan_in[2]`` and the clock-to-output arcs of
``scan_out[0]``, ``scan_out[1]`` and ``scan_out[3]`` of the delivery
partition, whose chains start or end at gated flip-flops. Every arc that
both views have agrees within 0.01 ps. Against a view written without the
last two changes, the view gains the checks of the core scan inputs, the
ring chain's ``scan_in[3]`` gains up to 2.3 ps of hold on a placed view,
and every other arc is the same.

The new checks add no functional path at the top. Each core chain runs from
a die pin straight to a partition pin, and from the partition straight back
to a die pin, and the top's functional SDC cuts the die's scan ports. In an
early sign-off run of the top on placed views, the 15 partition scan inputs
were the only new endpoints. They were timed in ``shift`` (5,420 timed
endpoints against 5,405) and cut in ``func`` (250 excepted endpoints against
235). The ``crossings`` check takes the die's scan inputs as asynchronous in
``func``, where they are false paths, so each core chain has a ``static``
entry in ``signoff/camas_evs.toml`` like the ring chain's.

At the top, the die's scan inputs count from the mean clock arrival at the
top's own registers, which the top's clock tree stage delays to the arrival
at the partitions' registers. A core chain's input therefore leaves its die
pin at about the time when the partition's first flip-flop is clocked, and
the top's wire and buffers to the partition pin give the hold margin. The
top's clock tree and global route stages repair shift hold on these paths
together with the other scan inputs, 60 ps beyond the budget, and print
the shift hold of every chain from its die pin.

The script checks the view that it writes. Every scan input that a chain
reaches must have both checks, and every scan output that a chain drives
must have a clock-to-output arc, or the script stops with an error that
names the missing arcs. A port that no chain reaches yet is passed by, so a
view of the database before the scan chain stage (``VIEWS_FROM=3_3_detail_place``)
has no scan checks. Write the views from ``3_4_scan_chains`` or a later
stage when you time the top in ``shift``.

Exceptions
----------

Every exception has a comment right above it in the SDC that gives its
reason. There is no clock group and no false path between the clocks.

.. list-table::
   :header-rows: 1
   :widths: 22 12 30 36

   * - Exception
     - Levels
     - Reason
     - Proof or coverage
   * - ``set_case_analysis`` on ``scan_en``, 0 in ``func`` and 1 in
       ``shift``
     - all
     - ``scan_en`` is static in each mode.
     - ``func`` holds 0 and ``shift`` holds 1, so both values are timed. The
       ``held`` item of sign-off's ``constrained`` check fails if one of
       them is lost.
   * - ``set_max_delay 1111 -ignore_clock_latency`` and
       ``set_false_path -hold`` to ``u_ring_node.u_request_sync.stage1*/D``
     - all
     - The request level crosses from ``ring_clk`` to ``clk``.
     - Sign-off's ``crossings`` check proves the two-stage synchronizer
       (scheme ``synchroniser``).
   * - The same pair from ``u_ring_node.request_write``, ``request_addr``
       and ``request_wdata`` to ``clk``
     - all
     - The held request is read by the core side.
     - The ring side loads these registers one ring cycle or more before it
       raises the request level, and does not load them again while the
       level is high. The core side reads them two core edges or more after
       the level reaches the first synchronizer stage. Both paths are bounded to
       1111 ps, so the data has settled long before it is used. The
       ``crossings`` check proves that every capture is enabled by logic
       that follows from the synchronizer (scheme ``qualified``).
   * - The same pair to ``u_ring_node.u_ack_sync.stage1*/D``
     - all
     - The acknowledge level crosses from ``clk`` to ``ring_clk``.
     - Proved like the request level.
   * - The same pair from ``u_ring_node.core_error`` and ``core_data`` to
       ``ring_clk``
     - all
     - The held response is read by the ring side.
     - The response and the acknowledge leave on the same core edge. The
       ring side loads the response two ring edges or more after the first
       synchronizer stage has seen the acknowledge, 20 ns later at the
       earliest, so the 1111 ps bound leaves a wide margin. Proved
       ``qualified`` like the request.
   * - ``set_max_delay 1111 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``rst_n`` and ``ring_rst_n``
     - top
     - The raw resets are asynchronous and enter only the first stage of
       ``u_core_reset_sync`` and ``u_ring_reset_sync``.
     - The ``crossings`` check proves the reset synchronizers (scheme
       ``reset``).
   * - ``set_false_path`` from ``scan_in[*]`` and to ``scan_out[*]``, in
       ``func`` only (at a partition, chains 0 to 2 only)
     - all
     - The chains carry nothing that the function uses while ``scan_en`` is
       0, and the west pins reach the farthest slice across the whole
       strip. At a partition, chains 0 to 2 meet only the top's scan ports,
       which are not timed in ``func`` either.
     - With ``scan_en`` at 0 every scan flip-flop takes its functional
       input. The ``rtl`` and ``equiv`` checks compare the layout with the
       RTL, which never reads ``scan_in``, with ``scan_en`` held at 0
       (``[[inserted]]``). The ``shift`` mode times the same paths with 4 ns
       budgets, at the top through the partitions' views, which keep the
       checks of these ports (see Partition timing views).

The handshake itself is exercised by the bench runs ``config``,
``core_reset`` and ``ring_reset``. The bench starts ``ring_clk`` 3.7 ns after
``clk``, and because 10 ns is 9.0009 core periods the phase between the
clocks drifts by only 1 ps a ring cycle. These runs check the protocol in
zero-delay simulation, not the timing. The bounds are checked by the timer,
and the synchronizer structure by the ``crossings`` check.

Names in the SDC
~~~~~~~~~~~~~~~~

Sign-off times the layout flat, so the SDC names ports and leaf pins only.
Synthesis flattens the hierarchy with ``.`` as the separator and names each
flip-flop after the register that it holds, with the cell type appended
(``u_ring_node.u_request_sync.stage1$_DFF_P_``). The patterns therefore end
in ``*`` before the pin name. Scan insertion must keep these instance names,
as a swap of the cell master does.

The ``[[crossing]]`` entries in ``signoff/<level>.toml`` use the same register
names. The reset entries of the top come twice: once for ``func`` and once
for ``shift``, because the crossings check takes test modes separately.

Checking the constraints
------------------------

Run the early check on each level's synthesized netlist, one level at a
time:

.. code-block:: sh

   signoff run signoff/camas_slice.toml --early build/camas_slice/synth.v
   signoff run signoff/camas_delivery.toml --early build/camas_delivery/synth.v
   signoff run signoff/camas_evs.toml --early build/camas_evs/synth.v

Each run reads both modes at the slow, typical and fast corners with ideal
clocks, and judges the ``sdc``, ``constrained`` and ``exceptions`` checks.
The best verdict is ``SIGNOFF PARTIAL``. It does not judge slack, the clock
tree or the reference pins, which need the whole run on the routed database.

The partitions were checked on the flow's netlists. The top has no flow
netlist yet, so it was checked on a Yosys synthesis of its RTL with the LVT
cells and the partitions as black boxes.

==================  ===========  ==========  ===========  ===============
Level               Verdict      Checks      Exceptions   Timed endpoints
==================  ===========  ==========  ===========  ===============
``camas_slice``     PARTIAL      4 passed    18           17,870
``camas_delivery``  PARTIAL      4 passed    18           16,508
``camas_evs``       PARTIAL      4 passed    24           not counted
==================  ===========  ==========  ===========  ===============

At the top the partitions have no Liberty view yet, so paths into and out of
them are not judged, and the two scan false paths match no path until the
views exist. A second early run of the top used timing models written by
OpenSTA from Yosys netlists of the partitions, with a typical view only. It
passed ``constrained`` and ``exceptions`` with 4,384 timed endpoints, and
``sdc`` failed only because those models were typical views with a 5%
derate. The top's configuration names a slow, a typical and a fast view of
each partition, which need no more than 5%.

The ``crossings`` check needs the final netlist, which does not exist yet.
It was run on Yosys netlists of each level, loaded into a database without
placement:

==================  ===========  ===========================================
Level               Result       Crossings found
==================  ===========  ===========================================
``camas_slice``     pass         45,054, all listed
``camas_delivery``  pass         733, all listed
``camas_evs``       fail         433 listed, 15 unlisted
==================  ===========  ===========================================

The 15 unlisted crossings at the top start at the scan outputs of the
partitions, which the RTL ties low, so the timing models gave them no clock.
Views written from the stitched partitions give those outputs a clock, which
should remove them, but this has not been checked. The reset, synchronizer
and qualified entries of the top matched their crossings in both modes.

Slack, clock latency, the reference pins of the port budgets and the
crossings on the routed layout are judged only by the whole run of each
level, which has not been made yet.

Flat timing
~~~~~~~~~~~

``make flat-timing`` links the routed netlists of all three levels into one
design, reads each level's extracted parasitics from its sign-off run and
times the whole at the slow and fast corners, in ``func`` and in ``shift``.
Each mode is timed in a session of its own, which the first session starts
after it has checked the inputs, because OpenSTA cannot replace one mode's
SDC by another's within a session. A session reads the top's SDC of its
mode and applies each partition's ring node exceptions, from the
partition's SDC of the same mode, inside the partition's instances. In
``shift`` it then holds ``scan_en`` at 1 on the scan flip-flops alone and
leaves the test enables of the clock gates free, so that the registers
behind a clock gate keep their clock, as in sign-off.

The check fails when a netlist, a parasitics file or an SDC is missing,
when a parasitics file names another design, and on any miss in either
mode. To time one mode, set ``FLAT_MODE`` to ``func`` or ``shift``.
