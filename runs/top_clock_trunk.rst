Top clock trunk on partitions of one insertion
==============================================

Run 32 balanced every leaf of the top's register tree against the slices'
698 ps of insertion, with BUFx4 buffers in front of leaf and repair buffers.
Where those stood in chains it delayed each link in turn, which launched
``broadcast_data[68]`` about 360 ps after its neighbours and cost the top
282.5 ps of setup. With every partition now built to one insertion target
(``doc/spec.rst``, Clock insertion), the top's clock stage was rewritten
(``flow/camas_evs/clock_tree.tcl``). Each clock is split into a trunk, which
the tree builder takes from the clock pin to the five partition pins and
one root buffer, and a register tree behind that root. The partition pins
are balanced against each other with a few buffers, and the top's registers
are delayed to the partitions' registers by a chain of BUFx12 at their root,
which all of them share. Setup and hold are repaired after that.

Runs 37 and 38 are trials of the top in a build folder of its own, on views
written from the partitions' clock tree databases (runs 35 and 36), so
their timing is that of those views and shows the clock structure, not the
closure. The stages are the committed ones, run with ``make`` and ``-o`` on
the view files, which keeps make from building the partitions there.

Run 37 reached every partition's registers within 4.4 ps on ``clk`` and
15 ps on ``ring_clk``::

    Clock clk: partition pins balanced with 11 buffers, partitions at 790.1 ps, top registers at 792.4 ps after 17 pad buffers
    Clock ring_clk: partition pins balanced with 15 buffers, partitions at 957.9 ps, top registers at 953.1 ps after 5 pad buffers

It routed with no router marker and closed setup at +18.4 ps and hold at
+14.0 ps on its own extraction. Signoff's equivalence and RTL checks then
passed the partitions' ring scan inputs, which run 32 failed, but found 56
of the top's 506 registers clocked differently from the netlist. The tree
builder had copied the register root buffer for the top ring node's core
registers and left the copy's input open
(``clone_1_clk_registers_root``), so those registers had no clock and the
timing above leaves them out. The stage now joins such a copy to the trunk
before padding, and pads both.

Run 38 repeats run 37 with that fix, which joined
``clone_1_clk_registers_root`` to the trunk and padded it with the root (20
pad buffers). It routed with no router marker and closes setup at +19.1 ps
and hold at +10.4 ps on its own extraction. A sign-off run of equivalence,
RTL, slack, clocks and electrical checks on these views
(``build/early/signoff_trial``) gave::

    PASS  setup/func/SS: 0.01912 ns, enq_valid to ingest_data[139]$_SDFFE_PP0P_/D
    PASS  hold/func/SS: 0.035234 ns, cmp_token[14] to u_delivery/cmp_token[14]
    PASS  hold/func/FF: 0.010407 ns, u_ring_reset_sync.stage2$_DFF_P_/QN to u_slice0/ring_reset
    fail hold/shift/SS: -0.12069 ns, scan_in[16] to u_slice0/scan_in[3]
    fail output_hold/shift/SS: -0.25644 ns, scratch[13]$_SDFFE_PP0P_/QN to scan_out[15]
    fail port_skew/func/SS/clk: 0.090749 ns (at most 0.05555), ingest_valid$_SDFF_PP0_/CLK at 0.844, mean 0.7532; 99 of 175 port registers over
    fail slew/func/SS: 57 pins over; worst _3117_/A 0.3572 ns (at most 0.32)

Equivalence and the RTL check now pass every point, the partitions' ring
scan inputs included, and fail only because the pending rows for them have
nothing left under them. The functional mode meets setup and hold on these
views. Still open at the top: shift hold into the first partition of the
ring chain, which now starts at ``scan_in[16]`` with no top flop before it,
and from the end of chain 15 to its port; the skew of the top's port
registers, whose tree spreads over 90 ps along the south band; and slew at
57 pins of long top nets. Run 32's setup miss of -282.5 ps is gone on these
views.

=================================  ==================  ==================
Top                                Run 32              Run 38 (trial)
=================================  ==================  ==================
Partition views                    early slice views   clock tree views
Balancing buffers (clk)            418                 11 and 20 pad
Top cells, routed                  7,365               5,580
Router markers                     12                  0
Setup, func (ps)                   -282.5              +19.1
Hold, func (ps)                    -61.4               +10.4
Hold, shift (ps)                   -239.4              -120.7
=================================  ==================  ==================

Not run on these trials: DRC, LVS, IR and the full sign-off, which need the
partitions' final GDS and views.
