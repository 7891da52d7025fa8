Design review
=============

The plan in :doc:`spec` was reviewed for its pipelines, memories, floorplan
and power. Several points were checked and found sound. Every history,
reorder and ring macro needs at most one read and one write in a cycle. The
credit loop from a slice to its delivery FIFO fits within the eight FIFO
entries. The north band offers about 364 routing tracks where about 220 are
needed. The longest top-level wire, about 300 um, fits within the 60% wire
allowance. The starting area fits the 5:1 strip.

A second review of the plan worked five more cases through it (R14 to R18).
Two of them needed a change: the flow map is cleared after a core reset, and
the credit rules for producers are stated. The others were already handled by
the plan and got directed tests.

A third review worked the redrawn slice floorplan and its clock plan through
a placement of it and a global route of that placement (R19 to R25). The
first draft put all five macros in a row from the west, so that only macro 0
faced the output room and the output register spread across it (R19). Macro
0 now faces macro 1 across one output channel under the output pins. The
review also set the insertion target from the slice's own tree (R20).

The findings and their fixes are listed below. They are covered by these
runs:

* bench runs of ``camas_tb``, selected with ``+test=NAME``
* the Rumur models ``model/murphi/protocol.m`` and
  ``model/murphi/pick_pipeline.m``, run with ``make model``
* ``signoff run signoff/<level>.toml`` for ``camas_slice``,
  ``camas_delivery`` and ``camas_evs``
* ``tests/slice_queues.sh``, which elaborates and synthesizes the slice for
  several values of ``QUEUES``

Result gives the outcome of the covering runs: the bench runs of
``signoff run signoff/camas_evs.toml --only bench`` with ``QUEUES`` at 24, and
the last ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 19 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - One producer streams into one parallel queue. The type of the next
       head arrives 240 ps into the cycle after the pick and has to be
       registered, so the queue is picked only every second cycle (450 M/s),
       and an atomic queue only every third or fourth.
     - High
     - Each queue caches its first three entries in flip-flops, read ahead
       from macro 3 and the flow map.
     - ``single_parallel`` and ``single_atomic``, at one delivery per cycle
     - single_parallel and single_atomic pass at one delivery per cycle
   * - R2
     - Two entries of one flow complete in consecutive cycles. The second
       release reads the flow map on the edge that the first one writes, gets
       the old count, and the flow stays pinned for good. The map also needed
       two reads and two writes for every atomic entry.
     - High
     - Completions never touch the flow map. Each slice counts picks and
       completions per consumer, the map holds consumer and pick number, and
       a flow is pinned while that number is in flight.
     - ``atomic_pins`` (completions back to back, then the flow moves),
       ownership in ``pick_pipeline.m``
     - atomic_pins passes; pick_pipeline.m passes
   * - R3
     - A queue holds one entry when the next one is enqueued. The read-ahead
       of macro 3 reads the slot on the edge that writes it and gets the flow
       of the previous lap, so an atomic flow goes to a second consumer.
     - High
     - The enqueue register is forwarded when it writes the slot being read
       ahead, and each pick is forwarded to the cached entries of its flow.
     - ``atomic_pins`` (queue depth hovering at one), ``pick_pipeline.m``
     - atomic_pins passes; pick_pipeline.m passes and fails with the enqueue forward removed
   * - R4
     - An ordered entry released to its successor was taken for a first
       delivery when it completed. It took a new reorder slot, was released
       again without end, and returned a slice credit that had never been
       spent.
     - High
     - A history entry records its source. A release takes no slot, and its
       completion only returns its place in the release share.
     - ``ordered`` (each entry released exactly once and in order, credits
       balance), ``protocol.m``
     - ordered passes (every release once, in order; credits balance); protocol.m passes
   * - R5
     - An ordered queue with slow consumers holds all 128 reorder slots. The
       next ordered entry at a slice FIFO head cannot merge, and the parallel
       entries behind it stop.
     - Medium
     - Each slice holds a share of the slots as reorder credits, spent at the
       pick and returned at retirement.
     - ``ordered_slow``, ``full_lists``
     - ordered_slow and full_lists pass
   * - R6
     - With ordered traffic every entry is delivered twice, so one enqueue and
       one delivery per cycle cannot both hold.
     - Medium
     - A release counts as a delivery. The sustained workload carries
       parallel and atomic entries, and ordered traffic is measured against
       1/(1+p) enqueues per cycle.
     - throughput goal of ``workload``, ``ordered``
     - workload gives 900.1 M/s each way; ordered gives 0.750 enqueues per cycle at p = 1/3
   * - R7
     - After power-up or a scan shift the flow map can hold any pin. A bank
       behind a clock gate keeps its old value through a synchronous reset,
       because the gate's enable is 0. Stale pins or tails misdirect traffic,
       and four-state simulation shows unknowns.
     - High
     - Clock-gate enables are forced on during reset. Macro data is used only
       where a pointer marks the slot valid. The pin check ignores an entry
       whose consumer has nothing in flight. The macro model powers up
       unknown.
     - four-state Icarus simulation from an unknown state (``make
       four-state``), signoff gatesim from random starts, ``core_reset``
     - core_reset passes; the four-state simulation passes with no unknown
       valid after reset; gatesim passes at every level from random starts
       and all ones (runs 30 to 32, 24 of 24 items each). The flow map
       clear of R18
       closes the remaining case
   * - R8
     - A ring reset alone clears the request toggle after an odd number of
       accesses, so the core performs a phantom access and the ring sees a
       response that it never requested. A core reset alone replays the last
       write.
     - High
     - A reset of either side leaves the handshake idle and consistent. A
       request that meets a core reset is answered with an error status and
       has no effect.
     - ``ring_reset`` and ``core_reset``, each idle after an odd number of
       accesses and with an access in flight, and each followed by an access
       in the first cycle after the reset
     - ring_reset and core_reset pass
   * - R9
     - Software moves the share of 32 for consumer 4 from slice 0 to slice 1
       while the list is full. Slice 1 pushes a 33rd entry over the oldest
       one, and later the wrong flow is unpinned.
     - High
     - Each slice compares its in-flight count with its share. The delivery
       partition holds back a source whose next entry targets a full list
       and sets a sticky error bit.
     - ``shares``
     - shares passes
   * - R10
     - A core reset alone arrives with 10 deliveries outstanding at one
       consumer. Its next token pops an empty list, and the pointers stay one
       apart until the next reset.
     - Medium
     - A core reset also resets the link partners. Producers reload their
       credits and consumers drop their outstanding tokens, both in the
       specification and in the bench models.
     - ``core_reset``
     - core_reset passes
   * - R11
     - With ``QUEUES`` = 40, queue 39 of slice 3 is global queue 159, which a
       7-bit credit queue field cannot carry. A 32 by 32 eligibility matrix
       and a 32-way round-robin have no place for queues 32 to 39.
     - Medium
     - ``crd_queue[7:0]`` and the header's queue field carry a 2-bit slice and
       a 6-bit index for every legal ``QUEUES``. The matrix is ``QUEUES`` by
       32 and the queue round-robin is ``QUEUES``-way.
     - ``tests/slice_queues.sh``, elaboration and synthesis at 24, 32 and 48
     - tests/slice_queues.sh passes at 24, 32 and 48 (53,935, 68,707 and 98,252 generic cells)
   * - R12
     - The kit books 1.345 pJ on every macro clock edge, 4.8 mW for a
       free-running macro on top of the specified 1.2 mW. The 28 macros alone
       reach about 2.7 W/mm2, and the 2.5% share of the top fails.
     - Medium
     - The clocks of each macro are gated by its enables. The IR analysis adds
       the specified power to the booked power, and the grid is denser over
       the ring macros.
     - signoff ir at every level, and the project's own check of top plus
       partition drop against 3%
     - signoff ir passes at each level: 0.27% drop in the delivery partition
       (run 31), 0.36% in the slice (run 30) and 1.17% at the top (run 32);
       ``make check-ir`` adds top and worst partition: 1.48% (VDD) and 1.39% (VSS) against 3%
   * - R13
     - The orphan-completion change needs to know that the token's consumer
       has an empty list. If the base design does not provide it, the change
       costs a 32-to-1 selector and compare of about 150 cells in the crowded
       completion logic.
     - Medium
     - The base design keeps the occupancy of each history list in
       flip-flops.
     - sign-off of the change, which reports the cells that it adds
     - orphan and core_reset pass on the changed revision (``make
       eco-bench``); synthesized alone, ECO 2 adds about 19 cells with two
       flip-flops
   * - R14
     - Queues A and B of one slice share an atomic flow. A may use consumer
       1 and B only consumer 2. The flow's last entry is at consumer 1, and
       its completion arrives in the cycle in which the read-ahead of B's
       next entry of the flow compares the map word with the completion
       number. If the completion only updates entries already cached, B's
       entry stays pinned to consumer 1 with nothing left in flight there,
       and B hangs.
     - High
     - Every read-ahead stage and the cache write see the completion number
       of their own cycle, so a completion that lands during a read-ahead
       is never lost. An assertion in the queue cache checks that every
       cached pin lies in its consumer's window of numbers in flight.
     - ``atomic_pins`` (completion swept from 10 cycles before to 4 after
       the read-ahead, hitting every stage), the cache assertion, completion
       meeting read-ahead in ``pick_pipeline.m``
     - atomic_pins passes; the assertion fails when the pin stage drops its
       cycle's completion
   * - R15
     - After a core reset every queue is disabled, but the producers reload
       their credits. Entries sent before software enables a queue are
       dropped, their credits never return, and the producer can never send
       to that queue again. Disabling a ring under traffic loses credits in
       the same way.
     - Medium
     - Producers drop their credits at a core reset and get credits for a
       queue only after software has enabled it. Software disables or moves
       a ring only after stopping its producers and getting every credit
       back. The bench's producer model and the reference model follow this
       rule.
     - ``core_reset`` (entry at E3 to a queue that is now disabled is
       dropped and counted, returns no credit, and no credit is held for a
       disabled queue), ``sweep_rates``, the model's unit tests
     - core_reset and sweep_rates pass
   * - R16
     - All 128 reorder slots are held, and software moves 16 reorder credits
       from slice 0 to slice 1. Slice 1 picks 16 ordered entries while slice
       0 still holds its slots. Without a check at the merge, each new entry
       takes the oldest slot still held and overwrites it.
     - High
     - Already in the plan. The merge holds back an ordered entry while the
       buffer is full and sets delivery ERROR bit 2. The interface states
       the order in which credits must move.
     - ``full_lists`` (credits moved from 32 and 32 to 16 and 48 with every
       slot held)
     - full_lists passes: ERROR bit 2 set, every release leaves once and in
       order
   * - R17
     - An ordered entry is released to a consumer that also receives first
       deliveries of the same queue. If both carried the ordered type, the
       consumer could not tell finished work in its final order from new
       work.
     - Medium
     - Already in the plan. A release carries type 3 in the delivery header,
       and an enqueue with type 3 is dropped and counted.
     - scoreboards of ``camas_tb`` and the sweep bench check the type of
       every delivery; ``config`` and every sweep run enqueue type 3
     - every bench run passes
   * - R18
     - After power-up a flow map word can read as a consumer and a pick
       number that happen to be in flight. A new flow then looks pinned and
       blocks its queue until that consumer completes, or for good if it has
       stopped. In four-state simulation the word is unknown and so are
       eligibility and ``dlv_valid``.
     - High
     - After a core reset the slice writes every map row with words whose
       valid bit is 0, which never pin, and holds atomic read-ahead until
       that is done. No map data is used before it is written.
     - ``core_reset`` (flows whose words were left from before a reset and
       whose consumers hold picks in flight), the four-state simulation
       ``make four-state``
     - core_reset passes; the four-state simulation shows no unknown valid
   * - R19
     - Only ring macro 0 faces the output room, so the output register is
       pulled across it. In the placement 91 of the 193 output flops and 53
       of the 188 output port buffers stand west of macro 0 (down to
       x = 48 um), and the gated output clock net spans x = 60.5 to
       129.1 um on both sides of the macro. Over a macro only M6 runs east to
       west, and the M6 straps leave 1 to 6 tracks in each gcell there. A
       global route of the placement put 195 of its 495 overflowed tracks
       over macros 1 and 0, on the output nets, the write data of macro 0
       and the write address. A clock leaf that crosses macro 0 is the same
       kind of detour that gave 764 ps of slew on ``write_entry[159]`` in
       run 30.
     - High
     - Place macro 0 in MX flush with the east core edge (x = 134.90 um),
       with its pins facing west, so that macros 1 and 0 face one 46.4 um
       output channel. Put the north pin group over that channel (about
       x = 100 to 125 um) and keep ``u_output`` and the output port buffers
       in it with a placement region. Only the 32 read data bits of macro 2
       then cross a macro, and they have about 800 ps of slack.
     - 5_1 global route of the slice (overflow before extra iterations,
       number of extra iterations), ``make clock-report``, slew at TT in
       ``signoff run signoff/camas_slice.toml``
     - runs 33 to 36: placed WNS -27.7 ps; global routing needs 3 extra
       iterations (17 before) and ends without overflow
   * - R20
     - The insertion target of about 300 ps at the slow corner is below
       anything the slice has built. Its first tree gave 311 to 447 ps on
       estimated wires, and the routed slice has a mean of 431 ps at its
       registers. The delivery partition's 193 ps is the insertion in its
       early view, while its routed registers have a mean of 302 ps, so
       the plan compares two different measures. On this floorplan the
       register centroid is 57 um north of the ``clk`` pin, the farthest
       register is 175 um away, and 3,498 of the 5,798 registers are
       behind 123 clock gates.
     - Medium
     - Build the slice's tree on this floorplan first. Then set one target
       for both partitions, defined as the mean arrival at the port
       registers in the routed views at the slow corner (about 400 ps
       expected), and pad the delivery partition from 302 ps. The ring
       clock needs no special tree, because its 111 registers lie in a
       12 by 22 um cluster 35 to 47 um from ``ring_clk``. Give it the
       slice's value (177 ps last time) as the common target.
     - ``make clock-report`` on both partitions, sign-off skew at the port
       registers
     - targets of 400 ps (clk) and 200 ps (ring_clk) in the
       specification; the slice's tree came out at 297 ps and the delivery
       partition's at 283 ps before the pad (runs 35 and 36)
   * - R21
     - The address and write data fan-out crosses macro bodies at the
       height of their pins. The M6 strap pair at y = 98.65 to 99.32 um
       lies over the address pins of every macro (y = 98.5 to 100.7 um),
       where the gcells keep 1 M6 track. The write register for macro 0
       stands in the channel of macro 2 (x = 64 to 88 um). On global routes
       the guides exceed the half perimeter by 90% on ``write_entry``, 41%
       on ``write_slot`` and 48% on ``record_valid``.
     - Medium
     - R19 brings the write register of macros 0 and 1 into one channel. If
       the slice's global route still needs more than 5 extra iterations,
       move the slice's M6 strap offset by 2.7 um, so that no strap pair
       lies over the address pins.
     - 5_1 global route of the slice, setup to the macro write pins
     - 3 extra iterations, so the strap offset stays
   * - R22
     - The pin placer packs every group at the minimum pitch. The enqueue
       pins lie at x = 58.4 to 66.2 um and 75.2 to 82.8 um around ``clk``
       (72.16 um), not across 20 to 132 um, and the north group lies at
       x = 125.2 to 142.3 um. This works, because the boundary register sits
       right above the pins (y = 1.5 to 8.2 um) and the south edge had no
       overflow. However, the top's pin plan and broadcast register use the
       positions given in the plan.
     - Low
     - State the placed positions in the floorplan section of the
       specification, and use them in the top's pin plan.
     - placement check of ``signoff run signoff/camas_evs.toml``
     - positions stated in the specification's floorplan section
   * - R23
     - 29 edge pins (14 north, 15 south) lie in line with an M5 strap,
       which stops 1.0 um inside the die edge. Each of them has to leave
       its track within the core margin, next to the output pins with a
       189 ps budget.
     - Low
     - Exclude the strap columns from pin placement (``place_pins
       -exclude``). Each strap pair removes about 0.6 um of the 5.4 um
       pitch, and the north group then still fits in its 25 um.
     - detailed routing markers of the slice
     - not applied: the output and enqueue groups are placed in
       bit order, and a group can't be split around the strap columns
   * - R24
     - In the mirrored slices 2 and 3 the ring enters at the end away from
       the delivery partition. The hops become about 195 um (delivery to
       slice 2) and 281 um (slice 2 to slice 3), against 174 and 158 um
       before, and three ring segments with chain 3 share the south band
       over slice 2. With 4 ns budgets on ``ring_clk`` this holds. The
       ``clk`` pin mirrors to 72.19 um, so the clock trunk is unaffected.
     - Low
     - No change. If the south band runs short of tracks, put ``ring_in``
       and ``ring_out`` side by side near the middle of the south edge, so
       that every hop is one slice pitch.
     - 5_1 global route and ``signoff run signoff/camas_evs.toml``
     - no change
   * - R25
     - The specification still says that the ring macros form a block
       against the edge away from the delivery partition and that the flow
       map stands beside the pick logic. The macro pins are also at a
       0.144 um pitch (every third M4 track), not on every track, which is
       why the pin edges showed no overflow.
     - Low
     - Describe the macro row, the 18 um channels, the output channel and
       the pin positions in the floorplan section of the specification.
     - review of ``doc/spec.rst``
     - specification rewritten
