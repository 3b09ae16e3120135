# The installed global router keeps the congestion report's name as a pointer and writes the report at
# the next route's start, so a name built in the call is freed by then and the report lands in the
# working folder under whatever that memory holds. Every name is therefore held for the whole session.
rename global_route global_route_installed

proc global_route {args} {
  set index [lsearch -exact $args -congestion_report_file]
  if {$index >= 0} {
    lappend ::route_report_names [lindex $args [expr {$index + 1}]]
    lset args [expr {$index + 1}] [lindex $::route_report_names end]
  }
  global_route_installed {*}$args
}
