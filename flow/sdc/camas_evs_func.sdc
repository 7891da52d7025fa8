# Camas-EVS top level, functional mode

# Clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable is a static pin, held low while the block runs its function.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files inside the partitions have only a typical timing view,
# so they take 10% in place of 5% when the top is timed flat.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Core clock interfaces

# Enqueue link
set_input_delay {*}$core_clock -max 500 [get_ports {enq_valid enq_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {enq_valid enq_data[*]}]

# Credit return
set_output_delay {*}$core_clock -max 450 [get_ports {crd_valid crd_port[*] crd_queue[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {crd_valid crd_port[*] crd_queue[*]}]

# Delivery link
set_output_delay {*}$core_clock -max 500 [get_ports {dlv_valid dlv_cq[*] dlv_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {dlv_valid dlv_cq[*] dlv_data[*]}]

# Completion link
set_input_delay {*}$core_clock -max 450 [get_ports {cmp_valid cmp_token[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {cmp_valid cmp_token[*]}]

# Ring clock interfaces

# Flits
set_input_delay {*}$ring_clock -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan chains 0 to 15 on the core clock, chain 16 on the ring clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in scan_in[$chain]
    lappend core_scan_out scan_out[$chain]
}
set_input_delay {*}$core_clock -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_clock -max 4000 [get_ports scan_in[16]]
set_input_delay {*}$ring_clock -min 0 [get_ports scan_in[16]]
set_output_delay {*}$ring_clock -max 4000 [get_ports scan_out[16]]
set_output_delay {*}$ring_clock -min 0 [get_ports scan_out[16]]

# The chains carry nothing that the function uses while scan_en is low, and
# their west pins reach the farthest slice across the whole strip, so the
# scan ports are not timed in this mode. The shift mode times them.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# Raw resets. They are asynchronous and enter only the first stage of their
# synchronizers, so they are bounded to one core period instead of being
# timed to a clock edge, and have no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring node crossings. The clocks are asynchronous, so each crossing is
# bounded to one core period in place of an edge-to-edge check, and its hold
# check, which would compare unrelated edges, is removed.

# Bound the request level like the held request, so that the request is
# stable before the synchronized level starts the access.
set_max_delay 1111 -ignore_clock_latency -to [get_pins {u_ring_node.u_request_sync.stage1*/D}]
set_false_path -hold -to [get_pins {u_ring_node.u_request_sync.stage1*/D}]

# Bound the held request. It is loaded a ring cycle before its level rises
# and read two core edges or more after the level arrives.
set_max_delay 1111 -ignore_clock_latency -from [get_pins {u_ring_node.request_write*/CLK u_ring_node.request_addr*/CLK u_ring_node.request_wdata*/CLK}] -to [get_clocks clk]
set_false_path -hold -from [get_pins {u_ring_node.request_write*/CLK u_ring_node.request_addr*/CLK u_ring_node.request_wdata*/CLK}] -to [get_clocks clk]

# Bound the acknowledge level like the held response, so that the response
# is stable before the synchronized acknowledge loads it.
set_max_delay 1111 -ignore_clock_latency -to [get_pins {u_ring_node.u_ack_sync.stage1*/D}]
set_false_path -hold -to [get_pins {u_ring_node.u_ack_sync.stage1*/D}]

# Bound the held response. It leaves with the acknowledge and is loaded two
# ring edges or more after the acknowledge arrives.
set_max_delay 1111 -ignore_clock_latency -from [get_pins {u_ring_node.core_error*/CLK u_ring_node.core_data*/CLK}] -to [get_clocks ring_clk]
set_false_path -hold -from [get_pins {u_ring_node.core_error*/CLK u_ring_node.core_data*/CLK}] -to [get_clocks ring_clk]
