# Coypu-DEMOD speed grade, functional mode

# Clocks
create_clock -name clk -period 5.714 [get_ports clk]
create_clock -name reg_clk -period 25.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Hold scan_en low because shift never runs in this mode, so every clock
# gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low because the reset synchronizers are only bypassed in test.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival reg_clk]

# West sample bus
set sample_in [get_ports {in_valid in_start in_i[*] in_q[*]}]
set_input_delay {*}$core_clock -max 2.5 $sample_in
set_input_delay {*}$core_clock -min 0.0 $sample_in

# East depth bus
set depth_out [get_ports {out_valid out_start out_i[*] out_q[*]}]
set_output_delay {*}$core_clock -max 3.1 $depth_out
set_output_delay {*}$core_clock -min 0.0 $depth_out

# Register port
set port_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$port_clock -max 11.0 $port_in
set_input_delay {*}$port_clock -min 0.0 $port_in
set port_out [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$port_clock -max 11.0 $port_out
set_output_delay {*}$port_clock -min 0.0 $port_out

# Resets
# Bound each reset to one period of its own clock. It reaches only the
# asynchronous pins of its two-flop synchronizer here, and its release is
# synchronized there, so removal is not checked.
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_max_delay 5.714 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound reg_rst_n in the same way, to one reg_clk period.
set_input_delay {*}$port_clock 0.0 [get_ports reg_rst_n]
set_max_delay 25.0 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Scan chains
# Nothing outside drives or samples the scan ports in this mode, and with
# scan_en held low no path reaches them. They get the budget of the sample
# and depth buses all the same, so that a path that case analysis fails to
# cut is still timed. Chain 0 holds the register-port domain, chains 1 to 15
# the core.
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_clock -max 2.5 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 3.1 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$port_clock -max 11.0 [get_ports {scan_in[0]}]
set_input_delay {*}$port_clock -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$port_clock -max 11.0 [get_ports {scan_out[0]}]
set_output_delay {*}$port_clock -min 0.0 [get_ports {scan_out[0]}]

# Register-port crossing
# The register side loads the payload (hold_addr, hold_write, hold_wdata)
# on the edge that raises req_hold. The core copies it into its access
# register (u_regs.access_*, select_*) on every clk edge while no access is
# presented, for the last time on the edge that raises acc_valid, which
# comes one clk period after the first synchronizer stage can first sample
# req_hold high. A bound of one clk period settles every payload bit by that
# edge. Hold is not checked across the clocks.
set port_launch [get_cells {u_bridge.req_hold* u_bridge.hold_*}]
set_max_delay 5.714 -ignore_clock_latency -from $port_launch -to [get_clocks clk]
set_false_path -hold -from $port_launch -to [get_clocks clk]

# Bound the payload into the access register to one period less 1 ns. The
# first stage can sample req_hold high just after the payload left its
# registers, so the one-period bound alone leaves only req_hold's own path
# as spare; this keeps 1 ns whatever the phase of the two clocks.
set access_register [get_cells {u_regs.access_* u_regs.select_* u_regs.g_rolloff.select_*}]
set_max_delay 4.714 -ignore_clock_latency -from $port_launch -to $access_register

# core_rdata follows the read data until the edge that raises ack, and then
# holds with ack until the request falls. The register side captures
# core_rdata two reg_clk edges after the first stage of its ack synchronizer
# samples ack high, so a bound of one reg_clk period leaves half of that
# window.
set core_launch [get_cells {u_bridge.ack$* u_bridge.core_rdata*}]
set_max_delay 25.0 -ignore_clock_latency -from $core_launch -to [get_clocks reg_clk]
set_false_path -hold -from $core_launch -to [get_clocks reg_clk]
