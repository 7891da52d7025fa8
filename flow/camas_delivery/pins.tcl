# Delivery partition pin placement

source flow/scripts/load.tcl
lassign [core_box] left bottom right top
set width [expr {$right + $left}]
set height [expr {$top + $bottom}]

# Delivery and completion links in the middle of the north edge
set links [port_names {dlv_valid dlv_cq* dlv_data* cmp_valid cmp_token*}]
set links_start [expr {$width * 0.2}]
set links_end [expr {$width * 0.8}]
set_io_pin_constraint -pin_names $links -region top:$links_start-$links_end -group -order

# Each slice's bus and the credits and releases back to it on the side that
# faces the slice, from the north end down, one group a slice. The release
# consumer goes to every slice and leaves on the west side.
set side_start [expr {$height - 42.0}]
set side_end [expr {$height - 2.0}]
foreach slice {0 1 2 3} side {left left right right} {
    set pins [list slice_valid\[$slice\] fifo_credit\[$slice\] rel_valid\[$slice\] rob_credit\[$slice\]]
    for {set bit [expr {5 * $slice}]} {$bit < 5 * $slice + 5} {incr bit} {
        lappend pins slice_cq\[$bit\] slice_successor\[$bit\]
    }
    for {set bit [expr {160 * $slice}]} {$bit < 160 * $slice + 160} {incr bit} {
        lappend pins slice_data\[$bit\]
    }
    set_io_pin_constraint -pin_names $pins -region $side:$side_start-$side_end -group -order
}
set_io_pin_constraint -pin_names [port_names {rel_cq*}] -region left:$side_start-$side_end -group -order

# Credit return, clocks, resets, ring and scan on the south edge
set south [port_names {crd_valid crd_port* crd_queue* clk ring_clk core_reset ring_reset scan_en scan_in* scan_out* ring_in_valid ring_in_data* ring_out_valid ring_out_data*}]
set south_start [expr {$width * 0.3}]
set south_end [expr {$width * 0.7}]
set_io_pin_constraint -pin_names $south -region bottom:$south_start-$south_end -group -order

place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $::env(STAGE_OUT)
