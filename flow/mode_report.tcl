source flow/kit.tcl
source flow/extraction.tcl

# SETTINGS
# One mode and one corner a session, as sign-off reads them.
set out $::env(FLOW_OUT)
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)

# DESIGN
define_corners $corner
foreach lib [concat $cell_lib($corner) $sram_libs($corner)] {
  read_liberty $lib
}
read_db $out/$stage.odb
set_layer_parasitics $corner
set ::clock_tree_built 1
set mode_sdc [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : "constraints"}]
source $mode_sdc/$mode.sdc

# PARASITICS
# A routed database is extracted, and global routes are read back from the database when it has them.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # The kit's extraction rules are nominal, so capacitance is scaled by 1.12 at the slow corner and
  # 0.88 at the fast one, as in the clock report.
  restore_kit_cuts
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set spef $out/reports/timing_[string map {/ _} $stage]_${mode}_${corner}.spef
  write_spef $spef
  set text [read [set file [open $spef]]]
  close $file
  set file [open $spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get {slow 1.12 fast 0.88} $corner] PF"]
  close $file
  read_spef $spef
  file delete $spef
  set parasitics "extracted"
} elseif {[catch {estimate_parasitics -global_routing}]} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  set parasitics "global route estimate"
}

# FIGURES
set report_file $out/reports/timing_[string map {/ _} $stage]_${mode}_${corner}.txt
set report [open $report_file w]
set setup_ends [sta::endpoint_violation_count max]
set hold_ends [sta::endpoint_violation_count min]
foreach line [list \
  "stage $stage, mode $mode, corner $corner, $parasitics" \
  [format "setup_wns_ns %.3f tns_ns %.3f violating_endpoints %d" [worst_slack -max] [total_negative_slack -max] $setup_ends] \
  [format "hold_wns_ns %.3f tns_ns %.3f violating_endpoints %d" [worst_slack -min] [total_negative_slack -min] $hold_ends]] {
  puts $line
  puts $report $line
}
close $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3 \
  > $out/reports/timing_[string map {/ _} $stage]_${mode}_${corner}.hold.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3 \
  > $out/reports/timing_[string map {/ _} $stage]_${mode}_${corner}.setup.txt

# TESTER CLOCK PATHS
# In shift and capture the paths between reg_clk and clk, and those from scan_en where it is free, are
# listed apart at both checks.
if {$mode in {shift capture}} {
  set tester_file $out/reports/timing_[string map {/ _} $stage]_${mode}_${corner}.tester.txt
  close [open $tester_file w]
  foreach {launch capture} {reg_clk clk clk reg_clk} {
    foreach check {max min} {
      set file [open $tester_file a]
      puts $file "\n$check paths from $launch to $capture"
      close $file
      report_checks -path_delay $check -from [get_clocks $launch] -to [get_clocks $capture] -group_path_count 3 \
        -format end -digits 3 >> $tester_file
    }
  }
  foreach check {max min} {
    set file [open $tester_file a]
    puts $file "\n$check path from scan_en"
    close $file
    report_checks -path_delay $check -from [get_ports scan_en] -digits 3 >> $tester_file
  }
}
