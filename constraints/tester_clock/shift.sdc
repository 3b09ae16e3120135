set clk_period 40.0
set tester_clock 1
source constraints/clocks.sdc

# CASE ANALYSIS
# Shift holds test mode on. Scan enable is left free, so that its paths to every SE and SCE pin are
# timed against its budget, and the functional paths are timed at 40 ns beside the chains.
set_case_analysis 1 [get_pins u_tap.test_mode_reg_reg/Q]

source constraints/tester_clock/interfaces.sdc
