# Child session of check_apart (flow/reconnect.tcl): runs the detailed router's own rule check on a copy
# of a routed database. A check in a session whose router has run reads that router's own state, not the
# wires that a script has written since (run F: 0 violations in the session, one short at sign-off).
source flow/kit.tcl
foreach name {CHECK_ODB CHECK_REPORT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(CHECK_ODB)
set_thread_count 4
drt::check_drc -output_file $::env(CHECK_REPORT)
if {![file exists $::env(CHECK_REPORT)]} {
  error "drt::check_drc wrote no report"
}
