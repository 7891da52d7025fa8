# Slice pin placement

source flow/scripts/load.tcl
lassign [core_box] left bottom right top
set width [expr {$right + $left}]

# Output bus, credits and releases on the north edge toward the delivery end
set north [port_names {out_valid out_cq* out_successor* out_data* fifo_credit rel_valid rel_cq* rob_credit}]
set north_start [expr {$width * 0.75}]
set north_end [expr {$width - 2.0}]
set_io_pin_constraint -pin_names $north -region top:$north_start-$north_end -group -order

# Ring, clocks, resets and scan at the west end of the south edge
set control [port_names {clk ring_clk core_reset ring_reset scan_en scan_in* scan_out* ring_in_valid ring_in_data* ring_out_valid ring_out_data*}]
set control_end [expr {$width * 0.25}]
set_io_pin_constraint -pin_names $control -region bottom:2.0-$control_end -group -order

# Enqueue entry along the rest of the south edge
set enqueue [port_names {enq_valid enq_data*}]
set enqueue_start [expr {$control_end + 2.0}]
set enqueue_end [expr {$width - 2.0}]
set_io_pin_constraint -pin_names $enqueue -region bottom:$enqueue_start-$enqueue_end -group -order

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $::env(STAGE_OUT)
