Runs
====

This folder keeps the runs of the physical flow that decided something. The
table lists them in order, and the record named in the last column gives the
tool's own lines, the diagnosis and the change that followed. The RTL changed
between most of these runs, so compare figures within one record only.

Timing is at the slow corner with the level's functional SDC and ideal
clocks, after detailed placement. Hold is the fast corner's worst slack with
ideal clocks, before any hold repair. No run has been routed, so the overflow
column gives global placement's final routing congestion estimate (RUDY, 1.0
is full) in place of the router's overflow, and no DRC count exists yet. Area
is the standard-cell area with taps and repair buffers (for a synthesis run,
that of the netlist), and cells exclude macros and taps.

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
===  ==============  ================  ========  ==========  =========  ========  ===  ==========  ======  ==========================

Run 17 comes from the first run of ``make ci``, in which the delivery
partition also repeated run 16 to the picosecond on the same RTL.
