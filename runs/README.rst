Runs
====

This folder keeps the runs of the physical flow that decided something. The
table lists them in order, and the record named in the last column gives the
tool's own lines, the diagnosis and the change that followed. The RTL changed
between most of these runs, so compare figures within one record only.

Timing is at the slow corner with the level's functional SDC. For a placed
run the clocks are ideal, hold is the fast corner's worst slack before any
hold repair, and the overflow column gives global placement's final routing
congestion estimate (RUDY, 1.0 is full). For a routed run the figures are
those of ``signoff run`` on the extracted layout, the overflow is the global
router's, and DRC counts the router's violations and the markers that sign-off
judges. Area is the standard-cell area with taps and repair buffers (for a
synthesis run, that of the netlist), and cells exclude macros and taps. Every
figure rests on the register files' typical-only timing view and is an
estimate.

===  ==============  ================  ========  ==========  =========  ========  ===  ==========  ======  ==========================
Run  Level           Stage reached     WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC  Area (um2)  Cells   Record
===  ==============  ================  ========  ==========  =========  ========  ===  ==========  ======  ==========================
1    camas_slice     synthesis, flat                                              n/a  9,340       79,743  ``synthesis_hierarchy``
2    camas_slice     synthesis, hier.                                             n/a  8,138       68,053  ``synthesis_hierarchy``
3    camas_delivery  placement         -32.3     -459        -15.5      1.12      n/a  3,794       23,030  ``first_placement``
4    camas_slice     placement         -517.9    -1,343,678  -19.2      1.10      n/a  8,645       72,643  ``first_placement``
5    camas_evs       placement         +117.2    0           +13.8      not kept  n/a  not kept    4,145   ``first_placement``
6    camas_delivery  floorplan check                                              n/a                      ``supply_pins``
7    camas_evs       power grid                                                   n/a                      ``top_power_vias``
8    camas_delivery  placement         +3.1      0           -16.4      1.10      n/a  3,789       22,967  ``first_placement``
9    camas_slice     placement         -409.4    -1,045,878  -18.9      1.09      n/a  8,882       74,292  ``first_placement``
10   camas_evs       placement         +138.2    0           +14.1      1.35      n/a  571         4,046   ``first_placement``
11   camas_slice     floorplan check                                              n/a                      ``floorplan_check_fault``
12   camas_slice     placement, hier.  -488.2    -1,280,222  -19.0      1.11      n/a  9,417       78,878  ``synthesis_hierarchy``
13   camas_slice     placement, 5,000  -369.5    -698,888    -18.9      1.13      n/a  8,656       70,263  ``synthesis_hierarchy``
14   camas_slice     placement, flat   -358.8    -689,758    -18.7      1.12      n/a  8,681       70,513  ``synthesis_hierarchy``
15   camas_delivery  placement, hier.  -9.1      -18         -16.0      1.10      n/a  3,787       22,943  ``synthesis_hierarchy``
16   camas_delivery  placement, flat   +11.0     0           -15.7      1.11      n/a  3,761       22,752  ``synthesis_hierarchy``
17   camas_slice     placement, flat   -286.5    -345,017    -19.1      1.08      n/a  8,489       68,579  ``ci_run``
18   camas_slice     placement, Q=32   -340.3    -669,764    -18.2      n/a       n/a  8,386       67,410  ``queues_choice``
19   camas_slice     placement, Q=24   -191.4    -146,752    -18.7      n/a       n/a  6,776       54,441  ``queues_choice``
20   camas_slice     placement, Q=24   -149.1    -126,041    -19.0      n/a       n/a  6,777       54,109  ``queues_choice``
21   camas_evs       placement         +297.8    0           +13.9      1.26      n/a  1,081       5,806   ``repair_bounds``
22   camas_slice     placement, Q=24   -101.9    -40,419     -18.1      1.15      n/a  6,634       52,775
23   camas_evs       placement         +230.6    0           +10.5      1.42      n/a  876         4,980   ``repair_bounds``
24   camas_slice     placement, scan   -158.6    -129,646    -17.7      1.11      n/a  7,000       52,132  ``slice_pick_timing``
25   camas_slice     placement, scan   -58.3     -3,848      -17.1      1.15      n/a  7,337       55,592  ``slice_pick_timing``
26   camas_delivery  routed, GDS       -168.4    -5,238      -46.2      0         0    5,030       28,705  ``delivery_first_route``
27   camas_slice     clock tree        -94.1     -10,990     -64.9      n/a       n/a  n/a         n/a     ``slice_clock_tree``
28   camas_evs       routed, GDS       +65.9     0           -87.4      0         n/a  892         5,452   ``top_outline``
29   camas_delivery  routed, GDS       -66.5     not kept    -37.0      0         0    4,963       28,158  ``delivery_route``
30   camas_slice     routed, GDS       -439.4    -242,300    -107.5     0         352  7,755       58,878  ``slice_route``
31   camas_delivery  routed, GDS       -55.5     -1,208      -38.8      0         0    4,944       28,277  ``delivery_route``
32   camas_evs       routed, GDS       -282.5    -8,646      -239.4     0         12   1,159       7,365   ``top_route``
33   camas_slice     placement         -27.7     -1,308      -18.4      n/a       n/a  7,362       55,996  ``slice_floorplan``
34   camas_slice     global route      -50.6     -23,625                0         n/a                      ``slice_floorplan``
35   camas_delivery  routed, GDS       -22.8     -567        -19.1      0         0    4,922       28,016  ``delivery_route``
36   camas_slice     detailed route    -45.2     -2,871      -6.8       0         n/a  7,652       58,448  ``slice_route``
37   camas_evs       routed, trial     +18.4     0           +14.0      0         0    930         5,515   ``top_clock_trunk``
38   camas_evs       routed, trial     +19.1     0           -120.7     0         0    938         5,580   ``top_clock_trunk``
39   camas_slice     global route      -126.2    -24,572     -18.6      0         n/a  7,474       57,296  ``slice_floorplan``
40   camas_slice     routed, GDS       -63.3     -6,783      -24.3      0         0    7,652       58,448  ``slice_route``
41   camas_delivery  timing ECO        -8.2      n/a         n/a        n/a       n/a  n/a         n/a     ``timing_eco``
42   camas_evs       routed, trial     +39.5     0           +7.0       0         0    935         5,562   ``top_closure``
43   camas_evs       routed, trial     +43.9     0           +5.2       0         0    936         5,565   ``top_closure``
44   camas_evs       routed, GDS       +29.4     0           +12.4      0         0    not kept    5,627   ``top_closure``
45   camas_delivery  routed, GDS       -15.9     -372        -9.0       0         0    4,924       28,032  ``signoff_run``
45   camas_slice     routed, GDS       -65.2     -7,499      -20.1      0         0    7,618       58,001  ``signoff_run``
46   camas_delivery  routed, GDS       -26.3     -1,128      +1.9       0         0    4,940       28,133  ``signoff_run``
46   camas_slice     global route      -106.2    -6,288      -11.7      0         n/a  7,649       58,360  ``signoff_run``
47   camas_delivery  routed, GDS       -20.1     -630        +2.6       0         0    4,945       28,198  ``signoff_run``
47   camas_slice     global route      -46.5     -1,018      -13.2      0         n/a  7,657       58,463  ``signoff_run``
49   camas_delivery  routed, GDS       -1.4      -2          +1.6       0         0    4,966       n/a     ``signoff_run``
49   camas_slice     routed, GDS       -4.6      -11         -21.6      0         0    7,662       n/a     ``signoff_run``
51   camas_delivery  routed, GDS       -3.7      -6          +1.7       0         0    4,960       28,302  ``signoff_run``
51   camas_slice     global route      -44.3     -842        +5.1       0         n/a  7,668       58,601  ``signoff_run``
52   camas_delivery  routed, GDS       +2.3      0           +1.7       0         0    4,960       28,302  ``signoff_run``
53   camas_delivery  routed, GDS       +2.3      0           +1.7       0         0    4,960       28,302  ``signoff_run``
53   camas_slice     routed, GDS       -0.4      -0.4        +2.6       0         0    7,668       58,601  ``signoff_run``
53   camas_evs       routed, GDS       +10.6     0           +3.5       0         0    919         5,532   ``signoff_run``
59   camas_slice     routed, GDS       +5.6      0           +2.1       0         0    7,669       58,607  ``signoff_run``
59   camas_delivery  routed, GDS       -17.3     -146.7      -6.1       0         0    4,999       28,622  ``signoff_run``
59   camas_evs       routed, GDS       +28.3     0           +13.9      0         0    916         5,532   ``signoff_run``
60   camas_delivery  routed, GDS       -5.5      -5.5        -4.6       0         0    5,033       28,840  ``signoff_run``
60   camas_evs       routed, GDS       +21.8     0           +8.2       0         0    912         5,488   ``signoff_run``
61   camas_delivery  routed, GDS       -15.8     -111.1      +3.0       0         0    5,107       29,826  ``signoff_run``
61   camas_evs       routed, GDS       +22.8     0           +14.4      0         0    927         5,554   ``signoff_run``
61   camas_delivery  ECO rev1, GDS     -13.2     -99.5       +2.6       0         0    5,111       29,859  ``eco_layout``
62   camas_delivery  timing ECO, GDS   +2.7      0           +2.7       0         0    5,110       29,865  ``timing_eco``
62   camas_evs       routed, GDS       +50.1     0           +13.2      0         0    924         5,562   ``signoff_run``
62   camas_delivery  ECO rev1, GDS     -17.3     -63.2       +2.7       0         0    5,114       29,898  ``eco_layout``
56   camas_slice     global route      stopped                                    n/a                      ``signoff_run``
57   camas_slice     timing ECO route  stopped                                    955                      ``signoff_run``
===  ==============  ================  ========  ==========  =========  ========  ===  ==========  ======  ==========================

Run 17 comes from the first run of ``make ci``, in which the delivery
partition also repeated run 16 to the picosecond on the same RTL.

Run 21 placed the top on the abstracts of the 32-queue slice, and run 23 on
those of run 22, the slice at 24 queues.

Runs 24 and 25 place the slice with scan flops swapped in before global
placement, the starting RTL of that work and the RTL of commit ``f270233``.
Run 26 is the first routed partition, on the delivery RTL before commit
``382e0fe``; its TNS is the sign-off's sum over failing endpoints. Run 27
stopped in setup repair after the clock tree, with hold not yet repaired.
Run 28 routed the top on the 5:1 outline against placed views of the
partitions, so its timing is that of those views and only shows the
mechanics; its layout checks passed, and its DRC deck was not run.

Run 29 is the second delivery layout, on the RTL of ``382e0fe``, and run 31
the third, on the frozen RTL of ``65d9f62`` (``delivery_route``). Run 30
routed the slice from its clock tree database of ``f270233``; its detailed
route stopped after four passes with markers left, and fill and the final
stage ran from that database (``slice_route``). Run 32 is the top on the
frozen RTL and the 741 by 143 um outline, placed and routed on slice views
from the slice's global routes and signed off on the final views of runs 30
and 31; its detailed route also stopped with markers (``top_route``). The
hold column gives the worst hold of either mode.

Runs 35 to 39 ran in build folders of their own with the stages of this
landing, each stage from ``make``. Run 35 is the delivery partition from its
netlist to GDS, views and a whole ``signoff run``. Run 36 takes the slice of
run 33 through the clock tree, global routing and detailed routing; its
figures are those of the global route stage, and its detailed route left
5,986 markers after its second iteration before the machine ran out of
memory. Its earlier stages were
kept across the removal of the slice's ``route_passes`` setting, which only
the detailed route reads, by naming the global route database an old file
to make (``-o``). Runs 37 and 38 are trials of the top on views from the
partitions' clock tree databases, so their figures are the top's own
estimates on those views (``top_clock_trunk``). Run 39 places the slice at
a placement density of 0.52 in place of 0.60 and routes it globally, as run
34 did. Global routing needed 3 extra iterations to end without overflow
in runs 34 and 36, 4 in run 39 and 5 in run 35.

Run 40 routed run 36's global route database again with the machine to
itself and went to fill, GDS, views and a whole ``signoff run`` without the
timing ECO stage. Run 41 tried that stage on the delivery partition of run
35 (``timing_eco``). Its setup figure is the stage's own
on the extracted wires, before its route, which did not finish. Runs 42 and
43 are trials of the top on the same views as run 38, with the fixes of
``top_closure``, from run 38's scan chain database; their timing is the
sign-off's slack group on those views. Run 44 is the top from its floorplan
on the final views of runs 35 and 40; its figures are the final stage's, and
its first sign-off passed every group but crossings (``top_closure``).
Runs 40 to 44 lost their build folders when the machine was replaced. Run 45 is one ``make signoff`` from a
clean checkout of ``fa8ab71`` (``signoff_run``); its slice finished its
route and sign-off after that landing, and the slice's row gives that
sign-off's figures (hold is shift mode's at ``scan_in[2]``; output hold
missed by 14.5 ps at the fast corner). Global routing needed 5 extra
iterations for the delivery partition and 4 for the slice. Run 46 is the next ``make signoff`` from a
clean checkout (``signoff_run``, section Run 46); its slice was in its
detailed route when this landed, so its row gives the global route stage's
figures.

The pictures ``camas_evs_route.png`` (run 32) and
``camas_delivery_route.png`` (run 62) are drawn from the routed DEF files by
``scripts/layout_picture.py``.

``signoff.csv`` holds the main figures of the last recorded whole sign-off
run of each level (the slice's run 53, the delivery partition's run 62 and the
top's run 61), written by ``signoff run ... --record``; the ``record``
check of later runs compares with it.

Run 49's slice WNS is its output setup (core setup met), and its hold is
shift mode's at ``scan_in[2]``.

Run 53 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
``0f7c172``, with ``b74a2cb`` pulled in before the top started
(``signoff_run``, section Run 53). Its delivery partition gave SIGNOFF PASS
with the figures of run 52. The call was made again in the same clone in
the next session, which kept every finished stage: the slice's sign-off
then stayed open on setup (-0.39 ps at one endpoint), one clock pin's slew
and 12 data slew pins, and the top, on the final views of both partitions,
passed every item of its own and stayed open through the slice's verdict
alone (section Run 53, continued). The top's overflow column is its global
router's after one extra iteration.

Run 59 rebuilt both partitions from an empty build folder on a new machine
(the slice from ``2c2ff17``, the delivery partition from ``db48d3c``) and
the top at ``cec253d`` on their final views, by stage commands and
``signoff run`` rather than one ``make signoff`` (``signoff_run``, section
Run 59). The slice stayed open on one clock pin's slew, the delivery
partition missed slack, clocks, electrical and record on its new layout of
the merge fix (SIGNOFF OPEN once listed as pending), and the top passed every item of its own.

Run 60 laid the delivery partition out again from its clock tree stage at
``fe2f801``, whose clock tree stage moves late clock gates up the tree
(``4a7a4a7``), on run 59's placement, and built the top on its new views
(``signoff_run``, section Run 60). The delivery partition stays open on
slack alone (-5.5 ps setup, -4.6 ps hold, at the completion token
registers), and the top passed every item of its own. The same run tried
the delivery partition's revision 1 on run 59's routed base to its final
stage (``eco_layout``, section Revision 1 on run 59's base).
