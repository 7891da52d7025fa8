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
the top level placed on its 741 by 143 um outline in the trial of run 38
(see [runs](runs/README.rst)): slices 0 and 1 on the west, the delivery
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

The slice has a new floorplan drawn from its data flow, and every partition
builds its clock trees to one insertion target, so that the top's trunk
needs little balancing. The delivery partition was rebuilt on them (run 35)
and misses setup by 22.8 ps, hold by 19.1 ps (shift) and 1.2 ps, and
clock slew at 13 pins. On its global routes the slice misses setup by
45.2 ps (run 36), where the old floorplan missed by 527 ps, but its
detailed route did not finish: it left 5,986
markers after two iterations in the crowded logic in the middle of the
slice, and the machine's out-of-memory killer ended the third. The top was
rebuilt only as a trial on views from the partitions' clock tree databases
(runs 37 and 38), not on final views, so its sign-off stands at run 32 (see
Open items).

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
| Core clock, slice | 1.111 ns | WNS -45.2 ps, TNS -2.9 ns on global routes, not routed; last sign-off -439.4 ps (run 30, old floorplan) | run 36, scripts of `2a1d439` | missed |
| Core clock, delivery partition | 1.111 ns | WNS -22.8 ps routed, signoff (93 endpoints, TNS -0.57 ns); output setup -4.6 ps | run 35, scripts of `2a1d439` | missed |
| Core clock, top | 1.111 ns | WNS -282.5 ps routed, signoff (run 32); the trial on clock-tree views meets func setup (+19.1 ps) and hold in sign-off, and misses shift hold by 120.7 ps | runs 32 and 38 | missed |
| Hold, every corner and mode | >= 0 | slice -6.8 ps on global routes (run 36); delivery -19.1 ps (shift, slow corner, 1 endpoint) and -1.2 ps (func); top -239.4 ps (shift) and -61.4 ps (func) at run 32 | runs 32, 35, 36 | missed |
| Clock insertion | one target for every partition | clk 405.5 ps (slice) and 390.9 ps (delivery) at the slow corner on estimated wires against 400 ps; ring_clk 190.6 and 199.7 ps against 200 ps; the top reaches all five partitions' registers within 4.4 ps (clk) in the trial | runs 35, 36, 38 | met on estimated wires |
| Cells per slice | estimate about 21,000, plan 56,000 | 55,996 placed, 58,448 after global routing | `make check-targets`, runs 33 and 36 | within the plan, 2.7 times the estimate |
| Cells, delivery partition | estimate about 19,000, plan 23,000 | 22,822 placed, 28,016 routed with scan and hold buffers | `make check-targets`, run 35 | within the plan |
| Top's own cells | estimate about 10,000, plan 5,000 | 4,619 placed, 5,580 routed | `make check-targets`, run 38 | within the plan |
| Placed cells in all | estimate about 113,000, plan 252,000 | 251,425 | `make check-targets`, runs 33, 35, 38 | within the plan |
| Utilization at the floorplan | slice 48%, delivery 46% | 47.99%, 45.98% | `make check-targets` | met |
| Strip outline | 5:1, at most 106,100 um2 | 741.204 by 143.100 um, 106,066 um2, 5.18:1 | `doc/spec.rst` Floorplan, `die_area_um2` goal | met, fixed at RTL freeze |
| Channels between partitions | <= 12 um | 11.958 to 11.994 um | `make check-targets`, run 38 | met |
| SLVT cells | <= 25% | 0% (LVT only) | `make check-targets` | met |
| Signal layers | partitions M6, top M7 | delivery M2 to M6 (run 35), top M2 to M7 (run 38) | `make check-targets` | met where routed |
| DRC and LVS | no error beyond a stock block's | delivery: pass, 0 router markers (run 35); slice: not routed (run 36), run 30 left 352 markers; top: 0 router markers in the trials, decks not run on them, run 32 left 12 | runs 30, 32, 35, 37, 38 | met for the delivery partition |
| Static IR drop | 3% per rail (top 2.5%, partition 0.5%) | delivery 0.41% (run 35), slice 0.36% (run 30), top 1.17% (run 32); `make check-ir` on runs 30 to 32 gave 1.48% | signoff ir, `make check-ir` | met |
| Four-state reset simulation | no unknown control output after reset | 0 unknown samples | `make four-state` | met |
| Scan | full scan, shift through every chain | every chain shifts at each level and the top | `scripts/scan_shift.py`, `runs/scan_insertion.rst` | met on placed netlists |
| Gate-level simulation | every bench run from random starts | delivery 24 of 24 (run 35); slice 22 of 22 with its own bench (run 30's netlists); top passes (run 32) | signoff gatesim | met |
| Coverage | 90% of lines and branches | delivery bench 99.3% and 98.2% (run 35), slice bench 99.6% and 98.6%; the top's in CI | `signoff run ... --only coverage` | met |
| Bench mutants | 85% and 70% of each level's draw | slice's own bench 30 of 30 and 19 of 20; delivery's own bench 30 of 30 and 20 of 20 (run 35); over the whole design 26 of 30 and 19 of 20; the main bench alone 22 of 30 and 10 of 20 | `signoff run ... --only mutants` | met, but the main bench alone binds at a release |
| Flat timing of the hierarchy | met at slow and fast | setup -420.1 ps slow, hold -208.6 ps slow and -110.4 ps fast on runs 30 to 32; every driver that reaches a load is annotated | `make flat-timing` | missed |
| Functional ECOs | two ECOs on the routed delivery partition, each at most 300 cells | patches, specification, model and benches done: the patched top bench passes 12 of 12 on the changed revision and its new phases fail on the base; the layout stage matches every endpoint of ECO 1 on a copy of run 31 but adds 707 cells, and its detailed route has not finished | `make eco-bench`, `make eco-partition-bench`, `runs/eco_layout.rst` | open |
| Sign-off | SIGNOFF PASS at every level | delivery OPEN on slack and clock slew, 26 checks pass (run 35); slice not judged since run 30; top FAIL at run 32 | runs 30, 32, 35 | open |

## What is where

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), port and register interface, review findings, constraints, model checking |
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

A rehearsal on a clean clone of commit `dc84180` with an empty home passed
in about 15 minutes (`runs/ci_run.rst`). It runs
`signoff` on the RTL and bench of each level, on the mutants and on the
coverage of the whole design, runs the four-state simulation, takes the
slice and the delivery partition through scan insertion and placement, runs
`signoff run --early` on every level and holds the placed databases to the
floorplan targets with `scripts/check_floorplan.tcl`. `make place
LEVEL=<level>` builds one level to placement, `make route` and `make final`
go on to the routed database and GDS (for the top, with the partitions'
GDS), `make views` writes a partition's LEF and timing views, and `make
signoff` rebuilds the two partitions side by side, runs the whole `signoff
run` on each, then builds and judges the top on their views and runs the
own checks (hours, outside CI). `make own-checks` runs the project's checks
of the targets that `signoff` does not measure (`scripts/checks.mk`): the
targets, IR, four-state simulation, flat timing and the clock report of
each level. `make route-map` and `make picture` draw a level's global-route
demand and placement. `make eco-rtl` writes the delivery partition's
changed revision into copies under the build folder, and `make eco-bench`
and `make eco-partition-bench` run the patched benches on it
(`eco/README.rst`). `make model` runs the two Rumur models (about ten
minutes, outside CI).

No run of this landing came from one `make signoff`. Runs 35 to 39 ran each
stage through `make` in build folders of their own (`runs/README.rst`), and
`runs/signoff.csv` holds the delivery partition's figures of run 35 and the
others' of the previous landing.

## Open items

Every miss is listed in `signoff/pending` with its figure and cause. The
main ones are:

- The slice's detailed route. The new floorplan removed the crowding at the
  macros, but the pick and consumer logic in the middle of the slice takes
  up to 126% of the tracks on the global routes, and the router left 5,986
  markers after two iterations of about 30 minutes each. A lower placement
  density made timing and routing worse (run 39). The slice needs 21.7 GB
  in detailed routing, so it must not share the machine with other large
  runs.
- The top on the final views of both partitions, then its whole sign-off,
  flat timing and `make check-ir` on those runs.
- The delivery partition's merge path (-22.8 ps), the shift hold of its core
  reset register (-19.1 ps) and the clock slew at 13 FIFO entry flops
  (91.3 ps against 60 ps at the typical corner). A timing repair stage on
  the routed database was tried and dropped, because the resizer stopped or
  crashed on a routed database (`runs/delivery_route.rst`).
- The configuration rows' small clock gates in the slice, which sit about
  150 ps before their registers and bound the enables' setup.
- The main bench alone, which binds at a release, catches 22 of 30 and 10
  of 20 of the whole design's draw.
- The ECO layouts: the stage's patch for ECO 1 must shrink from 707 cells
  to within the 300 allowed (about 36 when synthesized alone), its
  detailed route must finish, and then both revisions need their sign-off
  against the closed base, their hand-off views and the release
  (`runs/eco_layout.rst`).

With its core clock slowed to 10 ns, the delivery partition's ring node can
finish a register write that a ring reset interrupts two ring cycles in, so
a read at E3 returns the old value; the interface covers the functional
clock periods only, and the partition bench reads such a register again.
