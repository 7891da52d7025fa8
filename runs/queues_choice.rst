Queues per slice
================

The plan sets ``QUEUES`` after the first synthesis to the value whose slice
comes nearest 21,000 cells. Two syntheses of the same flow settings (ORFS
synthesis at the WC corner, LVT, ABC's speed script) and one placement at
each value decided it.

==========  ==========================  ============  ==========  ==========  ===========
QUEUES      RTL                         Synthesized   Placed      WNS (ps)    TNS (ps)
==========  ==========================  ============  ==========  ==========  ===========
32          commit 36a9342              64,034        67,410      -340.3      -669,764
24          slice RTL of 02:40, copied  52,659        54,441      -191.4      -146,752
==========  ==========================  ============  ==========  ==========  ===========

A second ``make ci`` rehearsal on a clean clone of commit 6dd8f49, whose
slice RTL is newer and has ``QUEUES`` at 24, placed the slice at 54,109
cells (52,498 synthesized) with WNS -149.1 ps and TNS -126,041 ps (run 20).

The 32-queue row is the placement of the first ``make ci`` rehearsal on a
clean clone. The 24-queue row is ``make place LEVEL=camas_slice`` with
``BUILD_ROOT=build/q24`` on a copy of the slice RTL whose only change was
the parameter's default. Both are at the slow corner with ideal clocks.

Every legal value lies far above the estimate, because a slice holds about
8,000 flip-flops at 32 queues (three cached entries, pointers, sequence
number, configuration and a 32-bit eligibility row per queue, and two
11-bit counters per consumer), and the per-queue consumer round-robins and
pin forwards scale with the queue count. ``QUEUES`` is therefore set to 24,
the smallest legal value. The testbench passed all twelve runs at 24,
including the sustained workload at 900.1 million events per second, so the
throughput is unchanged.

The worst placed path at 24 queues runs from the previous pick's record
(``u_pick.record_type``) through the consumer room and pin state into the
eligibility of every queue, the queue round-robin and the read-ahead slot of
the picked queue (``g_queue[2].u_queue.fetch``). It is the one-cycle pick
that the plan fixes, and it is still 191 ps too long.
