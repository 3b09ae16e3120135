set clk_period 10.0
set tester_clock 0
source constraints/clocks.sdc

# CASE ANALYSIS
# Memory BIST owns the macros at speed, with test mode and scan enable off.
set_case_analysis 1 [get_pins u_mbist.bist_active_reg/Q]
set_case_analysis 0 [get_pins u_tap.test_mode_reg_reg/Q]
set_case_analysis 0 [get_ports scan_en]

source constraints/tester_clock/interfaces.sdc
