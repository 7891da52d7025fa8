# Delivery partition, functional mode

# Clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable is a static pin, held low while the partition runs its function.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have only a typical timing view, so they take 10%
# in place of 5%.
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

# Reset and picked entries from the slices
set_input_delay {*}$core_clock -max 889 [get_ports {core_reset slice_valid[*] slice_cq[*] slice_successor[*] slice_data[*]}]
# An input from the other partition changes no earlier than 40 ps after the
# mean clock arrival, because that partition's SDC holds its outputs to it
# (an output minimum of -40 ps). The core reset comes from the top's
# register, which the top's timing checks against this minimum.
set_input_delay {*}$core_clock -min 40 [get_ports {core_reset slice_valid[*] slice_cq[*] slice_successor[*] slice_data[*]}]

# Credits and releases to the slices
set_output_delay {*}$core_clock -max 889 [get_ports {fifo_credit[*] rel_valid[*] rel_cq[*] rob_credit[*]}]
# Outputs to the other partition change no earlier than 40 ps after the mean
# clock arrival, which that partition's inputs count on for hold.
set_output_delay {*}$core_clock -min -40 [get_ports {fifo_credit[*] rel_valid[*] rel_cq[*] rob_credit[*]}]

# Delivery link to the top's pins
set_output_delay {*}$core_clock -max 889 [get_ports {dlv_valid dlv_cq[*] dlv_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {dlv_valid dlv_cq[*] dlv_data[*]}]

# Completion link from the top's pins. The link holds from 40 ps after the
# mean clock arrival. The top meets that on its own side, where the die
# budget of 450 ps leaves more than 400 ps of slack, and this side then needs
# no hold delay on an input that the token registers read in the same cycle.
set_input_delay {*}$core_clock -max 889 [get_ports {cmp_valid cmp_token[*]}]
set_input_delay {*}$core_clock -min 40 [get_ports {cmp_valid cmp_token[*]}]

# Credit return to the top's register
set_output_delay {*}$core_clock -max 889 [get_ports {crd_valid crd_port[*] crd_queue[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {crd_valid crd_port[*] crd_queue[*]}]

# Scan chains 0 to 2
set_input_delay {*}$core_clock -max 889 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core_clock -max 889 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]

# Ring clock interfaces

# Reset and flits
set_input_delay {*}$ring_clock -max 4000 [get_ports {ring_reset ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_reset ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan chain 3
set_input_delay {*}$ring_clock -max 4000 [get_ports scan_in[3]]
set_input_delay {*}$ring_clock -min 0 [get_ports scan_in[3]]
set_output_delay {*}$ring_clock -max 4000 [get_ports scan_out[3]]
set_output_delay {*}$ring_clock -min 0 [get_ports scan_out[3]]

# Scan ports. The core chains carry nothing that the function uses while
# scan_en is held low, since every scan flop then takes its D input, and at
# the top their ports meet only the top's scan ports, which this mode does not
# time either. The shift mode times them.
set_false_path -from [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_false_path -to [get_ports {scan_out[0] scan_out[1] scan_out[2]}]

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
