First run of make ci
====================

``make -k -j2 ci`` was run once on the working tree with 4 threads a tool, as
``.ci/run`` runs it with three jobs. Every part ran to its end. The target
failed on the slice's bench alone::

    ERROR bench        0 of 1 items passed, 20 s
            error run: the bench does not build: %Error-MODMISSING: rtl/common/camas_rf_64x64.v:33:5:
            Cannot find file containing module: 'fakeregfile_64x64' (a macro needs its [[macro]] entry, ...)

The slice's sign-off configuration named only the 128x64 macro, while the
bench builds the whole design with the delivery partition's 64x64 macro too.
The configuration has since been changed to list that macro, but the bench
was not run again in this record.

=====================================  ==================  ================================
Step                                   Result              Time
=====================================  ==================  ================================
lock, design, bench: camas_slice       FAIL (bench)        20 s
lock, design, bench: camas_delivery    PARTIAL, 3 passed   about 5 min
lock, design, bench: camas_evs         PARTIAL, 3 passed   about 5 min
camas_slice synthesis                  64,491 cells        12.8 min
camas_slice floorplan stages                               1.2 min
camas_slice global placement                               10.2 min
camas_slice repair, legalization                           1.6 min
camas_slice ``--early`` on placement   PARTIAL, 5 passed   2.5 min
camas_slice floorplan check            every check passed  under 1 min
camas_delivery through placement       22,752 cells        about 8 min
camas_delivery ``--early``             PARTIAL, 5 passed   1.5 min
camas_delivery floorplan check         every check passed  under 1 min
camas_evs ``--early`` on synthesis     PARTIAL, 4 passed   1 min
=====================================  ==================  ================================

The early runs passed lock, sdc, constrained and exceptions at every level,
and the tap rule on both placed partitions::

    PASS  placement    2 of 2 items passed, 19 s
            note: only taps were judged, by the rows and by the 68579 of 68579 cells that lie on one

The whole run took 57 minutes. Of that, about 25 minutes went to building the
slice a second time, because its RTL was edited while the run went on and
the abstracts step found the synthesis stamp out of date. On a clean checkout
that does not happen, and the run takes about 33 minutes, most of it the
slice's flat synthesis and global placement one after the other. That is
within the hour but above the 20 minutes that CI aims at.

Not run here: ``.ci/run`` itself on a clean checkout with an empty home, and
the top's placement, which CI does not do.

Rehearsal of commit 0afb49e
---------------------------

``.ci/run`` ran on a clean clone of commit ``0afb49e`` with an empty home
and exited 0 after 17 minutes 28 seconds (``== every CI step passed``). The
bench passed its 12 runs at every level, coverage and the four-state
simulation passed, the mutant check ended ``OPEN`` at 22 of 30 as listed in
``signoff/pending``, and the partitions were placed, stitched, checked early
and held to the floorplan. The rehearsal of the commit before it, ``e709328``,
had failed the two physical steps: the early check read the database before
stitching, where the scan-port false paths matched no path, and the placed
utilization of the delivery partition, grown by the scan flops, fell outside
the floorplan check's band.

Rehearsal of commit e50bb1e
---------------------------

``.ci/run`` ran on a clean clone of commit ``e50bb1e`` with an empty home
and exited 0 after about 22 minutes (``== every CI step passed``), while two
detailed routes ran beside it on 15 of the machine's cores. The benches
passed at every level (117 s for the slice's run of them, 101 s for the
delivery partition's), coverage passed, and the mutant check passed both
bars with the bench's new phases (``PASS mutants 2 of 2 items passed,
1118 s``). The partitions were placed, stitched, checked early with the
40 ps hold budgets and held to the floorplan.

Rehearsal of commit dc84180
---------------------------

``.ci/run`` on a clean clone of ``dc84180`` with an empty home exited 0
after about 15 minutes on an otherwise idle machine (``== every CI step
passed``): the benches, coverage, the four-state simulation, the mutant
check (``PASS mutants 2 of 2 items passed, 817 s``), placement, the early
checks and the floorplan checks of both partitions.

Rehearsal of commit 1a269a4
---------------------------

``.ci/run`` on a clean clone of ``1a269a4`` with an empty home exited 0
after about 18 minutes (``== every CI step passed``), beside a detailed
route of the top and a sign-off run. Each partition's bench is now its own
(``camas_slice_tb``, ``camas_delivery_tb``), and the slice was placed on
its new floorplan, stitched, checked early and held to the new macro row by
the floorplan check.

Rehearsal of commit 7c76b96
---------------------------

``.ci/run`` on a clean clone of ``7c76b96`` with an empty home exited 0
after about 18 minutes (``== every CI step passed``), with the ECO make
rules included.

Rehearsal of commit 381514e
---------------------------

``.ci/run`` on a clean clone of ``381514e`` with an empty home exited 0
after about 38 minutes (``== every CI step passed``), with the hand-off and
the changed revision's top rules included. Run 45 held every core of the
machine at the same time (its slice's detailed route at 9 threads and ECO
1's route at 6), so the CI stages shared the cores with 15 layout threads;
on an idle machine the same steps took about 18 minutes in the rehearsals
above.

Rehearsal of commit 1d6b947
---------------------------

``.ci/run`` on a clean clone of ``1d6b947`` with an empty home and a
niceness of 10 exited 0 after 5,918 s, about 99 minutes
(``== every CI step passed``), with the stage changes of run 46 and the two
tried after it. Run 46 held every core at the same time (the slice's
detailed route at 9 threads and ECO 1's route at 6), and the slice's
global placement alone took 37 minutes of it. An earlier rehearsal of
``427762f`` beside run 46's clock tree and global route stages took 2,267 s
(about 38 minutes). Both are within the 180 minutes that CI allows but far
above its 20-minute aim; on an idle machine the same steps took about 18
minutes in the rehearsals above.

Rehearsal of commit 5c27e3f
---------------------------

``.ci/run`` on a clean clone of ``5c27e3f`` with an empty home exited 0
after 1,541 s, about 26 minutes (``== every CI step passed``), with the
main bench's sweep and ring reset phases. Run 47's slice global route
stage and ECO 1's layout (6 threads) ran beside it. The main bench passed
its twelve runs at the top (111 s of wall time for the bench check), the
mutant check passed with the notes ``all: 90.0% by the design's own bench
alone`` and ``control: 100.0%``, and coverage passed at 99.7% of lines and
99.4% of branches by the main bench alone.

Rehearsal of commit ccd3ac1
---------------------------

``.ci/run`` on a clean clone of ``ccd3ac1`` with an empty home and a
niceness of 10 exited 0 after 3,606 s, about 60 minutes
(``== every CI step passed``), beside ECO 1's route and three trials of
the global route stage. Against ``5c27e3f`` it adds the output padding and
hold buffer shrinking of the global route stage, which CI does not run.
The later commit ``e2bf978`` changes the global route stage and the
slice's routing adjustments only, which CI does not reach either, and was
not rehearsed.

Rehearsal of commit 0f7c172
---------------------------

``.ci/run`` on a clean clone of ``0f7c172`` with an empty home and a
niceness of 19 passed after 2,007 s, about 33 minutes, beside run 53
(the slice's detailed route at 10 threads and the delivery partition's ECO
layout at 5). The commit changes the ``make signoff`` target only, which CI
does not call. The later commit ``b74a2cb`` adds the top's own global route
stage, which CI does not reach either, and was not rehearsed.

Rehearsal of commit cec253d
---------------------------

``.ci/run`` on a clean clone of ``cec253d`` with an empty home, a bare
environment (``PATH`` and ``HOME`` only) and a niceness of 19 passed after
1,263 s, about 21 minutes (``== every CI step passed``), beside run 59's
slice final stage and the delivery partition's sign-off. Against
``0f7c172`` it adds the benches' new phases, the ECO patches and stage, the
scan-port checks of the partition views, which CI writes from the placed
databases, where no chain is stitched and the view's own check passes the
scan ports by, and the ``scan-shift`` and flat timing changes, which CI
does not run.

Rehearsal of commit fe2f801
---------------------------

``.ci/run`` on a clean clone of ``fe2f801`` with an empty home, a bare
environment (``PATH`` and ``HOME`` only) and a niceness of 19 passed after
1,330 s, about 22 minutes (``== every CI step passed``), beside run 60's
revision 1 layout (5 threads), the top's sign-off (5 threads) and the own
checks. Against ``cec253d`` it changes ``util.tcl``, which the placement
stages that CI runs read (the new procedures run only in the clock tree and
global route stages, and only where a level's settings ask for them), the
delivery partition's settings, the ECO stage and documents.

Rehearsal of commit f38b433
---------------------------

``.ci/run`` on a clean clone of ``f38b433`` with an empty home, a bare
environment (``PATH`` and ``HOME`` only) and a niceness of 19 passed after
1,507 s, about 25 minutes (``== every CI step passed``), beside run 61's
top route (10 threads) and ECO revision 1's route (4 threads). Against
``fe2f801`` it changes the delivery partition's RTL (``read_written``), the
benches, the model and the ECO patches, which the bench, mutant and
coverage steps and the delivery partition's placement and early check read,
and the global route, final and ECO stages, which CI does not run.

Rehearsal of commit ca0d4ae
---------------------------

``.ci/run`` on a clean clone of ``ca0d4ae`` with an empty home, a bare
environment and a niceness of 19 passed after 879 s, about 15 minutes
(``== every CI step passed``), beside ECO revision 2's route on run 62's
base (7 threads). Against ``5b7691d`` it changes the Makefile's stamps of
the top's stages (which now hash the partitions' views, as ``ci-top``'s
placed views), the timing ECO and ECO stages, which CI does not run, and
documents and records.

Rehearsal of commit 06804fb
---------------------------

``.ci/run`` on a clean clone of ``06804fb`` with an empty home, a bare
environment and a niceness of 19 passed after 680 s, about 11 minutes
(``== every CI step passed``), on an otherwise idle machine. Against
``7178fee`` it adds the scan port test (``ci-scan-ports``: 1109 samples of
6 ports, 0 not 0) and the faults check of the top's configuration
(``ci-faults``: 1 of 1 items passed, 6 s), and moves the four-state
simulation onto ``scripts/rtl_sim.sh``, which passed. The benches, coverage
(3 of 3) and mutants (2 of 2) passed, and both partitions were placed,
stitched, checked early and held to the floorplan.
