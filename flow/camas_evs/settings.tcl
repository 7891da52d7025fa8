# Top level settings

# Floorplan
set core_margin 1.08
set south_band 12.0
set north_band 10.0
set channel 12.0
set edge_channel 6.0
set macro_halo 1.0
set port_rows 5

# Power grid and bumps
set mesh_pitch 10.8
set bump_pitch 32.4
set bump_rows 4
set bump_pad 16.0

# Placement
set place_density 0.60
set max_wire_length 150

# Most loads on one data net after the clock tree stage's repair
set max_fanout 32

# Clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_length 30

# Timing repair margins in ps
set setup_margin 10
set hold_margin 15

# Repair iteration limits. Hold repair on the delivery's clock tree made no
# progress after iteration 3,600 of 11,400 and added 2,000 buffers
# meanwhile. Global-route setup repair passes its limit on as
# -max_iterations.
set hold_iterations 4000
set route_setup_iterations 400

# Routing
set routing_layers {M2 M7}
set route_adjustment 0.25
