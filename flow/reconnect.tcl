source flow/common.tcl
set ::clock_tree_built 1
load_stage eco
source flow/extraction.tcl

# RECONNECT
# In run F the ECO's detailed route rewrote the clock port's net (clk, from the port to the first trunk
# buffer), which repair had not touched, with a path of a single point. Extraction then joined that
# wire to neither its port nor its pin and wrote the net with an empty connection list, which the SPEF
# reader refuses (STA-1670), in the ECO and at sign-off alike. This stage extracts the ECO's database
# apart, routes every such net again from its guides, and stops if one is left.
proc unconnected_nets {spef} {
  set text [read [set file [open $spef]]]
  close $file
  set names {}
  foreach {all id} [regexp -all -inline {\n\*D_NET (\*[0-9]+) [^\n]*\n\*CONN\n\*CAP} $text] {
    if {![regexp -line "^\\$id (\\S+)\$" $text -> name]} {
      error "$id is not in the name map of $spef"
    }
    lappend names [string map {\\ ""} $name]
  }
  return $names
}

set_thread_count 8
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set patch_nets [nets_with_patches]
for {set pass 0} {1} {incr pass} {
  extract_apart $reports/reconnect_$pass.spef
  set names [unconnected_nets $reports/reconnect_$pass.spef]
  file delete $reports/reconnect_$pass.spef
  puts "reconnect pass $pass: [llength $names] nets without a connection in the extraction: $names"
  if {![llength $names]} {
    break
  }
  if {$pass == 2} {
    error "reconnect: [llength $names] nets still without a connection after two reroutes: $names"
  }
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "reconnect: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -verbose 1 -output_drc $reports/reconnect_drc.rpt
}
check_patches $patch_nets reconnect
save_stage reconnect
