Flat or hierarchical synthesis of the slice
===========================================

The first synthesis of the slice was flat. ABC mapped the whole slice as
one netlist and took most of the run::

    Time spent: 94% 1x abc (1305 sec), 1% 52x opt_expr (22 sec), ...

Hierarchical synthesis, which keeps every module of 1,000 NAND2 equivalents
or more (the 32 queues and the consumer table among them), mapped the same
RTL in 71 s, with 68,053 cells against 79,743. It became the default for a
while, and the placed timing was left to decide.

To compare the placed timing, one copy of the RTL was synthesized three ways
and each netlist was taken through the same placement stages:

=====================  ==========  =========  ==========  ===========  ==========  =========
Synthesis              ABC (s)     Cells      Area (um2)  WNS (ps)     TNS (ns)    Hold (ps)
=====================  ==========  =========  ==========  ===========  ==========  =========
hierarchical, 1,000    80          73,189     8,739       -488.2       -1,280      -19.0
hierarchical, 5,000    761         64,915     7,969       -369.5       -699        -18.9
flat                   745         66,082     8,072       -358.8       -690        -18.7
=====================  ==========  =========  ==========  ===========  ==========  =========

The cell counts and areas are those of the synthesized netlist, and the
timing is after detailed placement. With the queues kept as modules, the
worst path, from the pick record through the queue arbitration into a
sequence number, crosses the boundaries of the consumer table and of two
queue modules, which synthesis cannot optimize across, and ends 130 ps worse
than flat. Keeping only the consumer
table (a limit of 5,000) costs as much mapping time as flat synthesis, for a
result 11 ps worse.

The delivery partition, compared the same way, placed 20 ps better flat
(+11.0 ps against -9.1 ps, with no negative slack left), for 29 s more of
mapping:

=====================  ==========  =========  ==========  ===========  ==========  =========
Synthesis              ABC (s)     Cells      Area (um2)  WNS (ps)     TNS (ps)    Hold (ps)
=====================  ==========  =========  ==========  ===========  ==========  =========
hierarchical, 1,000    34          22,486     3,711       -9.1         -18.1       -16.0
flat                   63          22,386     3,660       +11.0        0           -15.7
=====================  ==========  =========  ==========  ===========  ==========  =========

Every level is therefore synthesized flat, at the cost of about 13 minutes of
mapping a slice run. Note that the cell counts went the other way on the earlier
revision of the RTL, so only the placed timing of one RTL decides.
