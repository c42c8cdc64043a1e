# Karri-CMP constraints shared by every mode

# Clock uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {pix* out_ready ring_in rst_n ring_rst_n scan_en test_mode scan_in*}]
set_load 0.020 [all_outputs]

# Transition limits, so that repair buffers long nets. Data nets get a tenth
# of the core period. Clock nets get sign-off's clock-pin bar of 150 ps at
# typical, scaled to the slow corner by the buffers' slow to typical ratio of 1.55.
set_max_transition 0.8 [current_design]
set_max_transition -clock_path 0.23 [all_clocks]
# The kit's fanout limit of 8, which sign-off holds on every net
set_max_fanout 8 [current_design]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Pixel lanes
set_input_delay {*}$outside -max 3.75 [get_ports pix*]
set_input_delay {*}$outside -min 0.0 [get_ports pix*]

# Output stream
set_input_delay {*}$outside -max 3.3 [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]
set_output_delay {*}$outside -max 3.3 [get_ports {out_valid out_last out_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_valid out_last out_data*}]

# Register ring
set_input_delay {*}$ring_outside -max 20.0 [get_ports ring_in]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_in]
set_output_delay {*}$ring_outside -max 20.0 [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out]

# Crossings and asynchronous inputs
# Every bound below is one functional core period ($core_period, which the
# mode's file sets: 8.333 ns in the 120 MHz grade and the test modes, 7.143 ns
# in the 140 MHz grade and the flow). The ring node holds the address,
# direction and write data while its request toggle is pending, and the core
# reads them two core edges after the toggle reaches the first synchronizer
# stage, so one core period of skew between the bus and the toggle is safe.
# The acknowledge side is the same in the other direction.
if {![info exists core_period]} {
  error "constraints/common.sdc: the mode's file sets core_period before sourcing it"
}
set crossing_bound $core_period

# Bound the ring-to-core request: toggle into its synchronizer, held bus into the config registers
set request [get_cells ring_node_inst/req_*]
set_max_delay $crossing_bound -ignore_clock_latency -from $request -to [get_clocks clk]
# Hold is not checked on the request: the held bus is stable while the toggle crosses
set_false_path -hold -from $request -to [get_clocks clk]

# Bound the core-to-ring acknowledge: toggle into its synchronizer, held status and read data into the ring node
set acknowledge [get_cells config_regs_inst/ack_*]
set_max_delay $crossing_bound -ignore_clock_latency -from $acknowledge -to [get_clocks ring_clk]
# Hold is not checked on the acknowledge: status and read data are held while the toggle crosses
set_false_path -hold -from $acknowledge -to [get_clocks ring_clk]

# Bound the reset pins: asserted asynchronously, released through a synchronizer in each domain
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Hold is not checked on the reset pins: release is resynchronized, so the pin has no hold window
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
