# Delivery partition settings

# Floorplan
set utilization 0.46
set die_height 99.0
set core_margin 1.08
set macro_halo 1.0
set logic_channel 18.0

# Placement
set place_density 0.60
set max_wire_length 150

# Routing
set routing_layers {M2 M6}
