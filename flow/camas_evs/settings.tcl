# Top level settings

# Floorplan
set core_margin 1.08
set south_band 12.0
set north_band 10.0
set channel 10.0
set edge_channel 6.0
set macro_halo 1.0

# Placement
set place_density 0.60
set max_wire_length 150

# Routing
set routing_layers {M2 M7}
