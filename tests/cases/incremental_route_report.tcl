read_db $::env(ROUTE_DB)
set block [ord::get_db_block]
set naming $::env(REPORT_NAMING)
if {$naming ni {call held ahead}} {
  error "REPORT_NAMING must be call, held or ahead, not $naming"
}
file mkdir reports

# LAYERS
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# FILE LISTING
proc readable {name} {
  set shown ""
  foreach char [split $name ""] {
    scan $char %c code
    if {$code < 32 || $code > 126} {
      append shown [format {\x%02x} $code]
    } else {
      append shown $char
    }
  }
  return $shown
}

proc listing {step} {
  puts "files after $step:"
  foreach name [lsort [glob -nocomplain -types f * .* reports/*]] {
    puts "  [readable $name] ([file size $name] bytes)"
  }
}

# MOVED CELL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_buf_2" && [$inst getPlacementStatus] eq "PLACED"} {
    break
  }
}
lassign [$inst getLocation] x y
puts "moved cell: [$inst getName] at $x $y"

# INCREMENTAL ROUTES
# With call naming the report's name is built in the command's own arguments, as in flow/eco1.tcl, and
# freed when the command returns. With held naming it is kept in a global array for the whole session,
# and with ahead naming that held name is also given to the route's start.
listing start
foreach {step offset} {first 960 second 0 third 960} {
  if {$naming ne "call"} {
    set report($step) reports/congestion_$step.rpt
  }
  if {$naming eq "ahead"} {
    global_route -start_incremental -congestion_report_file $report($step)
  } else {
    global_route -start_incremental
  }
  $inst setLocation [expr {$x + $offset}] $y
  if {$naming eq "call"} {
    global_route -end_incremental -allow_congestion -congestion_iterations 30 \
      -congestion_report_file reports/congestion_$step.rpt
  } else {
    global_route -end_incremental -allow_congestion -congestion_iterations 30 \
      -congestion_report_file $report($step)
  }
  listing "$step route (report named reports/congestion_$step.rpt)"
}
