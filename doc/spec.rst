Camas-EVS specification
=======================

Camas-EVS is a hardware event scheduler for the compute die of a server
processor. Producers send 160-bit queue entries over a credited enqueue link.
The block keeps them in four queue slices of ``QUEUES`` internal queues each,
and delivers every entry to one of 32 consumer queues over a 160-bit delivery
link, one entry per cycle. Atomic flows stay on one consumer at a time, and
ordered entries are released again, in their original order, to a successor
consumer once they have completed. Consumers return a 32-bit completion token
for every delivery. Configuration rides a 16-bit ring on its own clock.

The design is built in ASAP7 at 900 MHz (1.111 ns) as a 5:1 strip with four
hardened queue slices, one hardened delivery partition and a thin top level.
This document is the plan that the RTL, the testbench and the physical flow
follow. The port and register detail that you need to verify the block is in
:doc:`interface`.

Levels and names
----------------

==================  ==================  ============================  ===============  =============
Level               Module              Instances                     Estimated cells  Signal layers
==================  ==================  ============================  ===============  =============
Top                 ``camas_evs``       one                           10,000 own       M2 to M7
Queue slice         ``camas_slice``     ``u_slice0`` to ``u_slice3``  21,000 each      M2 to M6
Delivery partition  ``camas_delivery``  ``u_delivery``                19,000           M2 to M6
==================  ==================  ============================  ===============  =============

The slices are one hardened block. Slices 2 and 3 are placed mirrored about
the vertical axis (MY), so that every slice faces the delivery partition with
its output side. The number of queues in a slice is the parameter ``QUEUES``
of ``camas_slice`` (24 to 48). It is set to 24, the legal value whose slice
comes nearest the planned 21,000 cells (54,000 placed cells at 24 and 67,000
at 32). The top instantiates every partition without a parameter override.

Entry formats
-------------

Enqueue entry
~~~~~~~~~~~~~

``enq_data[159:128]`` is the header and ``enq_data[127:0]`` the payload. The
payload passes through unchanged.

=======  =====  =============================================================
Bits     Field  Meaning
=======  =====  =============================================================
135:128  queue  target queue: bits 135:134 the slice, 133:128 the index in it
137:136  type   0 parallel, 1 atomic, 2 ordered, 3 not allowed on enqueue
146:138  flow   atomic flow number (0 to 511), ignored for other types
151:147  port   producer port (0 to 31), returned with the credit
159:152  user   passed through unchanged
=======  =====  =============================================================

The field positions below are given relative to the header, so header bit 0
is ``enq_data[128]``.

Delivery entry
~~~~~~~~~~~~~~

``dlv_data`` has the layout of ``enq_data`` with two changes. For an ordered
entry the flow field (header bits 18:10) carries the 9-bit sequence number
that its queue stamped at the pick. For a release of an ordered entry (its
second delivery, to the successor consumer) the type field reads 3. The
sequence number of a release is the one of its first delivery.

Completion token
~~~~~~~~~~~~~~~~

A consumer returns one token for every delivery, in the order of its
deliveries, built from the delivered header:

=====  ========  ==============================================
Bits   Field     Source
=====  ========  ==============================================
4:0    consumer  the consumer that completes (``dlv_cq``)
12:5   queue     header bits 7:0
14:13  type      header bits 9:8 (3 for a release)
23:15  flow      header bits 18:10 (sequence number if ordered)
31:24  user      header bits 31:24
=====  ========  ==============================================

The delivery partition pops the history list of the consumer and compares the
other fields with the check fields that it stored at the delivery. A mismatch
sets a sticky error bit. The pop takes place either way.

Internal words
~~~~~~~~~~~~~~

========================  ====  ===================================================================
Word                      Bits  Layout
========================  ====  ===================================================================
ring slot (macros 0-2)    192   159:0 the entry as enqueued, 191:160 written as zero
ring slot copy (macro 3)  64    1:0 type, 10:2 flow, 63:11 written as zero
flow map word             16    15 valid, 14:10 consumer, 9:0 pick number; four words a row, row = flow[8:2]
history entry             32    2:0 source (0-3 slice, 4 release), 3 ordered, 10:4 reorder slot,
                                18:11 queue, 27:19 flow or sequence, 31:28 fold
reorder slot data         192   159:0 the entry as first delivered, 191:160 written as zero
reorder slot state        32    4:0 successor consumer, 6:5 source slice, 31:7 written as zero
========================  ====  ===================================================================

The history fold is ``{type, 2'b00} ^ user[7:4] ^ user[3:0]``, so that every
bit of a token is checked without storing all of it.

Clocks, resets and modes
------------------------

=====  ============  ==============================  ============  =======================================
Clock  Port          Functional period               Shift period  Reaches
=====  ============  ==============================  ============  =======================================
Core   ``clk``       1.111 ns                        10 ns         every partition and the top
Ring   ``ring_clk``  10 ns, asynchronous to ``clk``  10 ns         the ring node in each partition and top
=====  ============  ==============================  ============  =======================================

There are two modes. In ``func`` both clocks run at their functional periods
and ``scan_en`` is 0. In ``shift`` ``scan_en`` is 1 and both clocks run at
10 ns. Scan chains never mix the two domains, so no lockup latch is needed.
Every flip-flop is a scan flip-flop except the first two stages of each
synchronizer. ASAP7 has no scan flip-flop with an asynchronous reset, so all
logic resets synchronously.

Clock insertion
~~~~~~~~~~~~~~~

Each partition builds the tree of each clock from its own clock pin to one
insertion delay, the same in every partition, so that the top reaches the
five partition pins and its own registers from one trunk with little
balancing delay. The insertion is the mean arrival at the partition's
registers at the slow corner. A partition whose tree comes out short is
padded with a chain of clock buffers at its clock pin, which every sink
shares, so the pad adds no skew.

=============  =========  =========  ==================================================
Clock          Target     Tolerance  Derivation
=============  =========  =========  ==================================================
``clk``        400 ps     10 ps      the slice's own tree (5,798 registers, 3,498 behind
                                     123 clock gates, up to 175 um from the pin),
                                     whose earlier trees gave means of 380 to 431 ps
``ring_clk``   200 ps     10 ps      about 100 ring-node registers in a cluster near the
                                     pin, 177 ps in the slice's earlier tree
=============  =========  =========  ==================================================

The delivery partition's own tree has a mean of about 300 ps, so it takes
the pad. The fast corner follows from the same tree, and ``make
clock-report`` gives both corners of every level.

Resets
~~~~~~

``rst_n`` (core) and ``ring_rst_n`` (ring) are asynchronous, active-low inputs
of the top. Each passes a two-stage synchronizer in the top
(``camas_reset_sync``) and then one register stage at the boundary of each
partition and of the top's own logic, so that all core logic leaves reset on
the same edge. Inside the partitions the resets are synchronous and active
high (``core_reset``, ``ring_reset``).

Let E0 be the first rising edge of ``clk`` at which ``rst_n`` is sampled high.
Every core register loads normally from edge E3 on, so a transfer that is
valid at E3 is the first one that the block accepts. Let A0 be the first edge
at which ``rst_n`` is sampled low. From edge A3 on every core register holds
its reset value. The ring reset behaves the same way on ``ring_clk``. While a
domain is in reset its input ports accept nothing, and its valid outputs are
0.

A core reset clears every queue, flow pin, counter, history list, the reorder
buffer and every configuration register. Its link partners reset with it:
producers drop their credits and consumers drop the tokens that they still
owe. Because every queue is disabled after the reset, a producer gets credits
again only when software has enabled a queue and granted them, so no entry is
sent into a disabled ring and no credit is lost. A ring reset clears only the ring-domain half of each ring node. A reset
of one domain alone leaves the other running (see the ring node below).

Reset reaches every register that holds state, including those behind a clock
gate, because each gate's enable is forced on while its bank is in reset.
Macro contents are never reset. The design never uses macro data unless a
pointer marks the slot valid, because a macro powers up unknown and a scan
shift writes it.

Ports of the top
----------------

=====================================================  ======  ============  ============  ===================
Ports                                                  Dir     Clock         Edge          Budget
=====================================================  ======  ============  ============  ===================
``clk``, ``rst_n``                                     in                    south centre
``enq_valid``, ``enq_data[159:0]``                     in      ``clk``       south         input 500 ps
``crd_valid``, ``crd_port[4:0]``, ``crd_queue[7:0]``   out     ``clk``       south         output 450 ps
``dlv_valid``, ``dlv_cq[4:0]``, ``dlv_data[159:0]``    out     ``clk``       north         output 500 ps
``cmp_valid``, ``cmp_token[31:0]``                     in      ``clk``       north         input 450 ps
``ring_clk``, ``ring_rst_n``                           in                    west
``ring_in_valid``, ``ring_in_data[15:0]``              in      ``ring_clk``  west          4 ns
``ring_out_valid``, ``ring_out_data[15:0]``            out     ``ring_clk``  west          4 ns
``scan_en``                                            in                    west          static in each mode
``scan_in[16:0]``, ``scan_out[16:0]``                  in/out  both          west          4 ns in ``shift``
=====================================================  ======  ============  ============  ===================

Budgets count from the mean clock arrival at the registers. Every input bit is
read by the function. While ``dlv_valid``, ``crd_valid`` or
``ring_out_valid`` is 0, the data ports beside it keep their last value.

Scan chains
~~~~~~~~~~~

Each partition has ``scan_in[3:0]`` and ``scan_out[3:0]``. Chains 0 to 2
are core-domain chains and chain 3 is the ring-domain chain. The top passes
the partition chains to its own ports and adds two chains for its own
registers.

=========  =============================================================================================================
Top chain  Contents
=========  =============================================================================================================
0 to 2     ``u_slice0`` core chains 0 to 2
3 to 5     ``u_slice1`` core chains 0 to 2
6 to 8     ``u_slice2`` core chains 0 to 2
9 to 11    ``u_slice3`` core chains 0 to 2
12 to 14   ``u_delivery`` core chains 0 to 2
15         top core registers
16         top ring node, then the ring chains of ``u_slice0``, ``u_slice1``, ``u_delivery``, ``u_slice2``, ``u_slice3``
=========  =============================================================================================================

In the RTL the scan ports exist at every level. Scan outputs of the
partitions are driven low and scan inputs are left unread until scan
insertion stitches the chains after placement.

Partitions and their ports
--------------------------

Every partition input and output is registered inside the partition, so each
path across the top runs from a flip-flop to a flip-flop.

``camas_slice``
~~~~~~~~~~~~~~~

==================  ===  ====  ==========================================================
Port                Dir  Bits  Meaning
==================  ===  ====  ==========================================================
``clk``             in   1     core clock
``ring_clk``        in   1     ring clock
``core_reset``      in   1     synchronous core reset from the top, active high
``ring_reset``      in   1     synchronous ring reset from the top, active high
``scan_en``         in   1     scan enable, test enable of every clock gate
``scan_in``         in   4     scan chain inputs
``scan_out``        out  4     scan chain outputs
``enq_valid``       in   1     an entry for this slice (the top decodes header bits 7:6)
``enq_data``        in   160   the entry
``out_valid``       out  1     a picked entry for the delivery partition
``out_cq``          out  5     its consumer
``out_successor``   out  5     successor consumer of its queue (used if ordered)
``out_data``        out  160   the entry, stamped if ordered
``fifo_credit``     in   1     one entry left this slice's FIFO in the delivery partition
``rel_valid``       in   1     a completion of one of this slice's entries
``rel_cq``          in   5     its consumer
``rob_credit``      in   1     one of this slice's reorder slots retired
``ring_in_valid``   in   1     ring flit in
``ring_in_data``    in   16
``ring_out_valid``  out  1     ring flit out
``ring_out_data``   out  16
==================  ===  ====  ==========================================================

``camas_delivery``
~~~~~~~~~~~~~~~~~~

=====================  ===  ====  ==============================================
Port                   Dir  Bits  Meaning
=====================  ===  ====  ==============================================
``clk``, ``ring_clk``  in   1     clocks
``core_reset``,        in   1     synchronous resets from the top, active high
``ring_reset``
``scan_en``            in   1
``scan_in``            in   4
``scan_out``           out  4
``slice_valid``        in   4     bit i from slice i's ``out_valid``
``slice_cq``           in   20    bits 5i+4:5i from slice i
``slice_successor``    in   20    bits 5i+4:5i from slice i
``slice_data``         in   640   bits 160i+159:160i from slice i
``fifo_credit``        out  4     bit i to slice i
``rel_valid``          out  4     bit i to slice i
``rel_cq``             out  5     to every slice
``rob_credit``         out  4     bit i to slice i
``dlv_valid``          out  1     delivery link, straight to the top's ports
``dlv_cq``             out  5
``dlv_data``           out  160
``cmp_valid``          in   1     completion link, straight from the top's ports
``cmp_token``          in   32
``crd_valid``          out  1     credit return, to the top's register
``crd_port``           out  5
``crd_queue``          out  8
``ring_in_valid``      in   1
``ring_in_data``       in   16
``ring_out_valid``     out  1
``ring_out_data``      out  16
=====================  ===  ====  ==============================================

Top logic
~~~~~~~~~

The top holds the reset synchronizers, the enqueue ingest register (next to
the south pins) and broadcast register (which decodes the slice number into
four valid bits), the credit-return output register, the top ring node and
the ring output register. Every other top path is a wire between partition
registers.

Queue slice
-----------

Queues and rings
~~~~~~~~~~~~~~~~

A slice has 128 ring slots. Each queue is a ring of ``size`` slots starting at
slot ``base``, both set over the configuration ring. A size of 0 disables the
queue. A ring may run past slot 127 and continue at slot 0. Each queue keeps
its head slot and its entry count, and an entry is written at the slot that
lies ``count`` slots after the head, wrapped back by the size at the end of
the ring. Software shares each ring's slots among the producer ports that
feed it, so with correct credits a ring never overflows.

A QRING write is refused with an error response, and changes nothing, while
the queue holds an entry or takes one in the same cycle, and when its size
field is above 128. An accepted write sets the head to the new base.

Flows belong to a slice: flow f of slice 0 and flow f of slice 1 are two
flows, each with its own flow map word. An enqueue to a queue index at or
above ``QUEUES``, to a disabled queue, with a type that differs from the
queue's configured type, or to a full ring is dropped. An entry of type 3 is
always dropped as a type mismatch, even into a queue configured with type 3.
The slice then sets a sticky error bit and counts the drop. A dropped entry
returns no credit.

The enqueue pipeline has four stages: the top's ingest register, the
broadcast register, the slice's boundary register, and the enqueue register,
which writes the slot into macros 0 to 3 on the next edge. The queue's entry
count advances when the entry enters the enqueue register, one cycle before
the macros are written.

Cached entries and read-ahead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each queue keeps its first three entries in flip-flops: valid, type, flow,
and for an atomic entry its pin state (pinned, consumer and the low 6 bits of
the pick number). A queue can be picked only when its first cached entry is
valid. Entries land in the cache through the read-ahead pipeline, in ring
order. The entries of a queue that are cached or in the pipeline are its
pending entries.

1. Issue (cycle a). Requests come from registered state alone, so a pick in
   cycle a is not counted yet. A queue requests a read while it has fewer
   than three pending entries and its ring holds more. When no queue
   requests, a queue with three pending entries, at most one of them cached,
   and more than three entries in its ring requests a fourth read. A
   round-robin chooses among the requests, starting after the queue served
   last, and macro 3 is read at the chosen queue's next slot on edge a+1.
2. Flow (cycle a+1). Macro 3's data gives type and flow. If the enqueue
   register wrote that slot on edge a+1, its type and flow are forwarded
   instead, because the macro read on the writing edge returns unknown bits.
   For an atomic entry the flow map is read at row ``flow[8:2]`` on edge a+2.
   If the pick recorded in this cycle writes the word of the same flow on
   that edge, its consumer and number are captured instead.
3. Pin (cycle a+2). The flow map word is selected by ``flow[1:0]``. The pick
   recorded in this cycle overrides the captured pick, which overrides the
   word. The entry is pinned to the consumer that a valid word names when
   that consumer has entries in flight, counting the completion applied in
   this cycle. A pick recorded in this cycle always pins. The entry is
   written into the cache on edge a+3, at the first position that is free
   after this cycle's pick.

Two cases are settled one edge later. A valid word whose number lies outside
the window (see `Pick and completion numbers`_) pins the entry to the word's
consumer on edge a+3 and releases it on edge a+4, because the full window
check is too slow for the cache's input. For that cycle the entry can go only
to the named consumer, which is safe. A fourth entry that arrives at a full
cache, when no pick took the head in cycle a+2, is dropped, and the queue
reads that slot again.

A queue alone that is picked in every cycle holds one cached entry and three
in flight. A queue that is not picked fills its cache and stops reading, so
when its picks resume its head can run empty for a cycle. Once a queue has
been picked in five cycles in a row, its head stays valid in every cycle
while its ring holds more than three entries.

After a core reset the slice clears the flow map, one row on each edge from
E3 to E3+127. A cleared word has its valid bit at 0 and never pins, whatever
the counters hold. While the clear runs, the read-ahead does not read the map
and an atomic entry lands unpinned, and no atomic entry is picked. The map is
read again from edge E3+128, and the first atomic pick can be made in the
cycle that follows that edge.

Pick
~~~~

In each cycle the slice picks one queue and one consumer. Queue q is
eligible for consumer c when

* its first cached entry is valid,
* bit c of the eligibility row of q is set,
* the slice's in-flight count for c is below the slice's share of c,
* the slice holds a delivery FIFO credit,
* for an ordered entry, the slice holds a reorder credit,
* for an atomic entry, the flow map clear is done, the entry is not pinned
  or is pinned to c, and the rules of the record cycle below allow it.

A ``QUEUES``-way round-robin picks the queue among those eligible for some
consumer, starting after the queue picked last. A 32-way round-robin picks
the consumer among those that the picked queue is eligible for, starting
after the consumer picked last. The consumer choice is made for every queue
in parallel, and a tree beside the queue round-robin takes the head and the
consumer of the queue that wins, to keep the pick within one cycle.

The pick is recorded on the next edge, and the record cycle carries the rest
of its work. For a pick in cycle t:

=====  ======================================================================
Edge   Effect
=====  ======================================================================
t+1    The head advances, the entry count drops and the cache shifts. One
       FIFO credit is spent. An ordered entry takes the queue's sequence
       number, which is incremented. The pick is recorded.
t+2    Macros 0 to 2 are read at the picked slot. The consumer's pick number
       is incremented. An atomic pick writes ``{1, consumer, pick number}``
       into the flow map word of its flow, with the number after the
       increment, and pins every cached atomic entry of its flow, in every
       queue of the slice, to that consumer and number. An ordered pick
       spends one reorder credit.
t+3    The slice output register holds the entry.
=====  ======================================================================

The number written is the one after the increment, because the number
before it would look completed at once. In the record cycle (t+1) the
recorded pick already counts against its consumer's share and the slice's
reorder credits. The pins of its flow move only on edge t+2, so in the
record cycle the head of the picked queue may go only to the recorded
consumer when its flow is that of the picked entry, and a head of that flow
in any other queue waits for one cycle.

Pick and completion numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each consumer the slice counts its picks (pick number, 10 bits) and the
completions that came back for them (completion number, 10 bits). The
difference, modulo 1024, is the in-flight count. A flow map word holds the
flow's last pick:

=====  ========  ===============================================
Bits   Field     Meaning
=====  ========  ===============================================
15     valid     0 after the clear, 1 once a pick wrote the word
14:10  consumer  the consumer of the flow's last pick
9:0    number    that pick's number
=====  ========  ===============================================

A valid word with consumer c and number n lies in the window while
``0 < (n - completion[c]) mod 1024 <= (pick[c] - completion[c]) mod 1024``.
A word that is not valid never pins, and neither does a word whose consumer
has nothing in flight, so a stale word from long ago cannot hold a flow. A
stale word that aliases into the window can only look pinned to its old
consumer, which keeps ownership safe.

A completion is registered at the slice's boundary. In the following cycle
the slice numbers it with the consumer's completion number plus one, taking
into account a completion of the same consumer in the cycle before, and
registers the number. The completion is applied in the cycle after that. On
its edge the completion number and the room below the share are updated, and
every cached entry pinned to that consumer and number is unpinned. The cache
compares the low 6 bits of the number, which is enough because at most 32
entries of one consumer are in flight from a slice. The pin stage of the
read-ahead counts the completion applied in its own cycle, and an entry
written into the cache on that edge is unpinned by any later completion, so a
completion that meets an entry at any read-ahead stage is never lost.

Output
~~~~~~

The picked entry is read from macros 0 to 2 on edge t+2. In cycle t+2 the
slice output register takes the entry, with the stamped sequence number in
the flow field of an ordered entry, the consumer and the queue's successor.
Each slice has eight FIFO credits, one for each entry of its FIFO in the
delivery partition.

Delivery partition
------------------

Slice FIFOs and merge
~~~~~~~~~~~~~~~~~~~~~

Each slice's output is written into an eight-entry FIFO on the edge after it
leaves the slice's output register, so the FIFO entries are the partition's
input registers. The entry at the write slot loads the port in every cycle,
unless it holds the head of a full FIFO, and becomes valid only with a push.
The valid port therefore never reaches a clock gate, whose clock the tree
brings ahead of the registers'. Five sources compete for the delivery link: the four FIFO
heads and the release register of the reorder buffer. A source is a
candidate when

* it holds an entry,
* the history list of the entry's consumer is not full (32 entries),
* for an ordered entry from a slice, the reorder buffer has a free slot,
* for a release, the consumer's count of releases in flight is below its
  release share.

A source held back by a full list or a full reorder buffer sets a sticky
error bit. The base revision picks among the candidates round-robin. The
winner goes to the delivery output register, and in the same cycle

* the entry's history list occupancy is incremented, and its history entry is
  written on the next edge,
* an ordered entry from a slice takes the reorder slot at the buffer's tail,
  and its data and state are written on the next edge,
* an entry from a slice returns its producer credit (``crd_valid``,
  ``crd_port``, ``crd_queue``) and its FIFO credit,
* a release increments the release count of its consumer.

Completion
~~~~~~~~~~

A token is registered at the partition's boundary. In the next cycle the
partition reads the head of its consumer's history list and decrements the
occupancy. In the cycle after, the history entry is checked against the
token and acted on by the release register:

* source slice s: ``rel_valid[s]`` with the consumer, and if the entry was
  ordered its reorder slot is marked done;
* source release: the release count of the consumer is decremented.

In the base revision, a token for a consumer whose list is empty still pops
it: the read pointer advances and the occupancy wraps to 63, so the list
reads as full and holds back every source for that consumer until a core
reset. The popped data is not used, so nothing else happens.

Reorder buffer
~~~~~~~~~~~~~~

The buffer has 128 slots, allocated in merge order and retired in the same
order. Done bits and the occupancy are flip-flops. When the oldest slot is
done and the release register is empty or being emptied, the slot retires:
its data and state are read, the slot is freed, and the owning slice gets
its reorder credit back. A done slot waits while the release register is
full, because retiring into it would lose a release. The entry then waits in the
release register until the merge takes it, with type 3, to the successor
consumer. A release takes no slot and is not ordered again.

Completion loop
~~~~~~~~~~~~~~~

=====  ==============================================================================
Cycle  Stage
=====  ==============================================================================
0      token at the pins
1      delivery boundary register
2      history read, occupancy updated
3      release register
4      slice boundary register
5      completion numbered in the slice
6      completion number and cached pin states updated; the released flow is pickable
=====  ==============================================================================

The loop takes six cycles of the nine allowed, so one top pipeline stage on
the release bus would still fit.

Configuration ring
------------------

The ring carries 16-bit flits at 10 ns through six nodes in this order: the
top (node 0), ``u_slice0`` (1), ``u_slice1`` (2), ``u_delivery`` (3),
``u_slice2`` (4) and ``u_slice3`` (5). Every node registers each flit once,
so a flit takes one ring cycle per node. A packet is two flits in consecutive
ring cycles: a header and a data flit.

======  ===================================================================
Header  Meaning
======  ===================================================================
15:14   kind: 0 read request, 1 write request, 2 response, 3 error response
13:11   hop count of a request; 0 in a response
10:0    register address
======  ===================================================================

A node that receives a request with a hop count of 0 takes it off the ring;
any other request passes with its hop count less one, and responses pass
unchanged. A request that no node takes returns to ``ring_out_*`` as it
was sent, except that its hop count is six lower. Only one request may be
outstanding. The data flit of a write
request holds the data. The data flit of a response holds the read data, or 0
after a write or an error.

Each node passes a taken request to the core domain through a four-phase
handshake: the ring-domain request registers are held while the request level
crosses a two-stage synchronizer, the core side performs the access and
raises its acknowledge, which crosses back, and both levels return to 0 in
turn. The request data registers have no reset, so an access that the core
side has already seen completes whole across a ring reset. The synchronizer
stages have no reset either, so that each side sees the other's true level
after its own reset. After a core reset, the core side ignores a request
level that it finds high until it has answered it with an error response and
no access. After a ring reset, the ring side waits for the acknowledge to
fall before it takes another request. The core-side access is one cycle, and
read data is sampled in the following cycle.

Register map
~~~~~~~~~~~~

Registers are 16 bits wide. Unused bits read as 0. An access to an address
without a register gets an error response, and so does a write to a read-only
register (PARAM, INFLT, QCOUNT, ROBCNT, HISTCNT or ID), which changes
nothing.

Slice (nodes 1, 2, 4 and 5):

==============  ======  =====  ======================================================================
Address         Name    R/W    Fields
==============  ======  =====  ======================================================================
0x000 + q       QRING   R/W    6:0 base, 15:8 size (0 to 128). Written only while the queue is empty;
                               a write sets its head and tail to the new base
0x040 + q       QCFG    R/W    1:0 type (0 parallel, 1 atomic, 2 ordered), 12:8 successor consumer
0x080 + 2q + h  ELIG    R/W    consumers 16h to 16h+15 of queue q's eligibility row
0x100 + c       SHARE   R/W    5:0 this slice's history share of consumer c (0 to 32)
0x120           ROBSHR  R/W    7:0 this slice's reorder credits (0 to 128)
0x121           ERROR   R/W1C  0 disabled or missing queue, 1 full ring, 2 type mismatch
0x122           DROPS   R/W    dropped enqueues, saturating; any write clears
0x123           PARAM   R      7:0 ``QUEUES``
0x140 + c       INFLT   R      5:0 in-flight count of consumer c (saturates at 63)
0x180 + q       QCOUNT  R      7:0 entries in queue q
==============  ======  =====  ======================================================================

Delivery partition (node 3):

=========  =======  =====  ===============================================================
Address    Name     R/W    Fields
=========  =======  =====  ===============================================================
0x000 + c  RELSHR   R/W    5:0 release share of consumer c (0 to 32)
0x020      STATUS   R/W1C  0 reserved for the orphan-completion flag (reads 0 in the base)
0x021      ERROR    R/W1C  0 source held by a full history list, 1 token mismatch,
                           2 ordered entry held by a full reorder buffer
0x022      ROBCNT   R      7:0 reorder slots held
0x040 + c  HISTCNT  R      5:0 history list occupancy of consumer c
=========  =======  =====  ===============================================================

Top (node 0):

=======  =======  ===  =======
Address  Name     R/W  Fields
=======  =======  ===  =======
0x000    ID       R    0xCE01
0x001    SCRATCH  R/W  16 bits
=======  =======  ===  =======

All configuration registers reset to 0, so after a core reset every queue is
disabled until software sets it up again.

Memories
--------

======================  =====  ========  ===============================================  ===============
Macro                   Count  Where     Use                                              Ports per cycle
======================  =====  ========  ===============================================  ===============
``fakeregfile_128x64``  4      slice     ring slots (0 to 2) and their type and flow (3)  1 write, 1 read
``fakeregfile_128x64``  1      slice     flow map                                         1 write, 1 read
``fakeregfile_128x64``  4      delivery  history lists, list ``c`` in macro ``c[4:3]``,   1 write, 1 read
                                         row ``{c[2:0], index[4:1]}``, half ``index[0]``
``fakeregfile_128x64``  3      delivery  reorder slot data                                1 write, 1 read
``fakeregfile_64x64``   1      delivery  reorder slot state, row ``slot[6:1]``            1 write, 1 read
======================  =====  ========  ===============================================  ===============

Each macro sits behind ``camas_rf_128x64`` or ``camas_rf_64x64``. The
wrapper gates the read and write clocks with their enables through
``camas_clock_gate``, because the kit books energy on every clock edge. The
project's own simulation model powers up unknown, returns unknown bits for
the written bits of a word that is read on the edge that writes it, and
keeps ``rdata_out`` after a cycle without a read. The design uses read data
only in the cycle after the read.

The macros have only a typical timing view, so their timing carries a 10%
derate. Their 218 ps clock-to-output is followed by a register or by a few
gates.

Hazards and bypasses
--------------------

===================================  =======================================================
Requests that meet                   Resolution
===================================  =======================================================
pick and completion on one consumer  A recorded pick and an applied completion update the
                                     counters on the same edge. The room in that cycle
                                     counts the pick and not the completion.
two completions of one consumer      The second is numbered from the first, which is
                                     applied in the cycle of its numbering.
pick and cached heads of one flow    In the record cycle the head of the picked queue goes
                                     only to the recorded consumer, and a head of the flow
                                     in another queue waits. The pins move on the next edge.
pick and read-ahead of one flow      A pick that writes the flow map on stage 2's read edge
                                     is captured, and one recorded in stage 3's cycle is
                                     forwarded into the pin state.
completion and read-ahead            Stage 3 counts the completion of its own cycle, and
                                     the cache takes every later one.
stale word and read-ahead            The entry lands pinned to the word's consumer and is
                                     released on the next edge.
fourth read-ahead and a full cache   The entry is dropped and its slot is read again.
flow map clear and its use           No map read and no atomic pick while the clear runs.
enqueue and read-ahead of one slot   The enqueue register's type and flow are forwarded.
enqueue and pick on an empty queue   The entry is pickable three cycles after it enters
                                     the enqueue register, and the pick reads the ring
                                     four edges after the write, so no forward is needed.
two completions of one flow          Completions never touch the flow map. The completion
                                     number alone unpins.
history push and pop on one row      different halves of the row, by the write mask
===================================  =======================================================

Configuration rules
-------------------

Software must keep these rules. The hardware holds traffic back where a rule
is broken, but it cannot make progress where the third one is broken, and a
producer loses credits where the last one is broken.

* For every consumer, the four slices' shares plus its release share add up
  to at most 32, the length of its history list.
* The four slices' reorder credits add up to at most 128.
* Every consumer that is the successor of an ordered queue has a release
  share of at least 1, or its releases wait for ever. A consumer that a
  QCFG write replaces as successor keeps a release share of at least 1 until
  the releases of the entries picked before the write have been delivered,
  because those entries keep the successor that they took.
* A queue's QRING register is written only while the queue is empty and no
  producer sends to it.
* Producer credits for a queue are granted only after the queue is enabled.
  Before a queue is disabled or its ring moved, its producers stop and every
  one of its credits comes back. A credit spent on a dropped entry never
  returns, so a producer that sent into a disabled ring would lose it.

Performance
-----------

With parallel and atomic traffic over all slices the block takes one enqueue
and delivers one entry in every cycle, 900 million events per second. A
release is a delivery, so with a fraction p of ordered entries the link
delivers one entry per cycle and accepts 1/(1+p) enqueues per cycle.

Timing budgets
--------------

All budgets are at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip
variation, 33 ps of setup uncertainty and 8 ps of hold uncertainty. Hold is
also checked at the fast corner.

The top's port budgets are the customer's: an enqueue input arrives 500 ps
after the mean clock at the registers, a completion input 450 ps, a credit
output must leave 450 ps and a delivery output 500 ps before the next edge,
and each ring port has 4 ns. This leaves 578 ps (enqueue) and 628 ps
(completion) for the wire and the first register, and 578 ps or 628 ps from
the output register to the pin. The enqueue and credit registers therefore
stand in the south band next to their pins, and the delivery and completion
registers in the delivery partition right under its north edge.

Inside the top every path runs from a partition register to another, and at
least 60% of the period (667 ps) must be left for the wire. Each partition
therefore gets 20% (222 ps) on its own side: a partition input arrives 889 ps
after the mean clock and must reach its register in the remaining 189 ps
(after uncertainty), and an output must reach its pin within 189 ps of the
clock. The longest top wire, from ``u_slice0`` to the delivery partition, is
about 300 um, and it must fit in the 667 ps left for it with repeaters.

The macros' 218 ps clock-to-output (240 ps with the 10% derate) leaves about
800 ps, so every macro output feeds a register or a few gates. The flow map
read address is the one exception that follows macro 3's data through a
multiplexer of the enqueue forward, which is why the read-ahead spends a full
cycle (stage 2) on it.

Floorplan
---------

The outline is first estimated from an average placed cell of 0.14 um2 and
the starting utilizations. ``fakeregfile_128x64`` is 8.36 by 33.6 um
(281 um2) and ``fakeregfile_64x64`` 8.36 by 28.0 um (234 um2).

==================  ======  =========  ==========  ===========  ==========
Partition           Cells   Cell area  Macro area  Utilization  Core area
==================  ======  =========  ==========  ===========  ==========
Queue slice         21,000  2,940 um2  1,405 um2   48%          9,050 um2
Delivery partition  19,000  2,660 um2  2,200 um2   46%          10,570 um2
==================  ======  =========  ==========  ===========  ==========

The strip is about 112 um high. A south band of 12 um holds the top logic and
carries the enqueue broadcast, the credit return and the ring, and a north
band of 10 um above the slices carries the slice buses toward the centre,
interleaved with the release bus running outward. A slice is therefore
90 um high and about 100 um wide. The delivery partition reaches the north
edge, so it is 100 um high and about 106 um wide. Four vertical channels of
at most 12 um separate the five partitions, which gives a strip of about
4 x 100 + 106 + 4 x 12 = 554 um, or about 560 by 112 um with the edge margins
(5:1).

::

     north: dlv_*, cmp_* above the delivery partition
     +----------------------------------------------------------------------+
     | north band              |          |              north band         |
     | [ S0 ] [ S1 ]           | delivery |           [ S2 MY ] [ S3 MY ]   |
     | south band: ingest, credit return, broadcast, ring, clock trunk      |
     +----------------------------------------------------------------------+
     south: enq_*, crd_*, clk, rst_n at the centre   west: ring_*, scan_*

The slices synthesize to about 2.4 times their estimated area, so the
partitions are built taller than this estimate, with the same areas, to keep
the strip near 5 to 1. A slice is 121.0 um high (440 rows) and the delivery
partition 127.4 um (464 rows), and their widths were derived once, at RTL
freeze, from their synthesized areas (cells and macros) at the starting
utilizations. The floorplan stage takes these widths as fixed numbers
(``die_width`` in each partition's settings), so a later synthesis that
differs by a few square microns no longer moves the outline. With the
same bands, four channels of 12 um and 6 um from each outer slice to the die
edge, the frozen RTL gives the outline below. The delivery partition stops
five rows and its halo below the core's north edge, where the port buffers of
its delivery and completion pins stand, which makes the die 0.14 um taller
than the slices and bands alone.

==================  ================================================  =====================
Level               Derivation                                        Die (um)
==================  ================================================  =====================
Queue slice         (6,702.1 + 1,404.5) / 0.48 / 118.80 = 142.16 um   144.342 x 120.960
Delivery partition  (3,654.0 + 2,200.4) / 0.46 / 125.28 = 101.59 um   103.788 x 127.440
Top                 width 12 + 4 x 144.342 + 103.788 + 4 x 12,        741.204 x 143.100
                    height 12 + 120.96 + 10, raised for the delivery
                    partition's port rows
==================  ================================================  =====================

The die is therefore 741.204 by 143.100 um, 106,066 um2 (0.1061 mm2), 5.18
to 1. Core widths are rounded up to the 0.054 um site and the die to the
row and site grid, so each partition's core holds its starting utilization
to within 0.1%.

Planned size
~~~~~~~~~~~~

The requirements estimate 21,000 cells for a slice, 19,000 for the delivery
partition and 10,000 for the top's own logic, 113,000 in all. These are
estimates. With ``QUEUES`` at 24, the smallest legal value, the slice
synthesizes to about 56,000 cells, because each queue keeps its first three
entries, their pin state and its pointers in flip-flops. The plan below is
therefore taken from the synthesized and placed counts of the frozen RTL,
and ``make check-targets`` holds the placed cells of each level to it within
10%. The requirements' estimate stays beside it in the README.

====================  ==========  =======  ==========  ======================
Level                 Estimate    Plan     Flip-flops  Placed (run)
====================  ==========  =======  ==========  ======================
Queue slice           21,000      56,000   5,798       55,996 (33)
Delivery partition    19,000      23,000   7,122       22,822 (35)
Top's own logic       10,000      5,000    506         4,619 (38)
Whole design          113,000     252,000              251,425
====================  ==========  =======  ==========  ======================

The slice's flip-flops, from its synthesized netlist:

=====================  ==========  ==============================================
Unit                   Flip-flops  Contents
=====================  ==========  ==============================================
24 queues              2,664       111 each: three cached entries, pointers, count
Configuration          1,332       queue, consumer and share registers
Consumers              912         in-flight counts, room and eligibility
Enqueue                348         enqueue register and write entry
Output                 192         output register and successor
Pick                   116         pick pipeline
Ring node              111         ring request, response and synchronizers
Read-ahead             91          macro 3 and flow map read pipeline
Credits and other      33          credit and completion returns, resets
Slice                  5,798
=====================  ==========  ==============================================

The supply reaches the top at bumps on M9. Each bump is a 16 um pad over an
M9 strap of its own net, and the M8 and M9 straps are 1.6 um wide every
10.8 um. The bumps stand in four rows, at 1/8, 3/8, 5/8 and 7/8 of the die
height, and in columns 32.4 um apart on every third pair of M9 straps,
centred on the die. VDD and VSS alternate along every row and every column,
so the bumps of one rail are 64.8 um apart along a row and about 72 um apart
in a column. The 741 by 143 um strip holds 23 columns, 92 bumps, 46 a rail.

Each slice bus crosses at most one other slice. The slice buses enter the
delivery partition through its west and east edges, and its delivery and
completion pins lie on its north edge under the top's pins.

Macros stand flush with the partition edges, with their pin edge toward the
logic that they serve. In the delivery partition the history macros line the
north edge next to the completion pins and the reorder macros line the south
edge.

A slice is drawn from its data flow. Entries arrive on the south edge, are
written into ring macros 0 to 2 and read out at the pick into the output
register, which drives the north edge toward the delivery partition. The
five macros therefore stand in one row against the north edge, between the
enqueue pins and the output pins, and the logic fills the rest of the
slice.

=======================  ===========  =====  ====================================================
Macro                    West edge    Pins   Serves
=======================  ===========  =====  ====================================================
``u_flow_map``           1.080 um     east   pin check of the pick
``u_ring3``              27.440 um    east   read-ahead into the queue caches
``u_ring2``              53.800 um    east   entry bits 159:128
``u_ring1``              80.160 um    east   entry bits 127:64, output channel
``u_ring0``              134.902 um   west   entry bits 63:0, output channel
=======================  ===========  =====  ====================================================

Every macro stands from y = 86.28 um to the core's north edge, and its clock
pins are at the south end, where the tree arrives. Each of the first four
faces an 18 um channel of its own, 16 um of rows between the 1 um halos,
which opens south onto the logic. Macros 1 and 0 face one 46.4 um output
channel under the output pins, where the output register gathers between
the read data and the pins, so that neither its clock leaves nor its port
wires cross a macro. No slice pin lies under or behind a macro.

===========================================================  ======  =========================================
Slice pins                                                   Edge    Position
===========================================================  ======  =========================================
``out_*``, ``fifo_credit``, ``rel_*``, ``rob_credit``        north   over the output channel, 94.5 to 128.9 um
``ring_clk``, ``ring_reset``, ``ring_in_*``, ``scan_in[3]``  south   2 to 12 um, toward the previous partition
``scan_en``, ``scan_in[2:0]``, ``scan_out[2:0]``             south   13 to 18 um
``enq_valid``, ``enq_data[79:0]``                            south   west of the clock pin
``clk``, ``core_reset``                                      south   the middle of the edge (72.2 um)
``enq_data[159:80]``                                         south   east of the clock pin
``ring_out_*``, ``scan_out[3]``                              south   134.3 to 142.3 um
===========================================================  ======  =========================================

The pin placer packs each group at its minimum pitch inside its range, so
the enqueue pins gather around the clock pin (about 58 to 83 um), right under
the enqueue register. In the mirrored slices 2 and 3 the ring enters at the
end away from the delivery partition, which lengthens two ring hops to about
200 and 280 um in the south band, well within the ring's 4 ns budgets.

Partitions route signals on M2 to M6, with M1 and M2 rails, M5 and M6 straps
and supply pins on M6. The top routes signals up to M7, which runs north to
south and is the only top layer over the partitions, so every east-west top
wire stays in a band. M8 and M9 carry the top's power mesh, fed at bump
points. Of the 3% static drop allowed on each rail, the top takes 2.5% and
each partition 0.5%.
