# Camas-EVS

Camas-EVS is the hardware event scheduler of a server processor's compute
die. Producers enqueue 160-bit entries over a credited link into four queue
slices of 24 queues each, and the block delivers one entry per cycle to 32
consumer queues. Atomic flows stay on one consumer at a time, and ordered
entries are released again, in their original order, to a successor
consumer. It is built in ASAP7 at 900 MHz as a 5:1 strip of four hardened
slices, one hardened delivery partition and a thin top level, with 28 SRAM
macros.

![Top level, placed](runs/camas_evs_place.png)

The picture, drawn by `scripts/layout_picture.py` (`make picture`), shows
the top level placed on its 741 by 143 um outline in run 53, on the final
views of run 53's slice and delivery partition (see
[runs](runs/README.rst)): slices 0 and 1 on the west, the delivery
partition in the centre reaching the north edge, the mirrored slices 2 and 3
on the east, each partition's register-file macros in blue from its own
layout, and the top's own cells in the south and north bands. The power
mesh is left out. `runs/camas_slice_place.png` and
`runs/camas_slice_route_map.png` show the slice's placement and its
global-route demand.

The design is **not signed off**. RTL freeze is declared at commit
`65d9f62`: after it, an RTL change needs a reason from a report, a review
finding or a failing test, given in its commit (the tag `rtl-freeze` did not
come with the landing, so this commit stands as the freeze record). One such
change followed: the top RTL joins the partitions' ring scan chains as the
layout does (`1307e6b`).

Each level has a routed layout with no router marker that passed DRC and
LVS: the delivery partition's runs 51 to 53, the slice's runs 49 and 53 and
the top's runs 44 and 53. Run 53 is `make signoff SIGNOFF_FLAGS=--record`
on a clean clone of `0f7c172`, with `b74a2cb` (the top's own global route
stage, read by no partition stage) pulled in before the top started; the
call was made again in the same clone in the next session, which kept every
finished stage, and so reached the top. In it:

- the delivery partition gave SIGNOFF PASS (setup +2.3 ps, hold +1.7 ps),
  the first level signed off from one `make signoff` on a clean checkout;
- the slice stayed open on three small misses, each read to its cause:
  setup -0.39 ps at one input path (`rob_credit`), clock pin slew 72.4 ps
  at one flop behind a detoured leaf branch, and 12 pins on two nets up to
  365.6 ps against the 320 ps data slew limit; every other item passed, run
  49's output setup and shift hold misses included;
- the top, built on the final views of both partitions, passed every item
  of its own in both modes (setup +10.6 ps, hold +3.5 ps, 0 router markers,
  DRC, LVS, IR, mutants) and is open only because the slice is;
- flat timing of the whole hierarchy met setup at both corners but missed
  hold by 56.8 ps (slow) and 33.8 ps (fast) from the top's input
  `cmp_valid` into the delivery partition's completion token registers,
  which the partition's views pass at the top;
- ECO revision 1's layout failed its sign-off on setup (-118.8 ps at 814
  endpoints, the ECO's gates in the merge select ahead of every `dlv_data`
  register) and on its frozen clock tree (the final stage swapped one
  clock buffer to SLVT for slew).

Fixes for the slice's three misses followed (`runs/signoff_run.rst`, Run
53 and Run 57): the final stage delays a capture clock that still misses
setup by the flavour of its own buffer (`24972b6`), and the timing ECO stage
on the routed layout repairs data slew and slow clock leaves (`450d821`).
Run 57 took run 53's routed slice through the timing ECO stage: its route
ended with 955 violations after 64 iterations, so the stage failed and the
slice's fixes are not judged; a last slew repair in the global route stage
(`831e80e`) is the fix at the cause, tried only in a trial session.

Runs 45 to 47, 49, 51 and 53 are `make signoff` from clean checkouts
(`fa8ab71`, `3df445c`, `260ea03`, `8857826`, `52ec7bf` and `0f7c172`); none
had its slice and its top signed off within one session. In run 53 the
slice alone took about five hours to its final stage (clock tree 57 min,
global route 63 min, detailed route 137 min at 10 threads), and the top
then took about 40 minutes to its final stage and 45 to its sign-off.
`runs/signoff_run.rst` gives their lines and causes.

## Targets and results

Run numbers refer to the table in [runs/README.rst](runs/README.rst), whose
records name the RTL of each run. Timing is at the slow corner (SS, 0.63 V,
100 C) unless a mode or corner is named. Every figure that rests on the
fakeregfile macros rests on their typical-only timing view and is an
estimate.

| Target | Requirement | Result | Source | Status |
|---|---|---|---|---|
| Enqueue rate, sustained workload | 900 M/s | 900.1 M/s | `signoff run` bench, run `test=workload`, commit `e4dda78` | met |
| Delivery rate, sustained workload | 900 M/s | 900.1 M/s | same run | met |
| Ordered traffic enqueue rate | 1/(1+p) per cycle | 0.750 at p = 1/3 | bench run `test=ordered` | met |
| Core clock, slice | 1.111 ns | setup -0.39 ps at one of 12,101 endpoints at sign-off (the input `rob_credit` into `reorder_return`, about 90 um of wire from its last buffer), after the final stage swapped 545 cells to SLVT; output setup met (run 49: -4.6 ps) | run 53, `make signoff` at `0f7c172` (`b74a2cb`) | missed by 0.39 ps at one input path |
| Core clock, delivery partition | 1.111 ns | setup +2.3 ps routed at sign-off, output setup met, after 17 swaps for slew and 275 for setup, flops included; run 51 had -2.5 ps (`slice_data[21]`) and output setup -3.7 ps (`dlv_data[133]`) after 258 swaps, run 49 -1.4 ps | run 53, `make signoff` at `0f7c172` (`b74a2cb`); run 52 gave the same by hand | met, signed off (run 53) |
| Core clock, top | 1.111 ns | setup +10.6 ps at sign-off on the final views of run 53's partitions, every slack item passed in both modes; run 44 had +29.4 ps on the views of runs 35 and 40 | run 53 | met, open only through the slice |
| Hold, every corner and mode | >= 0 | slice +2.6 ps, delivery +1.7 ps, top +3.5 ps at sign-off, both modes (run 53; run 49's slice shift hold miss of -21.6 ps is gone); flat timing of the hierarchy -56.8 ps slow and -33.8 ps fast (see its row) | run 53 | met at each level, missed flat |
| Clock insertion | one target for every partition | clk 398.8 ps (slice) and 390.9 ps (delivery) at the slow corner on estimated wires against 400 ps +/- 10 ps; ring_clk 190.8 and 199.7 ps against 200 ps (run 45's clock tree stages); on run 53's extracted layouts the mean at the registers is clk 446.4 ps (slice) and 422.2 ps (delivery), ring_clk 223.6 and 209.9 ps, with skew 91.1 and 104.1 ps on clk at the slow corner | clock tree stages of run 45, `make clock-report` on run 53 | met on estimated wires; outside the tolerance on the extracted layouts |
| Cells per slice | estimate about 21,000, plan 56,000 | 55,811 placed, 58,601 routed (run 53) | `make check-targets`, `signoff` | within the plan, 2.7 times the estimate |
| Cells, delivery partition | estimate about 19,000, plan 23,000 | 22,822 placed, 28,302 routed with scan and hold buffers (run 53) | `make check-targets`, `signoff` | within the plan |
| Top's own cells | estimate about 10,000, plan 5,000 | 4,558 placed, 5,532 routed (run 53) | `make check-targets`, run 53 final stage | within the plan |
| Placed cells in all | estimate about 113,000, plan 252,000 | 250,624 (run 53) | `make check-targets` on run 53 | within the plan |
| Utilization at the floorplan | slice 48%, delivery 46% | 47.99%, 45.98% | `make check-targets` | met |
| Strip outline | 5:1, at most 106,100 um2 | 741.204 by 143.100 um, 106,066 um2, 5.18:1 | `doc/spec.rst` Floorplan, `die_area_um2` goal | met, fixed at RTL freeze |
| Channels between partitions | <= 12 um | 11.958 to 11.994 um | `make check-targets`, run 38 | met |
| SLVT cells | <= 25% | slice 559 of 58,601 cells (1.0%), delivery 292 of 28,302 (1.0%), top 0, all levels 2,528 of 250,624 (1.0%); ECO revision 1's final stage swapped 3,832 cells (13.5% of its 28,328) | `make check-targets` on run 53; rev1 final stage log | met |
| Signal layers | partitions M6, top M7 | slice and delivery M2 to M6 (runs 40 and 45), top M2 to M7 (run 44) | `make check-targets`, `signoff` | met |
| DRC and LVS | no error beyond a stock block's | 0 router markers and DRC and LVS passing at every level: delivery runs 51 to 53, slice runs 49 and 53, top runs 44 and 53 | `signoff` drc, lvs and routing | met |
| Static IR drop | 3% per rail (top 2.5%, partition 0.5%) | every level passes signoff ir (run 53); top and worst partition together 1.443% on VDD and 1.423% on VSS | signoff ir, `make check-ir` on run 53 | met |
| Die area goals | slice <= 17,470 um2, delivery <= 13,240 um2, top <= 106,100 um2 | slice 17,472.7 (run 45, two sites wider than frozen), 17,459.6 on the frozen outline in run 46's floorplan; delivery 13,226.7 (run 46); top 106,066 (run 44) | signoff goals, floorplan stage log | missed at the slice in run 45; run 46's slice not yet judged |
| Slew, capacitance and fanout | within the limits at every corner | delivery and top none over (run 53); slice 12 pins on two nets up to 365.6 ps against 320 ps at the slow corner, 5 at the typical and 1 at the fast corner (run 53; run 49 had 36 pins up to 340.7 ps) | signoff electrical | missed at the slice |
| Clock pin slew | 60 ps at the typical corner | delivery and top pass (run 53); slice 72.4 ps at one flop behind a detoured leaf branch, every other pin within 60 ps (run 53; run 49 had 60.2 ps at 3 flops) | signoff clocks | missed at the slice |
| Four-state reset simulation | no unknown control output after reset | 0 unknown samples | `make four-state` | met |
| Scan | full scan, shift through every chain | every chain shifts at each level and the top | `scripts/scan_shift.py`, `runs/scan_insertion.rst` | met on placed netlists |
| Gate-level simulation | every bench run from random starts | delivery 24 of 24 (run 47); slice 24 of 24 with its own bench (run 45); top passes (run 32) | signoff gatesim | met |
| Coverage | 90% of lines and branches | delivery bench 99.3% and 98.2% (run 47), slice bench 99.6% and 98.6% (run 45); the top's main bench alone 99.7% and 99.4% (CI rehearsal of `5c27e3f`) | `signoff run ... --only coverage` | met |
| Bench mutants | 85% and 70% of each level's draw | slice's own bench 30 of 30 and 19 of 20 (run 45); delivery's own bench 100% and 100% (run 47); the main bench alone, which binds at a release, 27 of 30 (90.0%) and 20 of 20 over the whole design, as is the whole design with the sweep bench (CI rehearsal of `5c27e3f`) | `signoff run ... --only mutants`, whose notes give the main bench's share | met |
| Flat timing of the hierarchy | met at slow and fast | run 53's layouts: setup +10.2 ps slow and +281.7 ps fast, hold -56.8 ps slow and -33.8 ps fast from the top's input `cmp_valid` into the delivery partition's completion token registers (raised leaf); every driver annotated | `make flat-timing` by hand on run 53 | missed on hold |
| Functional ECOs | two ECOs on the routed delivery partition, each at most 300 cells | patches, specification, model and benches written; in run 53 revision 1's stage proved every endpoint (4 open after the patch, 0 after the rebuild), added 42 cells and moved none, and routed to 0 markers; its sign-off (by hand, stopped after 18 items, before DRC, clocks and mutants) failed setup by 118.8 ps at 814 endpoints, the ECO's four gates in the merge select ahead of the `dlv_data` registers, and the frozen clock tree, where the final stage swapped one clock buffer to SLVT for slew; equivalence, the patched bench, LVS, routing and IR passed; revision 2 routed to 0 markers and then stopped in its fill stage (DPL-0050, no fillers found for SLVTN), so the top on revision 2 was not built; `8a315c3` keeps the clock tree in an ECO layout's final stage, not yet judged | `runs/eco_layout.rst`, run 53 | open |
| Sign-off | SIGNOFF PASS at every level | delivery SIGNOFF PASS (run 53, from `make signoff`); slice SIGNOFF OPEN on slack (-0.39 ps), clocks (72.4 ps at one pin) and electrical (12 pins) (run 53); top SIGNOFF OPEN on levels alone, every own item passed (run 53); ECO revision 1 FAIL on frozen and slack (by hand on run 53's layout, stopped before its last items) | run 53 | open |

## What is where

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), port and register interface, integration guide (`integration.rst`), review findings, constraints, model checking |
| `rtl/` | the RTL: `common/` wrappers and ring node, `slice/`, `delivery/`, `top/` |
| `sim/` | the project's own simulation models of the register-file macros |
| `model/` | reference model (`camas_model.py`) and the Rumur models (`murphi/`) |
| `tb/` | the self-checking testbench `camas_tb`, the partition testbenches `camas_slice_tb` and `camas_delivery_tb`, and their open items |
| `flow/` | synthesis settings, SDC files by level and mode, the Tcl stages, and the ECO layout stage (`flow/eco/`) |
| `eco/` | the delivery partition's two functional ECOs as patches on copies of the tree |
| `designs/`, `signoff/` | design descriptions and sign-off configurations of the three levels |
| `scripts/`, `tests/` | the project's own checks |
| `runs/` | run table and records |

## Tools

The project needs the tools of the `chip` machine: Yosys, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Verilator, Icarus Verilog,
KLayout and the sign-off command `signoff`, which is the project's sign-off.
`make model` also needs the Debian package `rumur`.

## Running

The test command, which CI runs through `.ci/run`, is:

    make ci

A rehearsal on a clean clone of commit `5135ee0` with an empty home passed
in about 31 minutes on an idle machine, one of `ccd3ac1` passed
in about 60 minutes beside layout runs, one of `5c27e3f` in about 26
minutes beside run 47's layout stages, one of `1d6b947` in
about 99 minutes while run 46's detailed routes held every core, and the
rehearsals of earlier commits took about 18 minutes on an idle machine
(`runs/ci_run.rst`). It runs
`signoff` on the RTL and bench of each level, on the mutants and on the
coverage of the whole design, runs the four-state simulation, takes the
slice and the delivery partition through scan insertion and placement, runs
`signoff run --early` on every level and holds the placed databases to the
floorplan targets with `scripts/check_floorplan.tcl`. `make place
LEVEL=<level>` builds one level to placement, `make route` and `make final`
go on to the routed database and GDS (for the top, with the partitions'
GDS), `make views` writes a partition's LEF and timing views, and `make
signoff` rebuilds everything from the RTL and judges it (hours, outside
CI): the two partitions side by side (the slice at 10 threads, the delivery
partition at 5), each to its GDS and views and a whole `signoff run`; the
delivery partition's two ECO revisions on its routed base as soon as that
has been judged (`make eco-signoff`, 5 threads); the top on the partitions'
final views at 10 threads with its whole `signoff run`, started as soon as
both partitions have their views, beside the ECO revisions; the top on the
changed revision (`make eco-top-signoff`); and last the own checks. `make
signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`. `make
own-checks` runs the project's checks
of the targets that `signoff` does not measure (`scripts/checks.mk`): the
targets, IR, four-state simulation, flat timing and the clock report of
each level. `make route-map` and `make picture` draw a level's global-route
demand and placement. `make eco-rtl` writes the delivery partition's
changed revision into copies under the build folder, and `make eco-bench`
and `make eco-partition-bench` run the patched benches on it
(`eco/README.rst`). `make eco-top-signoff` judges the frozen top with the
changed revision's delivery partition, and `make handoff` collects the
hand-off views of every level of both revisions (`doc/integration.rst`).
`make model` runs the two Rumur models (about ten minutes, outside CI).

`runs/signoff_run.rst` records runs 45 to 58. `runs/signoff.csv` holds the
figures of all three levels from run 53, written by their `--record`.

## Open items

Every miss is listed in `signoff/pending` with its figure and cause. The
main ones are:

- One `make signoff` within a session. In run 53 the delivery partition
  took 2 hours 35 minutes to its SIGNOFF PASS, and the slice about five
  hours to its final stage: clock tree 57 minutes (mostly setup repair),
  global route 63 minutes, and detailed route 137 minutes in 15 passes
  (18,967 violations after the first, 3,395 and 2,992 after the next two,
  then 210, 13 and a tail of single markers to the fifteenth), so the top,
  which starts on the slice's views, did not fit in the session. The slice's
  stage times are the first thing to bring down.
- In a trial of the top on placed partition views at a niceness of 19,
  its global route stage reached its last incremental route after the
  shift hold repair and had not finished it three hours later (the last
  line was GRT-0273, NDR disabled on `clknet_0_clk`); the trial was stopped
  there, and the cause was not read.
- The slice's data slew: run 53's final stage still reported 12 pins up to
  365.6 ps against 320 ps at the slow corner after its slew swaps, mostly
  placement buffers (`place16362` to `place16380`); the nets were not read.
- The slice on the final stage of `3b7d1ee` and the shift repair of
  `52ec7bf`: run 49's misses were output setup (-4.6 ps at 3 outputs),
  shift hold at `scan_in[2]` (-21.6 ps, gated flops that the flow did not
  time in shift), clock pin slew (60.2 ps) and data slew at the `row_size`
  registers (36 pins up to 340.7 ps). The fixes were tried on the delivery
  partition only.
- The top on the final views of the closed partitions, then its whole
  sign-off, the changed revision's top sign-off (`make eco-top-signoff`),
  flat timing and `make check-ir` on those runs.
- The ECO revisions' layouts and sign-off. The stage now rebuilds every
  endpoint that its proof leaves open from the synthesized netlist, and
  both revisions proved in trials stopped after the proof; no revision has
  been placed, routed and signed off with it. The ECO route still routes
  every signal net again (about 80 minutes at 5 threads on the delivery
  partition). Release 1.0 waits for both revisions.
- The timing ECO stage on the routed database, which stops in setup repair
  with RSZ-0074 and whose route has not finished (`runs/timing_eco.rst`).
- The configuration rows' small clock gates in the slice, which sit about
  150 ps before their registers and bound the enables' setup.
- Three mutants of the whole design's draw survive the main bench
  (`tb/README.rst`).

With its core clock slowed to 10 ns, the delivery partition's ring node can
finish a register write that a ring reset interrupts two ring cycles in, so
a read at E3 returns the old value; the interface covers the functional
clock periods only, and the partition bench reads such a register again.
