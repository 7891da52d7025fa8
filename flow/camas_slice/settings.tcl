# Queue slice settings

# Floorplan
set utilization 0.48
# The frozen outline (the specification's Outline): the height sets the
# top's 5:1 strip, and the width came from the area at RTL freeze
set die_width 144.342
set die_height 121.0
set core_margin 1.08
set macro_halo 1.0
# Channel east of each macro, 16 um of rows between the halos so that they
# get taps, and the output channel between macros 1 and 0
set macro_channel 18.0
set output_width 40.0

# Power grid
set ring_strap_pitch 1.08

# Placement
set place_density 0.60
set max_wire_length 150

# Clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Leaf clusters of at most 30 um across. The builder's default let delivery
# leaves span more than 40 um, whose FIFO flops saw 84 ps of clock slew at
# the typical corner, where sign-off allows 60.
set clock_cluster_diameter 30
# A leaf driver more than this many um from the centre of its registers
# is moved there after the tree is built (move_leaf_drivers)
set leaf_driver_distance 10
# A register file's clock gate moves up its tree only to a driver within
# this many um (lower_late_macro_clocks)
set macro_gate_distance 50

# Insertion target of each clock at the slow corner in ps, the same in every
# partition (the specification's Clocks), and the pad buffer that reaches it
set clock_insertion {clk 400 ring_clk 200}
set clock_insertion_tolerance 10
set clock_pad_buffer BUFx12_ASAP7_75t_L

# Timing repair margins in ps. The hold margin covers the few ps by which a
# partition's hold reads worse inside the top than alone.
set setup_margin 10
set hold_margin 5
# Slew and capacitance margin of the global route stage's design repair, in
# percent of the limits
set design_slew_margin 15
# Minimum input delay in ps of the scan inputs in the shift hold repairs,
# 30 ps below the shift SDC's 0. Sign-off takes its port reference
# register from three corners: in run 45 the slice's sat 16 ps before the
# mean at the fast corner, and scan_in[2] missed shift hold by 20.1 ps
# there, although the global route stage's repair had found no miss.
set scan_in_hold_delay -30
# The outputs to the delivery partition are repaired for hold on the global
# routes against a minimum output delay of -55 ps in place of the SDC's
# -40: run 40's extracted wires left 152 of the 189 outputs up to 10.2 ps
# short at the fast corner after the repair had met its 5 ps margin on
# the global routes. Clock, minimum delay, ports.
set output_hold_ports {clk -55 {out_valid out_cq[*] out_successor[*] out_data[*]}}

# Repair iteration limits. Hold repair on the delivery's clock tree made no
# progress after iteration 3,600 of 11,400 and added 2,000 buffers
# meanwhile. Setup repair on the first slice floorplan ran 1,000 moves in 45
# minutes after the clock tree, and 960 in 30 minutes after global routing,
# without moving the worst path, which the clock skew and detours set.
set hold_iterations 4000
set clock_setup_iterations 600
set route_setup_iterations 400

# Routing
set routing_layers {M2 M6}
# Keep more of M2 and M3 free for pin access, where most detailed-route
# violations lie. On run 46's global routes (0.25 on every layer) the first
# detailed-route pass left 27,752 violations, 18,306 of them on M2. With
# these adjustments on run 47's it left 18,595 (11,684 on M2) and the
# second pass 3,391 (run 46: 5,988), in 19% less CPU time over the two,
# with no overflow and 3.7% more wire.
set route_adjustment {M2 0.6 M3 0.45 M4 0.15 M5 0.15 M6 0.15}
