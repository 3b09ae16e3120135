source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]
set test_port [at_mean_arrival tck]

# INGRESS
set ingress_inputs [get_ports {s_axis_tvalid s_axis_tlast s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*]}]
set_input_delay {*}$core -max 4.0 $ingress_inputs
set_input_delay {*}$core -min 0.0 $ingress_inputs
set_output_delay {*}$core -max 4.0 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_axis_tready]

# EGRESS
set_input_delay {*}$core -max 4.5 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_tready]
set egress_outputs [get_ports {m_axis_tvalid m_axis_tlast m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*]}]
set_output_delay {*}$core -max 5.0 $egress_outputs
set_output_delay {*}$core -min 0.0 $egress_outputs

# ACM
set acm_inputs [get_ports {acm_profile[*] acm_strobe}]
set_input_delay {*}$core -max 4.5 $acm_inputs
set_input_delay {*}$core -min 0.0 $acm_inputs

# SCAN
# Scan ports get 45% of the core period in every mode, which is 18 ns in shift.
set scan_budget [expr {0.45 * $clk_period}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# REGISTER PORT
set register_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set register_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$register_port -max 16.0 $register_inputs
set_input_delay {*}$register_port -min 0.0 $register_inputs
set_output_delay {*}$register_port -max 16.0 $register_outputs
set_output_delay {*}$register_port -min 0.0 $register_outputs

# TEST ACCESS PORT
set_input_delay {*}$test_port -max 22.5 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$test_port -min 0.0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$test_port -max 22.5 [get_ports jtag_tdo]
set_output_delay {*}$test_port -min 0.0 [get_ports jtag_tdo]

# RESETS
# Resets are asserted asynchronously and released through a reset synchronizer, or in test mode
# straight from the port. Their paths are bounded by one core period and have no hold check.
set resets [get_ports {rst_n reg_rst_n trst_n}]
set_max_delay 10.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CROSSINGS
# Every crossing goes through a two-flop synchronizer or a handshake whose data is held until the
# synchronized request arrives, so each path gets one core period and no hold check. In shift and capture
# the tester pulses clk and reg_clk from one tester clock, so there the paths between them keep their
# setup and hold checks edge to edge.
set crossings {tck clk clk tck}
if {!$tester_clock} {
  lappend crossings reg_clk clk clk reg_clk
}
foreach {launch capture} $crossings {
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
