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
the top level placed on its 741 by 143 um outline in run 44, on the final
views of the slice's run 40 and the delivery partition's run 35 (see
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
LVS: the delivery partition's runs 51 and 53, the slice's run 49 and the
top's run 44. Run 53 is `make signoff SIGNOFF_FLAGS=--record` on a clean
clone of `0f7c172`, with `b74a2cb` (the top's own global route stage, read
by no partition stage) pulled in before the top started. In it the delivery
partition gave SIGNOFF PASS, with setup +2.3 ps and hold +1.7 ps: the first
level signed off from one `make signoff` on a clean checkout (run 52 had
given the same figures by hand on run 51's routed database). Run 53's slice
routed to 0 markers in 15 passes, its first three the same as run 51's.
Its final stage swapped 545 cells to SLVT and read setup -0.6 ps and hold
+2.6 ps on the extracted layout, with 12 pins still over the data slew
limit (up to 365.6 ps); its `signoff run` had not started when this was
written, so the slice's fixes since
run 49 (the shift hold repair of `52ec7bf`, the final stage's SLVT swaps for
slew and for setup with flops) are still not judged on the slice. Run 49's
slice missed output setup by 4.6 ps, shift hold by 21.6 ps at
`scan_in[2]`, clock pin slew by 0.2 ps and the data slew limit at 36 pins.
The top, built on the final views of runs 40 and 35 (run 44), met setup by
29.4 ps and hold by 12.4 ps, and has not been judged on later partitions:
run 53 had not reached it. A trial of the top on placed partition views
found the shared global route stage stopping at the top since `3df445c`,
and the top now has its own (`runs/signoff_run.rst`, Run 53).

Runs 45 to 47, 49, 51 and 53 are `make signoff` from clean checkouts
(`fa8ab71`, `3df445c`, `260ea03`, `8857826`, `52ec7bf` and `0f7c172`); none
had its slice and its top signed off within one session. In run 53 the
slice alone took about five hours to its final stage (clock tree 57 min,
global route 63 min, detailed route 137 min at 10 threads).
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
| Core clock, slice | 1.111 ns | core setup met routed at sign-off, after the final stage swapped 535 cells to SLVT; output setup -4.6 ps at 3 of 189 outputs (`out_data[151]`); run 45 had -65.2 ps | run 49, `make signoff-camas_slice` at `8857826` | missed by 4.6 ps at outputs |
| Core clock, delivery partition | 1.111 ns | setup +2.3 ps routed at sign-off, output setup met, after 17 swaps for slew and 275 for setup, flops included; run 51 had -2.5 ps (`slice_data[21]`) and output setup -3.7 ps (`dlv_data[133]`) after 258 swaps, run 49 -1.4 ps | run 53, `make signoff` at `0f7c172` (`b74a2cb`); run 52 gave the same by hand | met, signed off (run 53) |
| Core clock, top | 1.111 ns | setup +29.4 ps and hold +12.4 ps on the extracted layout; its first whole sign-off passed every slack item in both modes | run 44, scripts of `eed1426`, on the views of runs 35 and 40 | met, not signed off |
| Hold, every corner and mode | >= 0 | slice -21.6 ps shift hold at `scan_in[2]`, function hold met (run 49), cause fixed in `52ec7bf` and not yet judged; delivery met (runs 51 to 53); top met (run 44) | runs 44, 49, 51, 52 | missed at the slice |
| Clock insertion | one target for every partition | clk 398.8 ps (slice) and 390.9 ps (delivery) at the slow corner on estimated wires against 400 ps +/- 10 ps; ring_clk 190.8 and 199.7 ps against 200 ps; on the extracted layouts at sign-off clk 400.6 and 381.9 ps, ring_clk 181.8 and 197.2 ps; the top balanced the five partitions' pins at 890.1 ps (clk) and 952.8 ps (ring_clk) | clock tree stages and sign-off of run 45, run 44 | met on estimated wires; on the extracted layouts the delivery's clk (381.9 ps) and the slice's ring_clk (181.8 ps) lie outside the 10 ps tolerance |
| Cells per slice | estimate about 21,000, plan 56,000 | 55,996 placed (run 33), 58,448 routed (run 40) | `make check-targets`, `signoff` | within the plan, 2.7 times the estimate |
| Cells, delivery partition | estimate about 19,000, plan 23,000 | 22,822 placed (run 35), 28,032 routed with scan and hold buffers (run 45) | `make check-targets`, `signoff` | within the plan |
| Top's own cells | estimate about 10,000, plan 5,000 | 4,619 placed (run 38), 5,627 routed (run 44) | `make check-targets`, run 44 final stage | within the plan |
| Placed cells in all | estimate about 113,000, plan 252,000 | 251,425 | `make check-targets`, runs 33, 35, 38 | within the plan |
| Utilization at the floorplan | slice 48%, delivery 46% | 47.99%, 45.98% | `make check-targets` | met |
| Strip outline | 5:1, at most 106,100 um2 | 741.204 by 143.100 um, 106,066 um2, 5.18:1 | `doc/spec.rst` Floorplan, `die_area_um2` goal | met, fixed at RTL freeze |
| Channels between partitions | <= 12 um | 11.958 to 11.994 um | `make check-targets`, run 38 | met |
| SLVT cells | <= 25% | slice 535 cells swapped by the final stage (run 49), delivery 17 for slew and 275 for setup (runs 52 and 53), about 1% of each level; the top not rebuilt since | final stage logs of runs 49 and 52; `make check-targets` counts them on `final.odb` and was not run on these runs | met at the partitions |
| Signal layers | partitions M6, top M7 | slice and delivery M2 to M6 (runs 40 and 45), top M2 to M7 (run 44) | `make check-targets`, `signoff` | met |
| DRC and LVS | no error beyond a stock block's | 0 router markers and DRC and LVS passing at every level: delivery runs 51 to 53, slice run 49, top run 44 | `signoff` drc, lvs and routing | met |
| Static IR drop | 3% per rail (top 2.5%, partition 0.5%) | delivery passes (run 51), slice 0.16% (run 49), top 1.17% (run 32, the last figure kept); `make check-ir` on runs 30 to 32 gave 1.48% | signoff ir, `make check-ir` | met |
| Die area goals | slice <= 17,470 um2, delivery <= 13,240 um2, top <= 106,100 um2 | slice 17,472.7 (run 45, two sites wider than frozen), 17,459.6 on the frozen outline in run 46's floorplan; delivery 13,226.7 (run 46); top 106,066 (run 44) | signoff goals, floorplan stage log | missed at the slice in run 45; run 46's slice not yet judged |
| Slew, capacitance and fanout | within the limits at every corner | delivery none over (runs 51 to 53); slice 36 data pins up to 340.7 ps against 320 ps at the slow corner, the `row_size` registers (run 49); top none over (run 44) | signoff electrical | missed at the slice |
| Clock pin slew | 60 ps at the typical corner | delivery passes after 17 SLVT swaps for slew (runs 51 to 53; run 49 had 61.0 ps); slice 60.2 ps at 3 flops (run 49), not yet judged with the swaps | signoff clocks | met at the delivery partition, missed at the slice by 0.2 ps |
| Four-state reset simulation | no unknown control output after reset | 0 unknown samples | `make four-state` | met |
| Scan | full scan, shift through every chain | every chain shifts at each level and the top | `scripts/scan_shift.py`, `runs/scan_insertion.rst` | met on placed netlists |
| Gate-level simulation | every bench run from random starts | delivery 24 of 24 (run 47); slice 24 of 24 with its own bench (run 45); top passes (run 32) | signoff gatesim | met |
| Coverage | 90% of lines and branches | delivery bench 99.3% and 98.2% (run 47), slice bench 99.6% and 98.6% (run 45); the top's main bench alone 99.7% and 99.4% (CI rehearsal of `5c27e3f`) | `signoff run ... --only coverage` | met |
| Bench mutants | 85% and 70% of each level's draw | slice's own bench 30 of 30 and 19 of 20 (run 45); delivery's own bench 100% and 100% (run 47); the main bench alone, which binds at a release, 27 of 30 (90.0%) and 20 of 20 over the whole design, as is the whole design with the sweep bench (CI rehearsal of `5c27e3f`) | `signoff run ... --only mutants`, whose notes give the main bench's share | met |
| Flat timing of the hierarchy | met at slow and fast | setup -420.1 ps slow, hold -208.6 ps slow and -110.4 ps fast on runs 30 to 32, not run on later layouts; every driver that reaches a load is annotated | `make flat-timing` | missed |
| Functional ECOs | two ECOs on the routed delivery partition, each at most 300 cells | patches, specification, model and benches written, the bench patches made again on the main bench (`bf924cf`: the rev2 benches pass, and the frozen RTL fails the runs that the ECOs change); run 47's ECO 1 layout failed equivalence at sign-off on 173 registers; the stage now proves every endpoint and rebuilds each unproved cone exactly (`0759a73`), which proved rev1 (4 endpoints open, 17 cells) and rev2 (2 open, 15 cells) in trials stopped after the proof; run 51's ECO stage, on code before the rebuild, stopped at its proof; in run 53 rev1's stage proved every endpoint (4 open after the patch, 0 after the rebuild, 42 cells added, 16 removed, 0 moved) and routed to 0 markers in 141 minutes at 5 threads; its final stage and sign-off had not run when this was written; no ECO layout has been routed since run 47 | `runs/eco_layout.rst`, runs 47, 51 and 53 | open |
| Sign-off | SIGNOFF PASS at every level | delivery SIGNOFF PASS from `make signoff` (run 53; run 52 by hand; run 51 FAIL on a stale pending row with slack open at -3.7 ps); slice FAIL on clock pin slew (0.2 ps over) and data slew, slack open (output setup -4.6 ps, shift hold -21.6 ps) (run 49); top not judged whole since run 44 | runs 44, 49, 51, 52, 53 | open |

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

`runs/signoff_run.rst` records runs 45 to 53. `runs/signoff.csv` holds the
delivery partition's figures of run 53 and the slice's of run 49, written
by their `--record`, and the top's from run 32.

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
