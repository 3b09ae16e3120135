source flow/route_report_names.tcl
source flow/common.tcl
set ::clock_tree_built 1
load_stage cts

set block [ord::get_db_block]
set_dont_use $dont_use_cells

# TIES UNDER STRAPS
# A macro pin under a TopMetal1 strap is reached only from the rows right beside the macro, because the
# strap's via stacks leave Metal2 to Metal5 no track in the rows under it. A tie that placement had put
# three rows up the same strap could not leave it (one gcell of overflow in run g16_b). Moving all 1,662
# ties that drive macro pins into the rows beside their pins crowded those rows instead (four gcells in
# run g16_c), so only a tie that shares a strap with its pins moves, sideways out from under the strap.
set straps {}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}

proc strap_over {x} {
  global straps
  foreach strap $straps {
    if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
      return $strap
    }
  }
  return {}
}

set moved_ties {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master]} {
    continue
  }
  set output [$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  set macro [[lindex $loads 0] getInst]
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  lassign [$output getAvgXY] found tie_x tie_y
  set strap [strap_over $tie_x]
  if {$strap eq {}} {
    continue
  }
  set shared 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {[strap_over $pin_x] eq $strap} {
      set shared 1
    }
  }
  if {!$shared} {
    continue
  }
  set width [[$inst getMaster] getWidth]
  set west [expr {[lindex $strap 0] - $width}]
  set east [lindex $strap 1]
  set x [expr {$tie_x - [lindex $strap 0] < [lindex $strap 1] - $tie_x ? $west : $east}]
  set site 480
  $inst setLocation [expr {$site * round($x / double($site))}] [lindex [$inst getLocation] 1]
  lappend moved_ties [$inst getName]
}
puts "ties moved out from under their pins' straps: [llength $moved_ties] [lrange $moved_ties 0 9]"
detailed_placement

# LAYERS
# Signals and clocks route on Metal2 to Metal5. Crowding Metal2 slows detailed routing most, so it
# keeps the largest reserve. The channel mouths bind: every bank's data enters or leaves there, and
# the via stacks under the TopMetal1 straps take horizontal tracks on Metal3 and Metal5. Reserves of
# 0.65 and 0.5 on Metal2 and Metal3 left 2,000 overflows at the mouths that did not clear.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# GLOBAL ROUTE
# Detailed routing starts only from a route without overflow.
proc check_overflow {report} {
  set overflow 0
  if {[file exists $report]} {
    set overflow [regexp -all {overflow:} [read [set file [open $report]]]]
    close $file
  }
  puts "groute overflow gcells $overflow in [file tail $report]"
  if {$overflow > 0} {
    error "global route leaves $overflow congested gcells ([file tail $report])"
  }
}

# The router writes a congestion report only where congestion is left, so the reports of an earlier
# run are removed first.
file delete {*}[glob -nocomplain $reports/groute_*.rpt]
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/groute_congestion.rpt -allow_congestion -verbose
check_overflow $reports/groute_congestion.rpt
estimate_parasitics -global_routing
report_stage groute_first

# REPAIR
# Cells that repair adds or moves are legalized, and only their nets are routed again. Without a cap
# on its rounds, the first incremental route spent over 20 minutes on the same lower channel. On the
# correlated layer values the routed design of signoff_b read setup 0.28 ns worse here than extracted
# and hold 0.02 ns worse at the fast corner, so the margins only cover what detailed routing moves.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $reports/groute_repair_design.rpt
check_overflow $reports/groute_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp -max_passes 100 -setup_margin 0.03
remove_rebuffer_chains
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $reports/groute_repair_timing.rpt
check_overflow $reports/groute_repair_timing.rpt
estimate_parasitics -global_routing

# ANTENNAS
# Diodes are left to the detailed route stage. Here their incremental reroute ran for over half an
# hour in the lower channel without ending.
check_antennas -report_file $reports/groute_antennas.txt
check_placement -verbose
report_stage groute

global_connect
save_stage groute
