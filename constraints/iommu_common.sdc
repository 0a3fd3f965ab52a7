# Boundary, derates and exceptions of every mode, read after the mode's clocks

# Boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so their own delays get a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl

# core_clk: request port, west
set core [at_mean_arrival core_clk]
set request_inputs [get_ports -filter "direction == input" req_*]
set_input_delay {*}$core -max 530 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max 470 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# core_clk: egress port, east
set egress_outputs [get_ports -filter "direction == output" egr_*]
set_input_delay {*}$core -max 765 [get_ports egr_ready]
set_input_delay {*}$core -min 0 [get_ports egr_ready]
set_output_delay {*}$core -max 765 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs

# core_clk: interrupt, north
set_output_delay {*}$core -max 590 [get_ports irq]
set_output_delay {*}$core -min 0 [get_ports irq]

# fabric_clk: walk master, north
set fabric [at_mean_arrival fabric_clk]
set walk_inputs [get_ports -filter "direction == input" walk_*]
set walk_outputs [get_ports -filter "direction == output" walk_*]
set_input_delay {*}$fabric -max 560 $walk_inputs
set_input_delay {*}$fabric -min 0 $walk_inputs
set_output_delay {*}$fabric -max 560 $walk_outputs
set_output_delay {*}$fabric -min 0 $walk_outputs

# Test, south-west
# Chains 0 to 22 hold the core_clk flops and chain 23 the fabric_clk flops,
# so each chain's ports count against its own clock.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 200 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 200 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$fabric -max 200 [get_ports {scan_in[23]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$fabric -max 200 [get_ports {scan_out[23]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[23]}]

# Asynchronous resets
# The reset pins assert at any time and are released through reset_sync,
# which passes them straight on in test mode. Their input delay only names a
# clock, every path from them is bounded to one core_clk period instead, and
# hold does not apply.
# The delay names the clock alone. With a reference pin, the tree's latency
# would count on the launch side, which the max delay below does not offset.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fabric_clk 0 [get_ports fabric_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# Each reset pin also gates its handshake outputs, so that a port drops its
# handshake as soon as the reset behind it asserts. The same bound holds from
# pin to pin, less the output delay.
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports {req_ready egr_valid}]
set_max_delay 1176 -ignore_clock_latency -from [get_ports fabric_rst_n] -to [get_ports {walk_arvalid walk_rready}]

# Clock-domain crossings
# A Gray pointer enters the other domain only at the first stage of a
# sync_2ff. A bound of one core_clk period keeps the bits of a pointer within
# a cycle of each other at either clock, and hold does not apply. Only the
# path from the other clock is excepted: the stage's own synchronous reset
# keeps its checks.
set core_pointer_stages [get_cells {u_addr_fifo.u_rptr_sync.sync_stage1* u_data_fifo.u_wptr_sync.sync_stage1*}]
set fabric_pointer_stages [get_cells {u_addr_fifo.u_wptr_sync.sync_stage1* u_data_fifo.u_rptr_sync.sync_stage1*}]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fabric_clk] -to $core_pointer_stages
set_false_path -hold -from [get_clocks fabric_clk] -to $core_pointer_stages
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to $fabric_pointer_stages
set_false_path -hold -from [get_clocks core_clk] -to $fabric_pointer_stages

# The two crossing state machines are Gray-coded and read each other only
# through a sync_2ff, so they take the same bound.
set core_state_stages [get_cells u_walker.u_state_sync.sync_stage1*]
set fabric_state_stages [get_cells u_walk_bridge.u_state_sync.sync_stage1*]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fabric_clk] -to $core_state_stages
set_false_path -hold -from [get_clocks fabric_clk] -to $core_state_stages
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to $fabric_state_stages
set_false_path -hold -from [get_clocks core_clk] -to $fabric_state_stages

# An address FIFO word is written at the edge that moves its Gray pointer,
# and a data FIFO word two edges before the pointer that the core half sees
# moves. Either is read in the other domain only after that pointer has
# passed both synchronizer stages, so it needs the same bound and no hold
# check.
set address_words [get_cells u_addr_fifo.g_word*.word*]
set data_words [get_cells u_data_fifo.g_word*.word*]
set_max_delay 1176 -ignore_clock_latency -from $address_words -to [get_clocks fabric_clk]
set_false_path -hold -from $address_words -to [get_clocks fabric_clk]
set_max_delay 1176 -ignore_clock_latency -from $data_words -to [get_clocks core_clk]
set_false_path -hold -from $data_words -to [get_clocks core_clk]
