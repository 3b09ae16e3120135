set clk_period 10.0
set tester_clock 1
source constraints/clocks.sdc

# CASE ANALYSIS
# Capture runs the functional paths at speed with test mode on and scan enable off. The tester pulses
# reg_clk with every fourth clk pulse, so reg_clk keeps its 40 ns period.
set_case_analysis 1 [get_pins u_tap.test_mode_reg_reg/Q]
set_case_analysis 0 [get_ports scan_en]

source constraints/tester_clock/interfaces.sdc
