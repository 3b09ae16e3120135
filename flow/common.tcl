source flow/kit.tcl

set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports

# LIBRARIES
define_corners {*}$corner_names
foreach corner $corner_names {
  foreach lib [concat $cell_lib($corner) $sram_libs($corner)] {
    read_liberty -corner $corner $lib
  }
}

proc read_views {} {
  global tech_lef cell_lef sram_lefs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
}

proc set_wire_parasitics {} {
  global corner_names
  set_layer_parasitics $corner_names
}

# The flow's constraint files, from FLOW_SDC where a design names its own.
proc flow_constraints {} {
  if {[info exists ::env(FLOW_SDC)] && $::env(FLOW_SDC) ne ""} {
    return $::env(FLOW_SDC)
  }
  return {constraints/clocks.sdc constraints/interfaces.sdc}
}

# The flow uses the functional clocks and budgets with test mode, scan enable and BIST left free, so
# that shift, capture and BIST paths are placed and repaired along with the functional ones. Sign-off
# holds them by case analysis, one mode at a time.
proc read_constraints {} {
  global clk_period
  set clk_period 10.0
  utl::teeStringBegin
  foreach sdc [flow_constraints] {
    source $sdc
  }
  set log [utl::teeStringEnd]
  if {[regexp {STA-0363|STA-0364|STA-0365|STA-0366|not found} $log]} {
    error "a constraint matches nothing"
  }
}

# Stages that never time the design pass timed 0, and their keys leave the constraints out.
proc load_stage {stage {timed 1}} {
  global out
  read_db $out/$stage.odb
  set_wire_parasitics
  if {$timed} {
    read_constraints
  }
}

proc save_stage {stage} {
  global out
  write_db $out/$stage.odb
}

proc report_stage {stage} {
  global reports
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3 > $reports/$stage.setup.txt
  set cell_area 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
      incr cells
    }
  }
  set summary [open $reports/$stage.summary.txt w]
  puts $summary "wns_ns [format %.3f [worst_slack -max]]"
  puts $summary "tns_ns [format %.3f [total_negative_slack -max]]"
  puts $summary "hold_ns [format %.3f [worst_slack -min]]"
  puts $summary "cells $cells"
  puts $summary "cell_area_um2 [format %.0f [expr {$cell_area / 1e6}]]"
  puts $summary "utilization [format %.3f [rsz::utilization]]"
  report_check_types -max_slew -max_capacitance -violators > $reports/$stage.electrical.txt
  set file [open $reports/$stage.electrical.txt]
  puts $summary "macro_pin_violations [regexp -all {u_macro/\S+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} [read $file]]"
  close $file
  close $summary
}

# repair_timing can string dozens of rebuffer cells along one side path and then give up on it. Such
# chains are removed by name, since remove_buffers with no names would strip every buffer.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set neighbours {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend neighbours [$iterm getInst]
      }
    }
    set loads [llength $neighbours]
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend neighbours [$iterm getInst]
      }
    }
    foreach neighbour $neighbours {
      if {[string match rebuffer* [$neighbour getName]] && ($loads == 1 || $neighbour ne [lindex $neighbours 0])} {
        lappend chained [$inst getName]
        break
      }
    }
  }
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
}
