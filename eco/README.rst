Delivery partition ECOs
=======================

The frozen delivery partition has one changed revision, which carries two
functional ECOs. ECO 1 gives releases priority in the delivery merge while
the reorder buffer is crowded, and ECO 2 drops orphan completion tokens and
flags them in STATUS bit 0. Both live here as patches. The tree itself keeps
the base revision, so every target of the Makefile still builds the base, and
``make eco-rtl`` writes the changed revision into copies under the build
folder.

======  ===================  ==========================================
Copy    Contents             Folder
======  ===================  ==========================================
rev1    base and ECO 1       ``$(BUILD_ROOT)/eco/rev1``
rev2    base, ECO 1, ECO 2   ``$(BUILD_ROOT)/eco/rev2``, the changed revision
======  ===================  ==========================================

ECO 1, release priority
-----------------------

While more than 96 reorder slots are held (ROBCNT above 96), a release that
is a candidate wins the merge over every slice FIFO head. Below 97 the
round-robin of the base revision decides again. The slot of the entry in the
release register has already retired, so it is not counted.

The reorder buffer gets one flag register, ``crowded``, loaded on every edge
with the test of the next count against 96. It therefore equals
``count > 96`` in every cycle, and the merge select starts at a flip-flop
rather than behind a compare. The merge forces the grant to the release when
the flag is set and the release is a candidate. Such a win leaves the
round-robin pointer where it was, so the slices keep taking turns in the
cycles between releases. If the pointer moved, the slice after the release,
normally slice 0, would take every cycle between releases, and a slice that
kept sending ordered entries could hold the count above 96 and the other
slices off the link.

ECO 2, orphan completion
------------------------

A token for a consumer whose history list is empty is dropped. It does not
decrement the occupancy or advance the read pointer, and it sets STATUS bit
0 (address 0x020, R/W1C), which stays set until a 1 is written to it. The
completion stage already selects the token's occupancy for its check, so the
change reuses that selector. The history macro is still read for every token,
which keeps the selector off the macro's clock-gate enable, and the data of
an orphan's read is not used. Because no list wraps any more, every
occupancy stays within 0 to 32.

A token one cycle before a delivery to its consumer is on ``dlv_valid`` is
dropped as well when the list holds that delivery alone. The occupancy
counts the delivery from its grant, but the history macro writes its entry
on the edge of the token's history read. The base revision's history lists
flag a read of the place that the same cycle writes (``read_written``), and
its completion stage takes the list as empty then. ECO 2 gates the pop with
the same ``holds_entry``, so the token pops nothing and sets STATUS bit 0
like any other orphan.

STATUS bit 0 reads 1 from the third cycle after the token's cycle on
``cmp_valid``. A read in the cycle whose edge sets it returns the old value,
and a clearing write in that cycle leaves it set. A core reset clears it and
a ring reset keeps it.

Patches
-------

Each ECO has one patch per tree, and one more for the partition bench
(below), made with ``diff -u`` and applied with ``patch -p1`` from the root
of a copy. ECO 1's patches are made against the base files and ECO 2's
against the base with ECO 1 applied, because both touch
``camas_delivery.v``, the documents, the model and the benches.

====================================  =====================================================================
Patch                                 Files
====================================  =====================================================================
``1_reorder_priority/rtl.patch``      ``camas_delivery.v``, ``camas_delivery_merge.v``,
                                      ``camas_delivery_reorder.v``
``1_reorder_priority/doc.patch``      ``spec.rst`` (merge, hazards), ``interface.rst`` (scheduling rules,
                                      requests that meet)
``1_reorder_priority/model.patch``    ``camas_model.py`` (merge, ``full_lists``), ``test_camas_model.py``
``1_reorder_priority/tb.patch``       ``camas_tb.sv`` (``full_lists``), ``tb/README.rst``
``2_orphan_completion/rtl.patch``     ``camas_delivery.v``, ``camas_delivery_completion.v``,
                                      ``camas_delivery_history.v``, ``camas_delivery_registers.v``
``2_orphan_completion/doc.patch``     ``spec.rst`` (completion, register map, hazards), ``interface.rst``
                                      (orphan tokens, STATUS, requests that meet)
``2_orphan_completion/model.patch``   ``camas_model.py`` (token, ``orphan``, ``core_reset``),
                                      ``test_camas_model.py``
``2_orphan_completion/tb.patch``      ``camas_tb.sv`` (``orphan``, ``core_reset``), ``tb/README.rst``
====================================  =====================================================================

The bench already lists twelve runs, the most that ``signoff`` takes, so the
new phases extend ``full_lists`` and ``orphan`` and no design JSON changes.
No port of the partition changes.

The patches must be made again when a file that they touch changes in the
base, because the ``--fuzz=0`` of ``eco-rtl`` refuses a hunk whose context
has moved. To avoid losing either side, apply the old patches to a copy of
the base that they were made on, merge each patched file into the new base
with ``git merge-file``, and make the patch with ``diff -u`` against the new
base. Go through the patches in the order in which ``eco-rtl`` applies
them, because each is made against the result of the ones before.

Partition bench
---------------

The delivery partition's own bench, ``tb/camas_delivery_tb.sv``, has a
``tb_delivery.patch`` in each ECO, which also changes the bench's section of
``tb/README.rst``. These sort after ``tb.patch``, so ``eco-rtl`` applies
them last in each copy. The bench keeps the twelve runs that
``designs/camas_delivery.json`` lists, and the new phases extend
``reorder_full`` and ``orphan``.

==========================================  ==============================================================
Patch                                       Changes
==========================================  ==============================================================
``1_reorder_priority/tb_delivery.patch``    The merge check expects a release that is a candidate to win
                                            while more than 96 slots are held, and keeps the last winner
                                            after such a win. ``reorder_full`` ends with 104 slots held,
                                            the oldest waiting for its token while every slice offers.
                                            Once the token is back, the releases with 103 to 97 slots held
                                            must leave every second cycle with the slices taking turns
                                            between them, the one with 96 held must follow slice 3, and
                                            each with 95 to 91 held must follow slices 0 to 3.
``2_orphan_completion/tb_delivery.patch``   An orphan token pops nothing and sets STATUS bit 0, which the
                                            bench follows like ERROR and reads at the end of every run.
                                            ``orphan`` reads HISTCNT 0 and STATUS 1 after an orphan token,
                                            sends traffic to its consumer and a second orphan token to
                                            another one, and writes 0xFFFE (bit kept) and 0x1 (cleared).
                                            Then orphan tokens with the fields of the next delivery to
                                            their consumer come two cycles and one cycle before it
                                            (HISTCNT 1 after each delivery), STATUS is read at E3 of a ring
                                            reset (set) and right after a core reset with tokens driven in
                                            it (clear), and an orphan token at E3 of a core reset must set
                                            it.
==========================================  ==============================================================

The merge check takes the count of the merge cycle from the slots allocated
and the reorder credits seen. This count is exact, because a credit leaves
in the second cycle after its slot retires and the count drops in the
first.

Building the revisions
----------------------

The Makefile includes ``eco/eco.mk``, which has three targets.

``make eco-rtl``
    Copies ``rtl``, ``doc``, ``model``, ``tb``, ``designs`` and ``sim`` into
    ``rev1``, applies ECO 1, copies ``rev1`` into ``rev2`` and applies ECO 2.
    Patches apply with ``--fuzz=0 --forward``, so a hunk whose context has
    moved, or a patch that is already in the tree, fails the target and
    leaves its ``.rej`` file in the copy.

``make eco-bench``
    Runs ``eco-rtl``, builds ``camas_tb`` of ``rev2`` with Verilator as
    ``tb/README.rst`` describes, with the clock-gate model
    ``tests/icg_model.sv``, and runs every ``+test`` that the ``rev2`` copy of
    ``designs/camas_evs.json`` lists, ``THREADS`` at a time. The logs are in
    ``$(BUILD_ROOT)/eco/bench``, and the target fails unless every run ends
    with ``BENCH PASS``. Set ``ECO_BENCH_RTL=rtl`` to build the same bench
    on the frozen RTL instead, where ``core_reset``, ``orphan`` and
    ``full_lists`` must fail.

``make eco-partition-bench``
    Runs ``eco-rtl``, builds ``camas_delivery_tb`` of the copy that
    ``ECO_PARTITION_REV`` names (default ``rev2``) with Verilator and the
    same clock-gate model, on the RTL in ``ECO_PARTITION_RTL`` (default that
    copy's ``rtl``), and runs every ``+test`` that the copy's
    ``designs/camas_delivery.json`` lists, ``THREADS`` at a time. The logs
    are in ``$(BUILD_ROOT)/eco/partition_bench``, and the target fails unless
    every run ends with ``BENCH PASS``. With ``ECO_PARTITION_RTL=rtl`` the
    ``rev2`` bench runs on the frozen RTL, where ``ordered``,
    ``reorder_full`` and ``orphan`` must fail.

``BUILD_ROOT`` (default ``build``) and ``THREADS`` (default 4) are taken
from the Makefile.

The top level is signed off on ``rev2`` too, with its own layout frozen and
the ``rev2`` partition in place of the base. Its design description
``designs/camas_evs_eco2.json`` names the ``rev2`` copies of the RTL, the top
bench, the specification and the model. ``make eco-top-signoff`` runs that sign-off
(Layout ECOs of the delivery partition, section Top level on rev2).

The model of each copy runs with ``python3 model/camas_model.py`` and its
tests with ``python3 -m unittest test_camas_model`` from ``model/``.

Registers for the layout ECO
----------------------------

The changed revision adds three flip-flops and no clock gate. Each is a
plain flip-flop on the free-running ``clk`` with the synchronous, active-high
``reset`` of the partition, like the registers named beside it.

=========================  ===  ====================================  ==========================================  ============================
Register                   ECO  Next state                            Fan-in registers                            Neighbours
=========================  ===  ====================================  ==========================================  ============================
``u_reorder.crowded``      1    ``count > 97 | count == 97 & ~shrink  ``u_reorder.count[7:0]``, and through       ``u_reorder.count[7:0]``,
                                | count == 96 & grow``, with ``grow   ``allocate`` and ``retire`` the cone of     ``u_reorder.read_pending``
                                = allocate & ~retire`` and ``shrink   the count's next state: ``u_merge``
                                = retire & ~allocate``                (``after_last``, this flag), the FIFO
                                                                      heads, the ``u_history`` counts, the
                                                                      ``u_share`` counts, ``u_reorder.done``,
                                                                      ``head``, ``read_pending``,
                                                                      ``release_valid``, ``release_cq``
``u_completion.orphan``    2    ``token_valid & ~holds_entry``        ``u_completion.token_valid``,               ``u_completion.check_valid``,
                                                                      ``u_completion.token[4:0]``, every          ``u_completion.token_valid``
                                                                      ``u_history.g_list[c].count[5:0]``,
                                                                      ``head[4:0]`` and ``tail[4:0]``,
                                                                      ``u_history.write_half``,
                                                                      ``u_output.dlv_valid``,
                                                                      ``u_output.dlv_cq[4:0]``, as for
                                                                      ``check_valid``
``u_registers.status``     2    ``status & ~(access_valid &           ``u_registers.status``,                     ``u_registers.error[2:0]``
                                access_write & access_addr == 0x020   ``u_completion.orphan``,
                                & access_wdata[0]) | orphan``         ``u_ring_node.access_active``,
                                                                      ``request_write``, ``request_addr[10:0]``,
                                                                      ``request_wdata[0]``
=========================  ===  ====================================  ==========================================  ============================

After synthesis they are ``\u_reorder.crowded$_SDFF_PP0_``,
``\u_completion.orphan$_SDFF_PP0_`` and ``\u_registers.status$_SDFF_PP0_``,
and the sorted lists of flip-flop names of the base and of ``rev2`` differ
in these three alone. Their loads are few: ``crowded`` feeds the grant
select and the enable of ``u_merge.after_last``, ``orphan`` feeds
``status``, and ``status`` feeds the read multiplexer of
``u_registers.access_rdata[0]``.

Logic of existing registers also changes:

* ECO 1: the grant ``grant[4:0]`` gains one select level, so every register
  that loads from it does too (the delivery and credit output registers, the
  FIFO pops, the history pushes, the reorder buffer's pointers and done
  bits, ``release_valid``, the release share counts). ``u_merge.after_last``
  gains ``~(crowded & candidate[4])`` in its enable.
* ECO 2: the decrement of every ``u_history.g_list[c].count`` and
  ``head`` takes ``pop_taken = token_valid & holds_entry`` from the
  completion stage, which puts the 32-to-1 occupancy selector and the base's
  ``read_written`` flag ahead of their enables.
  ``u_registers.access_rdata[0]`` gains the STATUS read.

Results
-------

``make eco-bench`` passes all twelve runs on ``rev2``, and the ``rev1``
bench passes all twelve on ``rev1``. With ``ECO_BENCH_RTL=rtl`` the ``rev2``
bench fails three runs on the frozen RTL, as it should:

============  ======================================================================
Run           First error on the frozen RTL
============  ======================================================================
core_reset    HISTCNT after the orphan token at E3 (node 3 0x049) reads 0x003f,
              expected 0x0000
orphan        HISTCNT after a token one cycle before a delivery (node 3 0x05d) reads
              0x0000, expected 0x0001
full_lists    release with 111 reorder slots held came 3 cycles after the one before,
              not 2
============  ======================================================================

The further faults that the new checks catch are listed in the ``rev2`` copy
of ``tb/README.rst``. Against the base bench on the base RTL, the ``rev2``
runs are 4,244 core cycles longer in ``full_lists``, 3,575 in ``orphan`` and
144 in ``core_reset``, but 247 shorter in ``config``, as on ``rev1``. They
take 96,584 cycles in all against 88,868. The twelve ``rev2`` runs took 23 s
of CPU time together, two at a time beside layout runs at a load average of
8 to 11 on 15 cores, where the base bench took 21 s.

``make eco-partition-bench`` passes all twelve runs on ``rev2``, and with
``ECO_PARTITION_REV=rev1`` the ``rev1`` partition bench passes all twelve
on ``rev1``. With ``ECO_PARTITION_RTL=rtl`` the ``rev2`` partition bench
fails four runs on the frozen RTL:

================  ======================================================================
Run               First error on the frozen RTL
================  ======================================================================
ordered           release lost the merge to source 2 with 111 reorder slots held
ordered, seed 2   release lost the merge to source 1 with 107 reorder slots held
reorder_full      release lost the merge to source 2 with 102 reorder slots held (the new
                  phase)
orphan            HISTCNT after an orphan token (0x052) reads 0x003f, expected 0x0000
================  ======================================================================

The faults that the partition bench's new checks catch are listed in the
copies of ``tb/README.rst``. The new phases add 1,475 cycles each to
``reorder_full`` and ``orphan``, and with the STATUS read at the end of every
run the twelve runs grow from 150,441 to 154,416 cycles. They took 1.2 s of
CPU time together, none more than 0.2 s.

The patched partition bench also passes under ``signoff`` on both copies,
in the groups ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``
of each revision's configuration, with the design description pointed at the
copies as ``make eco-signoff`` does.

========  ============  ==============  ========================
Copy      Lines         Branches        Mutants caught
========  ============  ==============  ========================
rev1      99.3% of 292  98.2% of 113    30 of 30 and 20 of 20
rev2      99.3% of 301  98.3% of 117    30 of 30 and 20 of 20
========  ============  ==============  ========================

Each ECO stays well below 300 cells. The project's synthesis
(``make synth LEVEL=camas_delivery`` on each copy) gives the flip-flops
exactly, but its flat cell total moves by a few hundred cells with any
change, because ABC restructures unrelated logic. The changed modules were
therefore also synthesized alone, each as the top of the same synthesis
(``DESIGN_NAME`` set to the module and ``DESIGN_NICKNAME`` to
``camas_delivery``), where unchanged modules give the same count every time.

=============================  ======  ======  ======
Cells                          base    rev1    rev2
=============================  ======  ======  ======
partition, flip-flops          7,122   7,123   7,125
partition, all (flat)          22,393  22,118  22,140
``camas_delivery_merge``       394     405     405
``camas_delivery_reorder``     1,511   1,500   1,500
``camas_delivery_completion``  529     529     515
``camas_delivery_history``     4,610   4,610   4,613
``camas_delivery_registers``   1,249   1,249   1,262
=============================  ======  ======  ======

In these counts too, ABC's restructuring is as large as the ECOs. ECO 1
leaves the sum of its two modules unchanged with its flip-flop (the merge 11
cells larger, the reorder buffer 11 smaller), and ECO 2 adds 2 cells with its
two flip-flops (the registers 13 larger and the history lists 3, the
completion stage 14 smaller). Mapped gate for gate without ABC by
``flow/eco/structure.tcl``, as for the layout ECO stage's structural
netlist, the partition grows by 52 cells with ECO 1 and by 19 with ECO 2.

Not covered
-----------

* Timing of the changed revision has not been analyzed. The paths to watch
  are the extra select level of the grant, the flag's next state behind
  ``allocate`` and ``retire``, and the occupancy selector and the history
  read flag ahead of the 32 list counters' enables.
* A STATUS read or clearing write in the cycle in which an orphan token sets
  the bit is specified but not exercised, because neither bench can put a
  ring access on a chosen core cycle.
* Gate-level simulation and the layout checks have not been run on the
  current copies. The revision layouts in the run records were made from
  patches in which ECO 2 added the history lists' read flag itself.
* The sweep bench in ``tests/`` is not patched. It sends no orphan token, so
  its STATUS read of 0 holds for both revisions, and ``eco-bench`` does not
  run it. Coverage and mutants of the top bench on ``rev2`` have not been
  run.
* The model has no ring reset, so STATUS across a ring reset is checked by
  the bench alone.
