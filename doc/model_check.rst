Model checking
==============

Two Rumur (Murphi) models in ``model/murphi`` check the protocol of
Camas-EVS before the slice pick and the delivery completion logic are
trusted. ``protocol.m`` moves entries, completions and credits between the
producers, a slice, the delivery partition and the consumers as messages. It
checks that an atomic flow is never in flight at two consumers, that every
entry is delivered and released once and in order, that every credit loop
balances and that the block can always drain. ``pick_pipeline.m`` follows one
slice cycle by cycle through the read-ahead, the pick and the pin state. It
checks ownership at the pick, the data in the cache and that a queue alone
can be picked in every cycle. Both models follow :doc:`spec`. They do not
read the RTL.

Running the checks
------------------

Rumur is the Debian package ``rumur``. You run every check from the top of
the repository with::

    make model

The target calls ``model/murphi/check.sh``, which writes its files to
``build/model``. For each model the script generates the verifier with
``rumur --deadlock-detection stuck --threads 2``, compiles it with
``cc -std=c11 -O2 -mcx16`` and ``-lpthread``, and runs it with a limit of
900 s. A model passes when the verifier ends without an error, which also
requires every cover in it to be reached. The script then breaks one rule at
a time (see `Broken rules`_) and requires the verifier to stop on the
expected property. A missing ``rumur``, a compile error, a timeout or any
other outcome fails the target. ``build/model/<name>.log`` holds the output
of each verifier and, after an error, its counterexample trace.

The whole target takes about seven minutes. The last run gave:

=====================  =========  ===========  ======  ======
Model                  States     Rules fired  Time    Result
=====================  =========  ===========  ======  ======
``protocol.m``         4,080,156  21,989,607   123 s   pass
``pick_pipeline.m``    955,282    6,710,145    94 s    pass
=====================  =========  ===========  ======  ======

Message-level model
-------------------

What it contains
~~~~~~~~~~~~~~~~

``protocol.m`` holds one slice with two queues, two producer ports (port q
feeds queue q), the delivery partition and two consumers. The successor of
queue q is consumer q + 1 modulo 2. A start state sets the queue types to
both parallel, or each of the two to atomic or ordered, and sets the flow map
to any content where both queues are atomic. Every rule below is one step of
:doc:`spec`.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Rule
     - Step
   * - enqueue
     - A producer spends a credit and its entry joins the tail of the ring.
   * - pick
     - A queue head goes to a consumer when the slice's in-flight count is
       below its share, a FIFO credit is held, an ordered entry holds a
       reorder credit and an atomic entry is not pinned to another consumer.
       The pick stamps an ordered entry and writes ``{consumer, pick
       number}`` for an atomic one.
   * - merge a slice entry
     - A FIFO head whose history list has room, and for an ordered entry a
       free reorder slot, is delivered. Its history entry is pushed, an
       ordered entry takes the slot at the tail, and a producer credit and a
       FIFO credit are sent.
   * - merge the release register
     - The release goes with type 3 to the successor when its release count
       is below the release share and its history list has room.
   * - retire the oldest slot
     - The oldest slot, once done, moves to the empty release register and
       sends a reorder credit.
   * - complete
     - A consumer returns the token of its oldest delivery. The partition
       pops and compares the history entry, then sends a completion to the
       slice and marks an ordered slot done, or lowers the release count.
   * - slice takes a completion, a FIFO credit or a reorder credit,
       producer takes a credit
     - The receiver of each message updates its counter.
   * - producers stop, producers restart
     - Used for the deadlock check below.

Completions (``rel_valid`` and ``rel_cq``), FIFO credits, reorder credits and
producer credits (``crd_port`` and ``crd_queue``) travel as messages. Each
channel is a count of messages on their way, so they arrive with any delay
and in any order. The links that only delay an entry and carry nothing else
are folded into the next step: the enqueue pipeline into the ring, the slice
output register into the FIFO, the delivery link into the consumer and the
completion link into the history pop.

The sizes are the smallest at which the requests collide:

================================  ===============  =========================================
Item                              Specification    Model
================================  ===============  =========================================
slices                            4                1
queues in the slice               24 to 48         2
consumers                         32               2
atomic flows                      512              2 where both queues are atomic, else 1
ring slots and port credits       set by software  2 for each queue
slice FIFO                        8                1
reorder slots                     128              2, with a reorder share of 2
slice share                       0 to 32          2 for consumer 0, 1 for consumer 1
release share                     0 to 32          1
history list                      32               the sum of the shares (3 and 2)
pick and completion numbers       11 bits          modulo 3
================================  ===============  =========================================

Pick numbers are kept relative to the completion number of their consumer,
and sequence numbers relative to the next one that their queue must
release. Both rules compare only differences, so the model stays exact and
the counter offsets drop out of the state. Fields that no longer matter are
undefined.

What it checks
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Property
     - Check
   * - ownership
     - No atomic flow of a slice has entries in the FIFO or owed by two
       different consumers (invariant ``ownership and credits``).
   * - credits
     - In every state, for each queue the port credits, the ring, the FIFO
       and the credit messages add up to the port's credits. The FIFO
       credits, the FIFO and the FIFO credit messages add up to the depth.
       The reorder credits, the ordered entries in the FIFO, the held slots
       and the reorder credit messages add up to the share. The in-flight
       count equals the picked entries plus the completions on their way.
   * - data
     - The history list of each consumer is as long as its deliveries owed,
       the release count equals the releases owed, and the slots not yet done
       equal the ordered deliveries owed. With the credit sums this keeps
       every entry in exactly one place.
   * - order
     - A release must carry the next sequence number of its queue and go to
       the queue's successor. Every token must match the history entry that
       it pops.
   * - unexpected messages
     - Assertions stop the run on a credit beyond its depth or share, a
       completion with nothing in flight, a token for an empty list, a done
       mark for a free or done slot, a release completion with no release in
       flight, an enqueue to a full ring and an overflow of the FIFO or a
       history list.
   * - no deadlock
     - See below.
   * - collisions reached
     - Covers require an atomic head held by its pin, a release competing
       with a slice entry, every reorder slot held and a stale flow map word
       that looks pinned.

The rule ``producers stop`` can fire in any state. After it no entry is
enqueued, and every other rule moves an entry or a message one step along a
finite path, so every run ends. ``producers restart`` is enabled only in a
drained block, with nothing held, no message on its way and every counter at
its reset value. A state in which no rule is enabled is therefore a block
that cannot drain, and Rumur's deadlock detection reports it. A Rumur
``liveness`` property was tried first, but its proof phase ran far longer
than the search itself.

Pick pipeline model
-------------------

What it contains
~~~~~~~~~~~~~~~~

``pick_pipeline.m`` has one rule, a clock cycle. Its inputs are an entry
that enters the enqueue register, a completion, and the pick (a queue and a
consumer, or none). Every value is computed from the state before the edge,
and the edge then updates the state. The model holds:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Specification
     - Model
   * - rings, entry count, enqueue register
     - ``count``, ``contents`` and ``enqueue``, with slots numbered from the
       head. Every comparison is between slots of one ring, so this is exact.
       The tail and count advance when the entry enters the enqueue register.
   * - macros 0 to 3
     - A read of a slot returns unknown data when the enqueue register writes
       it on the same edge, or when the slot is not in use.
   * - three cached entries per queue
     - ``cache``, with type, flow and pin state (pinned, consumer, pick
       number).
   * - read-ahead stages 2 and 3
     - ``flow_stage`` with the macro 3 data and the enqueue forward, and
       ``pin_stage`` with the flow map data and the forward of the previous
       cycle's pick.
   * - read issue
     - The pick issues the read of the slot three ahead of the head when the
       queue holds three entries cached or in flight and more in its ring.
       Otherwise a round-robin pointer chooses between the queues with fewer
       than three and more in the ring.
   * - flow map
     - One word per flow. Flows 0 and 1 share a row, and a read on the edge
       that writes the row returns unknown data only for the written word,
       as the write mask gives.
   * - pick and completion numbers
     - ``pick`` and ``completion`` for each consumer, modulo 3, with the
       window rule of :doc:`spec`.

The start state chooses one of three layouts, and any flow map content for
two atomic queues. Macro contents are never reset, so these start states
also stand for the state after a core reset.

========  =====================================================  =====
Layout    Queues                                                 Flows
========  =====================================================  =====
ALONE     atomic queue 0 with five slots                         1
SHARED    two atomic queues of two slots                         2
MIXED     atomic queue 0 and parallel queue 1 of one slot each   2
========  =====================================================  =====

Consumer 0 has a share of two and consumer 1 a share of one. Modulo 3 is
the smallest modulus above the largest in-flight count, so the counters wrap
every three picks and stale words fall back into the window as often as
possible. The ALONE queue has five slots because the property below needs
four entries in the ring while an entry enters the enqueue register in each
cycle, and the model admits an entry only while the count before the pick is
below the ring size.

What it checks
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Check
   * - ownership
     - An atomic pick never goes to a consumer while its flow is in flight at
       another (assertion). Every cached atomic entry of a flow in flight is
       pinned to that flow's consumer, and a parallel entry is never pinned
       (invariant).
   * - data
     - The cached entries and the reads in flight hold their own slots in
       ring order, with the type and flow of the ring. Unknown macro 3 data or
       an unknown flow map word must never be used, and the pick must not
       read macros 0 to 2 on the edge that writes the slot (assertions).
   * - throughput
     - A queue that has held three cached entries has a valid head in every
       cycle while its ring holds more than three.
   * - collisions reached
     - Covers require the enqueue forward, the forward of the previous pick,
       a stale word that pins an entry, pinned entries of one flow in both
       queues, the throughput case and a wrap of the pick numbers.

Completions may come back in the cycle after the pick, which is sooner than
the block allows. FIFO and reorder credits are not modelled, so any pick may
be held back in any cycle. Both choices only add behaviour.

Broken rules
------------

Each run below changes one rule of a model, and ``make model`` requires the
expected failure. The first counterexample is given in cycles for the
pipeline model and in steps for the protocol model.

.. list-table::
   :header-rows: 1
   :widths: 24 26 36 14

   * - Broken rule
     - Reported
     - Counterexample
     - Bench run
   * - ``protocol.m`` 1: the flow map word holds the pick number before the
       increment
     - atomic flow in flight at two consumers
     - Six steps. The first entry of a flow goes to consumer 0, its word
       reads as not pinned, and the second entry goes to consumer 1.
     - ``atomic_pins``
   * - ``protocol.m`` 2: a done slot retires into a full release register
     - release out of sequence order or twice
     - Twelve steps. Two ordered entries retire back to back, the first
       release is overwritten, and the second carries the wrong sequence
       number.
     - ``ordered``
   * - ``protocol.m`` with a release share of 0
     - deadlock
     - Ten steps. The release never leaves its register.
     - ``config``
   * - ``pick_pipeline.m`` 1: no enqueue forward
     - macro 3 data of a slot written on the reading edge or not in use is
       used
     - Three cycles. The read-ahead reads the slot that the enqueue register
       writes.
     - ``atomic_pins``
   * - ``pick_pipeline.m`` 2: no forward of the previous cycle's pick into
       stage 3
     - flow map word read on its writing edge is used
     - Six cycles. A pick writes the flow of the entry in stage 2.
     - ``atomic_pins``
   * - ``pick_pipeline.m`` 3: no forward of this cycle's pick into stage 3
     - cached atomic entry of a flow in flight is pinned to its consumer
     - Five cycles. The entry lands unpinned while its flow has just gone to
       consumer 0.
     - ``atomic_pins``
   * - ``pick_pipeline.m`` 4: the pick issues no read
     - a queue that has held three entries has a valid head in every cycle
     - Nine cycles. After three picks in a row the head is empty while four
       entries wait in the ring.
     - ``single_parallel``, ``single_atomic``
   * - ``pick_pipeline.m`` 5: stage 3 uses the pick count before this
       cycle's pick
     - cached atomic entry of a flow in flight is pinned to its consumer
     - Five cycles (finding 1).
     - ``atomic_pins``
   * - ``pick_pipeline.m`` 6: a parallel pick writes the flow map and pins
     - cached atomic entry of a flow in flight is pinned to its consumer
     - Nine cycles. A parallel pick of flow number 0 to consumer 1
       overwrites the word of atomic flow 0, which is in flight at consumer
       0, and the next atomic entry of that flow lands without its pin.
     - ``workload``

Findings
--------

The models pass as written. The findings below are points where
:doc:`spec` is silent or ambiguous, with the reading that the models take
and the bench run that should cover each counterexample.

1. **Pin window for a word forwarded from this cycle's pick.** Stage 3
   computes the pin state "against the slice's counters and any completion
   of this cycle". If the pick of the same cycle is forwarded, its number is
   one above the pick count before the edge, so the window leaves it out and
   the entry lands unpinned while the flow is in flight (``pick_pipeline.m``
   run 5). The
   model computes the window with the counts as the edge leaves them. The
   specification should say so, or that a word forwarded from this cycle's
   pick is always pinned. Bench run ``atomic_pins``, with the next entry of
   a flow in stage 3 when the previous one is picked.

2. **Flow map contents after power-up, scan or reset.** The specification
   says that macro data is used only where a pointer marks the slot valid,
   but every entry reads the flow map word of its flow, and no pointer
   covers it. The window rule makes any word safe in silicon, and the model
   starts from any content. In four-state simulation an unwritten word reads
   as unknown, and the pin state becomes unknown as soon as its consumer
   field selects a consumer with entries in flight. The specification should
   either clear the flow map after a core reset (128 row writes while the
   queues are still disabled) or keep a valid bit for each word. Bench run
   ``core_reset`` in four-state Icarus, with atomic traffic on flows that
   were never picked before.

3. **Read-ahead starvation.** The pick's own read has priority over the
   round-robin issue. While one queue is picked in every cycle and keeps
   more than three entries in its ring, no other queue of the slice gets a
   read, so a queue with nothing cached is never picked. A run of the ALONE
   layout with a one-slot second queue, and an invariant that limits this
   wait to fewer than eight cycles, failed after 15 cycles (12,194 states). This is a fairness issue,
   not a safety one, and the models keep the priority as specified. The
   specification should bound the wait, for example by letting a queue with
   nothing cached take the read port ahead of the pick. Bench run
   ``workload``, with one queue fed at the full enqueue rate while another
   queue of the same slice holds an entry.

4. **Number written into the flow map.** The pick writes ``{consumer, pick
   number}`` and increments the pick number in the same cycle. The word must
   hold the number after the increment, the one that the completion of that
   entry reaches. The old number breaks ownership (``protocol.m`` run 1).
   Bench run ``atomic_pins``, with two entries of one flow picked back to
   back.

5. **Retirement into the release register.** The specification does not
   say what happens when the oldest slot is done while the release register
   still waits. The model retires only into an empty register. Otherwise a
   release is lost (``protocol.m`` run 2). Bench runs ``ordered`` and
   ``ordered_slow``, with a successor that holds its release share full.

6. **Atomicity is per slice.** Each slice has its own flow map, so the same
   flow number in queues of two slices is two flows that may be in flight at
   two consumers at once. The model checks ownership per slice and flow. The
   bench scoreboard of ``single_atomic`` and ``workload`` must key flows by
   slice and flow number.

7. **Configuration limits.** The specification names the shares but does
   not state the limits that keep the lists from filling. The models use a
   history list as long as the sum of the slice shares and the release share
   of its consumer, and a reorder share within the reorder slots. Two runs
   with the limits exceeded, each with a cover for the hold, still drain.
   With every history list one entry shorter (3,254,244 states, 95 s)
   sources were held back by a full list, and with a reorder share of 3 for
   two slots (7,555,812 states, 231 s) ordered entries were held back by a
   full buffer. Neither found an error. A release share of 0 at a successor
   stops the block (see `Broken rules`_). Bench runs ``full_lists``, ``ordered_slow`` and
   ``config``.

8. **Enqueue and pick on an empty queue.** The hazard table says that the
   macros were written two edges before the pick reads them. In the model an
   entry that enters the enqueue register on edge e is written on edge e+1,
   and its earliest pick, in cycle e+3, reads on edge e+4. The pick never reads on a writing edge,
   so only the wording differs. Bench run ``single_parallel``.

Not covered
-----------

The models leave out the following:

* more than one slice, so a reorder buffer and a merge shared by several
  slices. A run with two slices (reorder share 1 each, history lists of 5)
  was stopped after 300 s with 8,840,000 states explored and 848,019 still
  queued,
* parallel queues next to atomic or ordered ones in ``protocol.m``, because
  a parallel entry follows the rules of an ordered one less the reorder
  credit,
* eligibility rows other than all ones, and any fairness of the
  round-robins, which the models choose freely,
* consumers that return a token for an empty list (``orphan``), the wrap of
  the history occupancy and the drop of an enqueue to a disabled queue, a
  full ring or the wrong type,
* configuration writes while entries are in flight, the configuration ring
  and the ring reset,
* the user field, the history fold and the payload,
* the sequence number width, and any number width of the RTL,
* unknown values as four-state simulation propagates them (finding 2).
