# Slice pin placement

source flow/scripts/load.tcl
lassign [core_box] left bottom right top
set width [expr {$right + $left}]

# Output bus, credits and releases on the north edge over the output
# channel between macros 1 and 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set ring1_box [[lindex [macro_insts fakeregfile_128x64 *u_ring1*] 0] getBBox]
set ring0_box [[lindex [macro_insts fakeregfile_128x64 *u_ring0*] 0] getBBox]
set channel_west [expr {double([$ring1_box xMax]) / $dbu}]
set channel_east [expr {double([$ring0_box xMin]) / $dbu}]
set north [port_names {out_valid out_cq* out_successor* out_data* fifo_credit rel_valid rel_cq* rob_credit}]
set north_start [expr {$channel_west + 6.0}]
set north_end [expr {$channel_east - 6.0}]
set_io_pin_constraint -pin_names $north -region top:$north_start-$north_end -group -order

# Ring input and the ring scan chain's input at the west end of the south
# edge, where the previous partition on the ring lies, and the outputs at
# the east end
set ring_west [port_names {ring_clk ring_reset ring_in_valid ring_in_data* {scan_in\[3\]}}]
set_io_pin_constraint -pin_names $ring_west -region bottom:2.0-12.0 -group -order
set ring_east [port_names {ring_out_valid ring_out_data* {scan_out\[3\]}}]
set_io_pin_constraint -pin_names $ring_east -region bottom:[expr {$width - 10.0}]-[expr {$width - 2.0}] -group -order

# Core scan chains beside the ring input, since the top's scan ports are on
# its west edge
set scan [port_names {scan_en {scan_in\[[0-2]\]} {scan_out\[[0-2]\]}}]
set_io_pin_constraint -pin_names $scan -region bottom:13.0-18.0 -group -order

# Enqueue entry along the south edge, split around the clock and core reset
# pins in the middle, where the clock tree's root reaches the registers
set enqueue [port_names {enq_valid enq_data*}]
set middle [expr {$width / 2}]
set half [expr {([llength $enqueue] + 1) / 2}]
set_io_pin_constraint -pin_names [lrange $enqueue 0 [expr {$half - 1}]] \
    -region bottom:20.0-[expr {$middle - 3.0}] -group -order
set_io_pin_constraint -pin_names [lrange $enqueue $half end] \
    -region bottom:[expr {$middle + 3.0}]-[expr {$width - 12.0}] -group -order
set_io_pin_constraint -pin_names [port_names {clk core_reset}] \
    -region bottom:[expr {$middle - 2.0}]-[expr {$middle + 2.0}] -group -order

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $::env(STAGE_OUT)
