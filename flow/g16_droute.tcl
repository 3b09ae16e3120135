source flow/route_report_names.tcl
source flow/common.tcl
set ::clock_tree_built 1
load_stage groute

# DETAILED ROUTE
# The router's results depend on its thread count, so it is pinned here.
set_thread_count 8
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -verbose 1 \
  -output_drc $reports/droute_drc.rpt -drc_report_iter_step 10

# ANTENNAS
# A repair moves diodes into place, and each round costs another routing pass. In run g16_e the second iteration of the first repair stopped with GRT-0232 (congestion too high), after
# 624 diodes and then 8, with congestion allowed or not. Each repair therefore runs one iteration, as in the
# ECO's rounds, and the detailed route between repairs clears what it left.
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/droute_antennas.txt]} {incr round} {
  grt::set_allow_congestion 1
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  detailed_route -verbose 1 \
    -output_drc $reports/droute_drc.rpt
}
check_antennas -report_file $reports/droute_antennas.txt

estimate_parasitics -global_routing
report_stage droute
save_stage droute
