set clk_period 10.0
set tester_clock 0
source constraints/clocks.sdc

# CASE ANALYSIS
# Test mode is a TAP data register bit, held off with scan enable and BIST.
set_case_analysis 0 [get_pins u_tap.test_mode_reg_reg/Q]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins u_mbist.bist_active_reg/Q]

source constraints/tester_clock/interfaces.sdc
