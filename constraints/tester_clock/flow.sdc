# The flow times clk and reg_clk edge to edge, as shift and capture do, with test mode, scan enable and
# BIST left free. The flow then sources constraints/clocks.sdc and constraints/tester_clock/interfaces.sdc.
set tester_clock 1
