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
the top level placed on its 741 by 143 um outline in run 59, on the final
views of run 59's slice and delivery partition (see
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
come with the landing, so this commit stands as the freeze record). Two such
changes followed: the top RTL joins the partitions' ring scan chains as the
layout does (`1307e6b`), and the delivery merge no longer sets ERROR bit 0
for a release that waits at its release share (`db48d3c`, with the test
that failed before it in `7d02fd3`).

The current layouts are run 59's, the first on this machine, where no
database of the earlier runs was left. Both partitions were rebuilt from an
empty build folder, the slice from `2c2ff17` and the delivery partition from
`db48d3c`, stage by stage and then signed off by hand rather than by one
`make signoff`; their views and the top come from `cec253d`
(`runs/signoff_run.rst`, Run 59). In it:

- the slice met setup (+5.6 ps at sign-off, +7.2 ps in its final stage, after the capture clock
  delay of `24972b6` took `reorder_return` from -1.8 to +7.2 ps) and the
  data slew limit, which run 53 missed, and stays open on one clock pin's
  slew alone (73.2 ps against 60 ps at the typical corner, the pin of run
  53);
- the delivery partition, laid out anew on the merge fix, is SIGNOFF OPEN
  on setup (-17.3 ps at 30 inputs into one FIFO entry), hold (-6.1 ps at the
  slow corner), one port register's skew and 8 data slew pins 2.9 ps over
  the limit; every miss lies on the clock tree of the gated FIFO entry
  clocks (leaves 63 ps early and 95 ps late against the port reference),
  where run 53's layout of the netlist before the fix passed;
- the top, built on the final views of both partitions, passed every item
  of its own in both modes (setup +28.3 ps, hold +13.9 ps, DRC, LVS, IR,
  mutants) and is SIGNOFF OPEN through the partitions' verdicts alone; its shift
  mode now times the 15 core chains from the die pins into the
  partitions, whose views carry the scan-port checks, and every one meets;
- flat timing of the hierarchy, now in both modes, met setup and missed
  hold by about 17 ps from the top's input `cmp_token[31]` into the
  delivery partition's completion token registers (run 53: -56.8 ps);
- every scan chain shifted on the final netlists of both partitions and of
  the top linked with them (`make scan-shift`).

Run 53 (`make signoff` at `0f7c172`, whose partition figures
`runs/signoff.csv` still holds)
remains the record of the layouts before the merge fix: delivery SIGNOFF
PASS, the slice open on three small misses, the top passing every item of
its own. `runs/signoff_run.rst` gives both runs' lines and causes.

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
| Core clock, delivery partition | 1.111 ns | setup -17.3 ps at 30 of 15,198 endpoints, inputs into the FIFO entry `g_slice[3].u_fifo.g_entry[1]` whose leaf arrives 63 ps before the port reference, behind a 49.4 ps hold buffer; run 53 on the netlist before the merge fix had +2.3 ps | run 59, delivery partition from `db48d3c` | missed by 17.3 ps (run 59) |
| Core clock, top | 1.111 ns | setup +28.3 ps at sign-off on the final views of run 59's partitions, every slack item passed in both modes; run 53 had +10.6 ps | run 59, top at `cec253d` | met, open only through the partitions |
| Hold, every corner and mode | >= 0 | slice met; delivery -6.1 ps at the slow corner (9 inputs into a FIFO entry whose leaf arrives 95 ps late) and -0.5 ps at the fast corner (one scan hop); top +13.9 ps (run 59); flat timing of the hierarchy about -17 ps in both modes (see its row) | run 59 | missed at the delivery partition |
| Clock insertion | one target for every partition | clk 398.8 ps (slice) and 390.9 ps (delivery) at the slow corner on estimated wires against 400 ps +/- 10 ps; ring_clk 190.8 and 199.7 ps against 200 ps (run 45's clock tree stages); on run 59's extracted layouts the mean at the registers is clk 445.5 ps (slice) and 439.3 ps (delivery), ring_clk 223.7 and 205.2 ps, with skew 91.5 and 98.6 ps on clk at the slow corner | clock tree stages of run 45, `make clock-report` on run 59 | met on estimated wires; outside the tolerance on the extracted layouts |
| Cells per slice | estimate about 21,000, plan 56,000 | 55,811 placed, 58,607 routed (run 59) | `make check-targets`, `signoff` | within the plan, 2.7 times the estimate |
| Cells, delivery partition | estimate about 19,000, plan 23,000 | 22,768 placed, 28,622 routed with scan and hold buffers (run 59) | `make check-targets`, `signoff` | within the plan |
| Top's own cells | estimate about 10,000, plan 5,000 | 4,569 placed, 5,532 routed (run 59) | `make check-targets` | within the plan |
| Placed cells in all | estimate about 113,000, plan 252,000 | 250,581 (run 59) | `make check-targets` on run 59 | within the plan |
| Utilization at the floorplan | slice 48%, delivery 46% | 47.99%, 45.98% | `make check-targets` | met |
| Strip outline | 5:1, at most 106,100 um2 | 741.204 by 143.100 um, 106,066 um2, 5.18:1 | `doc/spec.rst` Floorplan, `die_area_um2` goal | met, fixed at RTL freeze |
| Channels between partitions | <= 12 um | 11.958 to 11.994 um | `make check-targets`, run 38 | met |
| SLVT cells | <= 25% | slice 528 of 58,607 cells (0.9%), delivery 594 of 28,622 (2.1%), top 0, all levels 2,706 of 250,581 (1.1%) | `make check-targets` on run 59 | met |
| Signal layers | partitions M6, top M7 | slice and delivery M2 to M6 (runs 40 and 45), top M2 to M7 (run 44) | `make check-targets`, `signoff` | met |
| DRC and LVS | no error beyond a stock block's | 0 router markers and DRC and LVS passing at every level (run 59) | `signoff` drc, lvs and routing | met |
| Static IR drop | 3% per rail (top 2.5%, partition 0.5%) | every level passes signoff ir (run 59: top 1.100%, slice 0.162%, delivery 0.426%); top and worst partition together 1.512% on VDD and 1.486% on VSS | signoff ir, `make check-ir` on run 59 | met |
| Die area goals | slice <= 17,470 um2, delivery <= 13,240 um2, top <= 106,100 um2 | slice 17,459.6, delivery 13,226.7, top 106,066.3 (run 59; run 45's slice was two sites wider at 17,472.7) | signoff goals | met, each level's goals passed (run 59) |
| Slew, capacitance and fanout | within the limits at every corner | slice and top none over (run 59, the slice for the first time); delivery 8 pins at 322.9 ps against 320 ps at the fast corner, the loads of one placement buffer (run 59; run 53 passed) | signoff electrical | missed at the delivery partition |
| Clock pin slew | 60 ps at the typical corner | top and delivery pass; slice 73.2 ps at the flop of run 53 (72.4 ps there), behind a leaf branch that run 53's route detoured, every other pin within 60 ps (run 59) | signoff clocks | missed at the slice |
| Four-state reset simulation | no unknown control output after reset | 0 unknown samples | `make four-state` | met |
| Scan | full scan, shift through every chain | every chain shifted on the final netlists of run 59: slice 4 chains, delivery 4, top 17 through both partitions' final netlists (longest 2,350 flops, ring chain 521); the top's shift mode now times the 15 core chains from the die pins into the partitions (shift hold at global route +30.7 ps and more at the fast corner) | `make scan-shift` and the top's sign-off, run 59 | met |
| Gate-level simulation | every bench run from random starts | slice 22 of 22 with its own bench, delivery 24 of 24, top 24 of 24 (run 59) | signoff gatesim | met |
| Coverage | 90% of lines and branches | every level passes its coverage check (run 59); the top's main bench alone 99.7% of lines and 99.4% of branches (run 59) | signoff coverage | met |
| Bench mutants | 85% and 70% of each level's draw | every level passes its mutant check (run 59); the main bench alone, which binds at a release, 90.0% of the whole design's draw (run 59, top); slice's own bench 30 of 30 and 19 of 20 (run 45), delivery's own bench 100% and 100% (run 47) | `signoff run ... --only mutants`, whose notes give the main bench's share | met |
| Flat timing of the hierarchy | met at slow and fast | run 59's layouts, func and shift: setup met (func +10.2 ps slow, shift +30.8 ps slow); hold -14.9 ps slow and -17.0 ps fast in func, -16.8 and -16.1 ps in shift, from the top's input `cmp_token[31]` into the delivery partition's completion token registers (run 53: -56.8 and -33.8 ps); every driver annotated | `make flat-timing` on run 59 | missed on hold |
| Functional ECOs | two ECOs on the routed delivery partition, each at most 300 cells | patches, specification, model and benches written and passing (`make eco-bench`, `make eco-partition-bench`, 12 of 12 each); ECO 2 drops a token one cycle before its delivery (`7d02fd3`); the layout stage proves both revisions on run 59's routed base in trials stopped after the proof: revision 1 adds 35 cells, revision 2 adds 52 and removes 9, none moved (`75fa009`); no revision has been routed and signed off on this base (run 53's revision 1 failed setup by 118.8 ps and its frozen clock tree) | `flow/eco/README.rst`, `runs/eco_layout.rst` | open |
| Sign-off | SIGNOFF PASS at every level | slice SIGNOFF OPEN on one clock pin's slew alone; delivery SIGNOFF OPEN on slack, clocks, electrical and record (FAIL until its rows were added to `signoff/pending`); top SIGNOFF OPEN on levels alone, every own item passed (its first run failed record on the 15 new excepted endpoints, the partitions' scan inputs; a second run with `--record` renewed its figures); no ECO revision signed off | run 59 | open |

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
targets, IR, four-state simulation, flat timing in both modes, the clock
report and the scan shift of every chain of each level (`make scan-shift`). `make route-map` and `make picture` draw a level's global-route
demand and placement. `make eco-rtl` writes the delivery partition's
changed revision into copies under the build folder, and `make eco-bench`
and `make eco-partition-bench` run the patched benches on it
(`eco/README.rst`). `make eco-top-signoff` judges the frozen top with the
changed revision's delivery partition, and `make handoff` collects the
hand-off views of every level of both revisions (`doc/integration.rst`).
`make model` runs the two Rumur models (about ten minutes, outside CI).

`runs/signoff_run.rst` records runs 45 to 59. `runs/signoff.csv` holds the
figures of the partitions from run 53 and of the top from run 59, written by
their `--record`.

## Open items

Every miss is listed in `signoff/pending` with its figure and cause. The
main ones are:

- The delivery partition's clock tree. Laid out anew on the merge fix
  (run 59), it misses setup by 17.3 ps and slow-corner hold by 6.1 ps at
  inputs into two FIFO entries, one port register's skew by 10 ps and 8
  slew pins by 2.9 ps; the gated entry clocks end 63 ps early and 95 ps
  late against the port reference, and the global route stage sizes hold
  buffers on estimates that the extracted layout does not bear out.
- The slice's one clock pin at 73.2 ps (queue 17's gated ring clock leaf,
  detoured in routing).
- Flat hold at the delivery partition's completion token inputs (about
  -17 ps in both modes); the partition's views pass the same paths at the
  top, and which reference is right is not settled.
- One `make signoff` within a session. Run 59 built the slice in about
  three hours (detailed route 78 minutes at 12 threads) and the top in 20
  minutes, but by stage commands, not by one call.
- The ECO revisions' layouts and sign-off. The stage proves both
  revisions on run 59's routed base (35 and 52 cells), but no revision has
  been placed, routed and signed off on it; its route still routes every
  signal net again. Release 1.0 waits for both revisions.
- The timing ECO stage on the routed database, whose route has not
  converged on the slice (`runs/timing_eco.rst`).
- Netlists written after the clock tree stage name each clock pad buffer
  and its output net alike, which Icarus refuses; the scan shift script
  renames them in its own copies. The shift does not check the order of a
  chain's segments.
- Three mutants of the whole design's draw survive the main bench
  (`tb/README.rst`).
- By a reading of the RTL, not by a test: the base revision takes a
  completion token in the cycle before a delivery to its consumer as that
  delivery's token and checks data that is still being written, where the
  interface's Orphan tokens section says that the list wraps to 63.

With its core clock slowed to 10 ns, the delivery partition's ring node can
finish a register write that a ring reset interrupts two ring cycles in, so
a read at E3 returns the old value; the interface covers the functional
clock periods only, and the partition bench reads such a register again.
