Design review
=============

The plan in :doc:`spec` was reviewed for its pipelines, memories, floorplan
and power. Several points were checked and found sound. Every history,
reorder and ring macro needs at most one read and one write in a cycle. The
credit loop from a slice to its delivery FIFO fits within the eight FIFO
entries. The north band offers about 364 routing tracks where about 220 are
needed. The longest top-level wire, about 300 um, fits within the 60% wire
allowance. The starting area fits the 5:1 strip.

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
     - four-state Icarus simulation from an unknown state, signoff gatesim
       from random starts, ``core_reset``
     - core_reset passes; the four-state simulation and gatesim are not run yet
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
     - not run yet: no power grid analysis exists before routing
   * - R13
     - The orphan-completion change needs to know that the token's consumer
       has an empty list. If the base design does not provide it, the change
       costs a 32-to-1 selector and compare of about 150 cells in the crowded
       completion logic.
     - Medium
     - The base design keeps the occupancy of each history list in
       flip-flops.
     - sign-off of the change, which reports the cells that it adds
     - not run yet: the change is made after freeze
