# Camas-EVS

Camas-EVS is the hardware event scheduler of a server processor's compute
die. Producers enqueue 160-bit entries over a credited link into four queue
slices of 24 queues each, and the block delivers one entry per cycle to 32
consumer queues. Atomic flows stay on one consumer at a time, and ordered
entries are released again, in their original order, to a successor
consumer. It is built in ASAP7 at 900 MHz as a 5:1 strip of four hardened
slices, one hardened delivery partition and a thin top level, with 28 SRAM
macros.

![Placed top level](runs/camas_evs_place.png)

The picture, drawn by `make picture` (`scripts/layout_picture.py`), shows the
placed top level (run 10 in [runs](runs/README.rst)):
slices 0 and 1 on the west, the delivery partition in the centre and the
mirrored slices 2 and 3 on the east, drawn from the partitions' abstracts.

The design is **not signed off**. It is placed at every level but not yet
scanned, clocked or routed, and the slice misses its clock at placement.

## Targets and results

The bench figures are from commit `6dd8f49` (`QUEUES` = 24). Run numbers
refer to the table in [runs/README.rst](runs/README.rst), whose records name
the RTL of each run. Timing is at the
slow corner (SS, 0.63 V, 100 C) with ideal clocks after placement, so it is
an estimate until the clock tree and extraction exist. Every figure that
rests on the fakeregfile macros rests on their typical-only timing view and
is an estimate too.

| Target | Requirement | Result | Source | Status |
|---|---|---|---|---|
| Enqueue rate, sustained workload | 900 M/s | 900.1 M/s | `signoff run signoff/camas_evs.toml --only bench`, run `test=workload` | met |
| Delivery rate, sustained workload | 900 M/s | 900.1 M/s | same run | met |
| Ordered traffic enqueue rate | 1/(1+p) per cycle | 0.750 at p = 1/3 | bench run `test=ordered` | met |
| Core clock, slice | 1.111 ns, WNS >= -55 ps at placement | WNS -149.1 ps, TNS -126 ns | run 20 (QUEUES = 24, commit 6dd8f49) | missed |
| Core clock, delivery partition | 1.111 ns | WNS +11.0 ps | run 16 | met at placement |
| Core clock, top | 1.111 ns | WNS +138.2 ps | run 10, against the partitions' abstracts of that time | met at placement |
| Hold (fast corner, before repair) | >= 0 | -19.0 ps slice, -15.7 ps delivery | runs 20, 16 | not repaired yet |
| Cells per slice | about 21,000 | 54,109 placed at QUEUES = 24, 67,410 at 32 | runs 20, 18 | 2.6 times the estimate |
| Cells, delivery partition | about 19,000 | 22,752 placed | run 16 | close |
| Top's own cells | about 10,000 | 4,046 placed | run 10 | below |
| Placed cells in all | about 113,000 | 243,234 | runs 20, 16, 10 | far above |
| Utilization | slice 48%, delivery 46% | 49.8%, 46.8% after placement repair | runs 20, 16 | floorplan at 48% and 46% |
| Strip outline | 5:1, about 560 by 112 um | 1073.7 by 112.9 um (9.5:1) | run 10 (QUEUES = 32) | missed, slices over their estimate |
| Channels between partitions | <= 12 um | 10 um set, checked against 12 um | `flow/camas_evs/settings.tcl`, `scripts/check_floorplan.tcl` | met |
| SLVT cells | <= 25% | 0% (LVT only) | synthesis | met |
| Signal layers | partitions M6, top M7 | set in the flow; not routed | `scripts/check_floorplan.tcl` | open |
| Static IR drop | 3% per rail (top 2.5%, partition 0.5%) | not run | | open |
| Scan, clock tree, routing, sign-off | SIGNOFF PASS at every level | not run | | open |
| Bench mutants | 26 of 30, 14 of 20 | 21 of 30, 17 of 20 with the sweep bench at QUEUES = 32; at 24 the sweep bench fails, so no figure | `signoff run signoff/camas_evs.toml --only mutants` | missed, in `signoff/pending` |

## What is where

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), port and register interface, review findings, constraints, model checking |
| `rtl/` | the RTL: `common/` wrappers and ring node, `slice/`, `delivery/`, `top/` |
| `sim/` | the project's own simulation models of the register-file macros |
| `model/` | reference model (`camas_model.py`) and the Rumur models (`murphi/`) |
| `tb/` | the self-checking testbench `camas_tb` and its open items |
| `flow/` | synthesis settings, SDC files by level and mode, and the Tcl stages |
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

It runs `signoff` on the RTL and bench of each level and on the mutants of
the whole design, takes the
slice and the delivery partition through global and detailed placement, runs
`signoff run --early` on every level and holds the placed databases to the
floorplan targets with `scripts/check_floorplan.tcl`. `make place
LEVEL=<level>` builds one level to placement, and `make model` runs the two
Rumur models (about seven minutes, outside CI).

## Open items

Every miss is listed in `signoff/pending` with its figure.
The main ones are the slice's placed timing (-149 ps), the slice's size
(2.6 times the plan's estimate at the smallest legal `QUEUES`), the bench's
mutant score, and everything after placement: scan insertion, clock trees,
routing, GDS and the full `signoff run` at each level.
