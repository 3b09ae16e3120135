source flow/route_report_names.tcl
source flow/eco.tcl
