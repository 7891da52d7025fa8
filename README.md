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
the top level placed on its 741 by 143 um outline in run 61, on the final
views of run 59's slice and run 61's delivery partition (see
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
come with the landing, so this commit stands as the freeze record). Three
such changes followed: the top RTL joins the partitions' ring scan chains as
the layout does (`1307e6b`), the delivery merge no longer sets ERROR bit 0
for a release that waits at its release share (`db48d3c`, with the test
that failed before it in `7d02fd3`), and the delivery partition's
completion stage neither checks nor uses the history read of a token
registered in the cycle in which its list's only entry is written
(`61e05ae`, with its tests).

The current layouts are run 59's slice and run 61's delivery partition,
top and ECO revision 1. Run 59, the first on this machine, rebuilt both
partitions from an empty build folder (the slice from `2c2ff17`). Run 61
laid the delivery partition out from synthesis on the RTL of `61e05ae` with
the flow of `6a743e1`, and built the top and ECO revision 1 on it; like
runs 59 and 60 it went stage by stage and was signed off by `signoff run`,
not by one `make signoff` (`runs/signoff_run.rst`, Runs 59 to 61). In
them:

- the slice met setup (+5.6 ps at sign-off, +7.2 ps in its final stage, after the capture clock
  delay of `24972b6` took `reorder_return` from -1.8 to +7.2 ps) and the
  data slew limit, which run 53 missed, and stays open on one clock pin's
  slew alone (73.2 ps against 60 ps at the typical corner, the pin of run
  53) (run 59);
- the delivery partition is SIGNOFF OPEN on slack alone (run 61): hold
  is met at every corner (+3.0 ps worst, at the fast corner), and setup
  misses by 15.8 ps at 10 completion token registers whose shared clock
  leaf arrives 39 ps before the port reference, on the path from
  `cmp_valid`; clocks (skew 52.4 ps, port skew 30.5 ps), data slew, LVS
  and record pass. Run 60, on the RTL before `61e05ae`, missed setup by
  5.5 ps and hold by 4.6 ps at the same registers;
- the top, built on the final views of both partitions, passes every item
  of its own in both modes (setup +22.8 ps, hold +14.4 ps, DRC, LVS, IR,
  mutants) and is SIGNOFF OPEN through the partitions' verdicts alone; its
  shift mode times the 15 core chains from the die pins into the
  partitions, and every one meets (run 61);
- flat timing of the hierarchy in both modes: see its row below;
- every scan chain shifted on the final netlists of both partitions and of
  the top linked with them (`make scan-shift`);
- the ECO revisions: see the Functional ECOs row below.

Run 53 (`make signoff` at `0f7c172`, whose slice figures
`runs/signoff.csv` still holds) remains the record of the layouts before
the merge fix: delivery SIGNOFF PASS, the slice open on three small misses,
the top passing every item of its own. `runs/signoff_run.rst` gives the
runs' lines and causes.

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
| Core clock, slice | 1.111 ns | setup +5.6 ps at sign-off, met in both modes (final stage +7.2 ps, after 518 SLVT swaps and one capture clock delayed by its own buffer's flavour, `reorder_return` -1.8 to +7.2 ps); run 53 had -0.39 ps at that input | run 59, slice from `2c2ff17` | met (run 59) |
| Core clock, delivery partition | 1.111 ns | setup +2.7 ps at sign-off, met in both modes and at every corner (`slice_data[502]` into a FIFO entry word at the slow corner); the timing ECO stage split the 27 completion token registers that missed setup from `cmp_valid` off their clock leaves, behind buffers of their own, and padded their `cmp_token` and scan branches for hold (run 61, without the stage: -15.8 ps) | run 62: run 61's routed delivery partition (RTL of `61e05ae`) through the timing ECO stage of `b40e57b`, fill, final and views | met (run 62) |
| Core clock, top | 1.111 ns | setup +50.1 ps at sign-off on the final views of run 59's slice and run 62's delivery partition, every slack item passed in both modes; run 61 had +22.8 ps | run 62, top at `ec32897` (3 threads; its pinned count is 10) | met, open only through the slice |
| Hold, every corner and mode | >= 0 | slice met (run 59); delivery met at every corner in both modes, +6.9 ps slow, +4.8 ps typical, +2.7 ps fast (run 62; run 60 missed by 4.6 ps at the slow corner at the completion token registers); top +13.2 ps (run 62); flat timing of the hierarchy: see its row | runs 59 and 62 | met at every level's sign-off, missed in flat timing (run 62) |
| Clock insertion | one target for every partition | clk 398.8 ps (slice) and 390.9 ps (delivery) at the slow corner on estimated wires against 400 ps +/- 10 ps; ring_clk 190.8 and 199.7 ps against 200 ps (run 45's clock tree stages); on the extracted layouts the mean at the registers is clk 445.5 ps (slice, run 59) and 415.5 ps (delivery, run 62), ring_clk 223.7 and 204.3 ps, with skew 91.5 and 74.7 ps on clk at the slow corner (run 61's delivery partition: 59.0 ps; run 62's timing ECO stage raised 27 of its registers); the delivery partition's clock tree stage of run 61 gave 390.2 ps on estimated wires | clock tree stages of runs 45 and 61, `make clock-report` on runs 59 and 62 | met on estimated wires; outside the tolerance on the extracted layouts |
| Cells per slice | estimate about 21,000, plan 56,000 | 55,811 placed, 58,607 routed (run 59) | `make check-targets`, `signoff` | within the plan, 2.7 times the estimate |
| Cells, delivery partition | estimate about 19,000, plan 23,000 | 22,853 placed, 29,865 routed with scan, hold buffers and the timing ECO stage's 39 cells (run 62) | `make check-targets`, `signoff` | within the plan |
| Top's own cells | estimate about 10,000, plan 5,000 | 4,559 placed, 5,562 routed (run 62) | `make check-targets` | within the plan |
| Placed cells in all | estimate about 113,000, plan 252,000 | 250,656 (slice run 59, delivery and top run 62) | `make check-targets` on runs 59 and 62 | within the plan |
| Utilization at the floorplan | slice 48%, delivery 46% | 48.03%, 46.02% | `make check-targets` on runs 59 and 61 | met |
| Strip outline | 5:1, at most 106,100 um2 | 741.204 by 143.100 um, 106,066 um2, 5.18:1 | `doc/spec.rst` Floorplan, `die_area_um2` goal | met, fixed at RTL freeze |
| Channels between partitions | <= 12 um | 11.958 to 11.994 um | `make check-targets`, run 38 | met |
| SLVT cells | <= 25% | slice 528 of 58,607 cells (0.9%, run 59), delivery 325 of 29,865 (1.1%, run 62), top 0, all levels 2,437 of 250,656 (1.0%) | `make check-targets` on runs 59 and 62 | met |
| Signal layers | partitions M6, top M7 | slice and delivery M2 to M6 (runs 40 and 45), top M2 to M7 (run 44) | `make check-targets`, `signoff` | met |
| DRC and LVS | no error beyond a stock block's | 0 router markers and DRC and LVS passing at every level (slice run 59, delivery and top run 62) | `signoff` drc, lvs and routing | met |
| Static IR drop | 3% per rail (top 2.5%, partition 0.5%) | every level passes signoff ir (delivery 0.422% in run 62, slice 0.162% in run 59, top in run 62); top and worst partition together 1.434% on VDD and 1.487% on VSS | signoff ir, `make check-ir` on runs 59 and 62 | met |
| Die area goals | slice <= 17,470 um2, delivery <= 13,240 um2, top <= 106,100 um2 | slice 17,459.6, delivery 13,226.7, top 106,066.3 (runs 59 and 62; run 45's slice was two sites wider at 17,472.7) | signoff goals | met, each level's goals passed (runs 59 and 62) |
| Slew, capacitance and fanout | within the limits at every corner | none over at any level (slice run 59, delivery and top run 61) | signoff electrical | met |
| Clock pin slew | 60 ps at the typical corner | top and delivery pass (run 62, delivery worst 48.2 ps); slice 73.2 ps at the flop of run 53 (72.4 ps there), behind a leaf branch that run 53's route detoured, every other pin within 60 ps (run 59) | signoff clocks | missed at the slice |
| Four-state reset simulation | no unknown control output after reset | 0 unknown samples | `make four-state` | met |
| Scan | full scan, shift through every chain | every chain shifted on the final netlists: slice 4 chains (run 59), delivery 4 and ECO revision 1 4 (run 62), and top 17 through both partitions' final netlists (run 62; longest 2,350 flops, ring chain 521); the top's sign-off times the 15 core chains from the die pins into the partitions in shift mode (run 62: hold +13.2 ps in both modes) | `make scan-shift` and the top's sign-off, runs 59 and 62 | met |
| Gate-level simulation | every bench run from random starts | slice 22 of 22 with its own bench (run 59), delivery and top pass every run that their descriptions list (run 61) | signoff gatesim | met |
| Coverage | 90% of lines and branches | every level passes its coverage check (slice run 59, delivery and top run 61); the top's main bench alone 99.7% of lines and 99.4% of branches (run 61) | signoff coverage | met |
| Bench mutants | 85% and 70% of each level's draw | every level passes its mutant check (slice run 59, delivery and top run 61); the main bench alone, which binds at a release, 90.0% of the whole design's draw (run 61, top); slice's own bench 30 of 30 and 19 of 20 (run 45), delivery's own bench 100% and 100% (run 47) | `signoff run ... --only mutants`, whose notes give the main bench's share | met |
| Flat timing of the hierarchy | met at slow and fast | run 62's layouts (slice of run 59), func mode: setup met (+10.2 ps slow, +300.5 ps fast); hold -11.0 ps slow and -17.6 ps fast, both in paths from the top into the delivery partition, whose own sign-off reads +6.9 and +2.7 ps (run 61: -13.4 and -18.2 ps at the completion token registers); shift mode: setup met (+30.8 ps slow), hold -15.9 ps slow and -18.0 ps fast, also from the top into the delivery partition; every driver annotated | `make flat-timing` on run 62 | missed on hold |
| Functional ECOs | two ECOs on the routed delivery partition, each at most 300 cells | patches, specification, model and benches written and passing on the base of `61e05ae` (`make eco-bench`, `make eco-partition-bench`, 12 of 12 each); ECO 2 reuses the base's `read_written`; revision 1 on run 62's routed base (33 cells added, none moved, 0 router markers, scan shift passed) is SIGNOFF OPEN on slack alone: frozen placement and clock tree, equivalence, LVS, DRC, clocks and electrical pass, hold met (+2.7 ps), setup -17.3 ps at 8 endpoints, all on its own path through the grant's extra select level into the delivery output registers (run 61's base: -13.2 ps there and -10.9 ps at the base's token registers, which now pass); revision 2 was being laid out on run 62's revision 1 when this landed | `flow/eco/README.rst`, `runs/eco_layout.rst` | open |
| Sign-off | SIGNOFF PASS at every level | delivery partition SIGNOFF PASS (run 62, recorded with `--record`); slice SIGNOFF OPEN on one clock pin's slew alone (run 59); top SIGNOFF OPEN on levels alone, through the slice, every own item passed (run 62); ECO revision 1 SIGNOFF OPEN on slack alone (run 62); revision 2 not signed off on run 62's base | runs 59 and 62 | open |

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

The latest rehearsal, of `06804fb` on a clean clone with an empty home and a
bare environment, passed in about 11 minutes on an idle machine; one of
`ca0d4ae` passed in about 15 minutes beside a layout run, one of
`f38b433` passed in about 25 and one of `fe2f801` in about 22. A
rehearsal on a clean clone of commit `5135ee0` with an empty home passed
in about 31 minutes on an idle machine, one of `ccd3ac1` passed
in about 60 minutes beside layout runs, one of `5c27e3f` in about 26
minutes beside run 47's layout stages, one of `1d6b947` in
about 99 minutes while run 46's detailed routes held every core, and the
rehearsals of earlier commits took about 18 minutes on an idle machine
(`runs/ci_run.rst`). It runs
`signoff` on the RTL and bench of each level, on the mutants and on the
coverage of the whole design, runs the four-state simulation and the scan
port test (`make scan-ports`: every `scan_out` port of the RTL, the top's and
each partition instance's, reads 0 in both modes), plants the fault of
`signoff/camas_evs.toml` in a copy of the project with `signoff run --only
faults` to see that test fail on it, takes the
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
targets, IR, four-state simulation, scan ports, flat timing in both modes, the clock
report and the scan shift of every chain of each level (`make scan-shift`). `make route-map` and `make picture` draw a level's global-route
demand and placement. `make eco-rtl` writes the delivery partition's
changed revision into copies under the build folder, and `make eco-bench`
and `make eco-partition-bench` run the patched benches on it
(`eco/README.rst`). `make eco-top-signoff` judges the frozen top with the
changed revision's delivery partition, and `make handoff` collects the
hand-off views of every level of both revisions (`doc/integration.rst`).
`make model` runs the two Rumur models (about ten minutes, outside CI).

`runs/signoff_run.rst` records runs 45 to 61. `runs/signoff.csv` holds the
figures of the slice from run 53, of the delivery partition, the top and
ECO revision 1 from run 61, and of ECO revision 2 from run 60, written by
their `--record`.

## Open items

Every miss is listed in `signoff/pending` with its figure and cause. The
main ones are:

- The slice's one clock pin at 73.2 ps (queue 17's gated ring clock leaf,
  detoured in routing).
- Flat hold into the delivery partition from the top: -11.0 ps slow and
  -17.6 ps fast in func mode (run 62, whose report gives the figures by
  level and not the paths; run 61: -13.4 and -18.2 ps at the completion
  token registers); the partition's own sign-off (+2.7 ps) and
  the top's on the views (+13.2 ps) pass, and which reference is right is
  not settled.
- One `make signoff` within a session. Run 59 built the slice in about
  three hours (detailed route 78 minutes at 12 threads), run 61 the
  delivery partition from synthesis in about two hours at 10 threads, and
  run 62 its timing ECO stage (58 minutes at 10 threads) and the top (about
  an hour at 3 threads), by stage commands, not by one call, and not at the
  pinned thread counts of `make signoff` (delivery 5, top 10). Since
  `4a7a4a7` the slice's stamps name a changed `util.tcl`, so a `make` lays
  the slice out again, with the same stages as run 59's.
- The ECO revisions on run 62's base. Revision 1 misses setup by 17.3 ps
  on its own path (the grant's extra select level and three of the base's
  buffers in a row into the delivery output registers), with hold met and
  the base's token registers passing. Revision 2 and the top on revision 2
  have no result on this base (revision 2 was being laid out when this
  landed); on run 60's base revision 2 missed setup by 25.6 ps on revision
  1's path. The ECO stage routes every signal net again (60 minutes at 8
  threads for revision 1). Release 1.0 waits for both revisions.
- The timing ECO stage (run 62) pads each branch into a split register
  with one delay cell, so a branch that needs more keeps what one cell
  gives: on its own timing, with the completion link read 20 ps earlier
  than its SDC, one token register read -16.8 ps after its cell, and which
  path that was is not known (sign-off passes every token register, +6.9 ps
  worst). The split registers stand 49.7 ps after the mean clock arrival at
  the slow corner, 5.8 ps inside sign-off's bound. The slice does not run
  the stage.
- Netlists written after the clock tree stage name each clock pad buffer
  and its output net alike, which Icarus refuses; the scan shift script
  renames them in its own copies. The shift does not check the order of a
  chain's segments.
- Three mutants of the whole design's draw survive the main bench
  (`tb/README.rst`).

With its core clock slowed to 10 ns, the delivery partition's ring node can
finish a register write that a ring reset interrupts two ring cycles in, so
a read at E3 returns the old value; the interface covers the functional
clock periods only, and the partition bench reads such a register again.
