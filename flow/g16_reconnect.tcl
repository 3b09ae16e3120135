# The reconnect stage of releases 1.0.2, 1.1.1 and 2.0: flow/reconnect.tcl, with every net named in
# the database's own form. The database escapes the brackets of a flattened name
# (u_egress.u_preempt_fifo.size_store\[32\]) and keeps a port bus's bit plain (csr_addr[3]). The SPEF
# escapes every dot and bracket, and the router's check writes the database's form, which a Tcl list
# read unescapes. The released stage took both without their backslashes, so that it could not find a
# flattened net with brackets (v111_c: invalid command name "NULL" on size_store[32] of the preemptable
# FIFO). Here both are matched to the database's names.
source flow/common.tcl
set ::clock_tree_built 1
load_stage eco

# The database's name of every net, by its name without backslashes.
proc database_names {block} {
  set names [dict create]
  foreach net [$block getNets] {
    set plain [string map {\\ ""} [$net getName]]
    if {[dict exists $names $plain]} {
      error "reconnect: [dict get $names $plain] and [$net getName] have one name without backslashes"
    }
    dict set names $plain [$net getName]
  }
  return $names
}
set ::database_names [database_names [ord::get_db_block]]

proc database_name {name} {
  set plain [string map {\\ ""} $name]
  if {![dict exists $::database_names $plain]} {
    error "reconnect: $name names no net of the database"
  }
  return [dict get $::database_names $plain]
}
source flow/extraction.tcl
source flow/reroute.tcl

# RECONNECT
# In run F the ECO's detailed route rewrote the clock port's net (clk, from the port to the first trunk
# buffer), whose pins repair had not touched. The new wire began with a single Metal2 point on the port
# and lacked the segment from the port to the rest of the route, so the port was open. Extraction, the
# ECO's and sign-off's alike, then wrote the net with an empty connection list, which the SPEF reader
# refuses (STA-1670). Routing that net again in a session of its own left the clock trunk's nets open
# (DRT-0206), and sign-off then found nine clock trunk and tap nets of the ECO's database open as well
# ("no or partial parasitics"). This stage extracts the ECO's database apart and finds every net whose
# pins do not all lie in its driver's resistor network. Each such net whose pins are as in droute.odb
# gets its wire from droute.odb back. A restored wire can meet wires that the ECO routed since, so the
# router's check then names every net in violation with a restored one, and those nets are routed
# again. The stage stops if an open net has changed pins, or if open nets or such violations remain
# after five passes.
proc unconnected_nets {spef} {
  set file [open $spef]
  set names {}
  set section ""
  set net ""
  set count 0
  while {[gets $file line] >= 0} {
    if {$section eq "map"} {
      if {[regexp {^(\*[0-9]+) (\S+)$} $line -> id name]} {
        set map($id) [string map {\\ ""} $name]
        continue
      }
      if {$line ne ""} {
        set section ""
      }
    }
    switch -regexp -matchvar match -- $line {
      {^\*NAME_MAP} {
        set section map
      }
      {^\*D_NET (\S+)} {
        set net [lindex $match 1]
        set section conn_wait
        set pins {}
        set driver ""
        array unset parent
      }
      {^\*CONN} {
        set section conn
      }
      {^\*CAP} {
        set section cap
      }
      {^\*RES} {
        set section res
      }
      {^\*END} {
        if {$net eq ""} {
          continue
        }
        incr count
        # Every pin must lie in the resistor network of the net's driver.
        set root [expr {$driver ne "" ? $driver : [lindex $pins 0]}]
        set open [expr {![llength $pins]}]
        if {!$open} {
          set root [find_root parent $root]
          foreach pin $pins {
            if {[find_root parent $pin] ne $root} {
              set open 1
              break
            }
          }
        }
        if {$open} {
          if {![info exists map($net)]} {
            error "$net is not in the name map of $spef"
          }
          lappend names [database_name $map($net)]
        }
        set net ""
        set section ""
      }
      default {
        if {$section eq "conn" && [regexp {^\*[IP] (\S+) ([IOB])} $line -> pin direction]} {
          lappend pins $pin
          if {$direction eq "O" && $driver eq ""} {
            set driver $pin
          }
        } elseif {$section eq "res" && [regexp {^[0-9]+ (\S+) (\S+) } $line -> from to]} {
          set a [find_root parent $from]
          set b [find_root parent $to]
          if {$a ne $b} {
            set parent($a) $b
          }
        }
      }
    }
  }
  close $file
  if {$count == 0} {
    error "no net read from $spef"
  }
  puts "reconnect: $count nets read from $spef"
  return $names
}

proc find_root {array_name node} {
  upvar 1 $array_name parent
  while {[info exists parent($node)]} {
    set node $parent($node)
  }
  return $node
}

# Copies a net's wire from another database of the same design, operation by operation. A junction
# refers to an earlier point by its position in the wire, so each copied point's new position is kept.
proc restore_wire {net source_net} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin [$source_net getWire]
  $encoder begin $wire
  set ops 0
  set path {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    incr ops
    set id [$decoder getJunctionId]
    if {$op == $odb::dbWireDecoder_PATH} {
      set path [list layer [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]]
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      set from [$decoder getJunctionValue]
      if {![info exists junction($from)]} {
        error "reconnect: junction to $from of [$net getName] has no copied point"
      }
      set path [list junction $junction($from) [$decoder getWireType] [$tech findLayer [[$decoder getLayer] getName]]]
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set rule [$decoder getRule]
      set ndr [$block findNonDefaultRule [[$rule getNonDefaultRule] getName]]
      if {$ndr eq "NULL" || ![llength $path]} {
        error "reconnect: rule of [$net getName] cannot be copied"
      }
      lappend path [$ndr getLayerRule [$tech findLayer [[$decoder getLayer] getName]]]
      start_path $encoder $path
      set path {}
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      set path [start_path $encoder $path]
      lassign [$decoder getPoint] x y
      set junction($id) [$encoder addPoint $x $y]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      set path [start_path $encoder $path]
      lassign [$decoder getPoint_ext] x y ext
      set junction($id) [$encoder addPoint $x $y $ext]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set path [start_path $encoder $path]
      set junction($id) [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      set path [start_path $encoder $path]
      # The decoder's getRect takes its results by reference, which Tcl cannot pass; the rectangle's
      # four offsets from the last point are the wire's data at the operation and the three after it.
      set source_wire [$source_net getWire]
      $encoder addRect {*}[lmap offset {0 1 2 3} {$source_wire getData [expr {$id + $offset}]}]
    } else {
      error "reconnect: wire operation $op of [$net getName] is not copied"
    }
  }
  $encoder end
  return $ops
}

# Starts a path that is waiting for its first point, with or without a rule.
proc start_path {encoder path} {
  if {![llength $path]} {
    return {}
  }
  lassign $path kind where type extra rule
  if {$kind eq "layer"} {
    # layer path: {layer LAYER TYPE ?RULE?}
    if {$extra ne ""} {
      $encoder newPath $where $type $extra
    } else {
      $encoder newPath $where $type
    }
  } else {
    # junction path: {junction ID TYPE LAYER ?RULE?}
    if {$rule ne ""} {
      $encoder newPath $where $type $rule
    } else {
      $encoder newPath $where $type
    }
  }
  return {}
}

proc net_terms {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    return ""
  }
  set terms {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend terms "[$inst getName]/[[$inst getMaster] getName]/[[$iterm getMTerm] getName]/[$inst getLocation]/[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}

# Nets that the router's own check finds touching or too near one of the given nets, read from the
# report of drt::check_drc.
proc neighbours_in_violation {report nets} {
  set file [open $report]
  set found {}
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs: (.*)$} $line -> sources]} {
      continue
    }
    set names [lmap {all name} [regexp -all -inline {net:(\S+)} $sources] {database_name $name}]
    if {[llength $names] < 2} {
      continue
    }
    set mine [lmap name $names {expr {$name in $nets ? $name : [continue]}}]
    if {![llength $mine]} {
      continue
    }
    foreach name $names {
      if {$name ni $nets && $name ni $found} {
        lappend found $name
      }
    }
  }
  close $file
  return $found
}

# Runs the router's check on a copy of the database in a child session (flow/check_routes.tcl).
proc check_apart {report} {
  set copy [file rootname $report]_copy.odb
  write_db $copy
  set log [file rootname $report].log
  file delete $report
  if {[catch {exec env CHECK_ODB=$copy CHECK_REPORT=$report \
      openroad -threads 4 -no_init -exit flow/check_routes.tcl > $log 2>@1} message]} {
    error "the route check of $copy failed ($message); see $log"
  }
  file delete $copy
}

set block [ord::get_db_block]
set patch_nets [nets_with_patches]
set routed [odb::dbDatabase_create]
odb::read_db $routed $out/droute.odb
set routed_block [[$routed getChip] getBlock]
set_thread_count 8
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set restored {}
for {set pass 0} {1} {incr pass} {
  extract_apart $reports/reconnect_$pass.spef
  set names [unconnected_nets $reports/reconnect_$pass.spef]
  file delete $reports/reconnect_$pass.spef
  puts "reconnect pass $pass: [llength $names] open nets in the extraction: $names"
  if {$pass == 5 && [llength $names]} {
    error "reconnect: [llength $names] nets still open: $names"
  }
  foreach name $names {
    set terms [net_terms $block $name]
    if {$terms eq "" || $terms ne [net_terms $routed_block $name]} {
      error "reconnect: $name has other pins than in droute.odb, so its wire cannot be taken from there"
    }
    set source [$routed_block findNet $name]
    if {[$source getWire] eq "NULL"} {
      error "reconnect: $name has no wire in droute.odb"
    }
    puts "reconnect: $name takes its wire from droute.odb ([restore_wire [$block findNet $name] $source] operations)"
    if {$name ni $restored} {
      lappend restored $name
    }
  }
  # A restored wire can meet wires that the ECO routed since (run F: two shorts and a spacing miss on
  # Metal2 at sign-off). The router's check, in a child session, finds them, and the other nets are
  # routed again.
  check_apart $reports/reconnect_drc_$pass.rpt
  set others [neighbours_in_violation $reports/reconnect_drc_$pass.rpt $restored]
  puts "reconnect pass $pass: [llength $others] nets in violation with a restored wire: $others"
  # Once every net is whole and clear of the restored wires, the antenna rule is checked. The ECO's last
  # antenna repair is routed but not checked again, and in v102_c two nets on Metal3 were left over the
  # ratio (635.5 and 267.4 against 200, so_v102_c). A net over it gets a diode, and the pass routes again.
  set antennas 0
  if {![llength $names] && ![llength $others]} {
    set antennas [check_antennas -report_file $reports/reconnect_antennas_$pass.txt]
    puts "reconnect pass $pass: $antennas nets over the antenna ratio"
    if {!$antennas} {
      break
    }
  }
  if {$pass == 5} {
    error "reconnect: [llength $others] nets still in violation with a restored wire ($others),\
      $antennas nets over the antenna ratio"
  }
  if {$antennas} {
    # The diodes' nets are routed globally again, so the global router's state is set up first, as in
    # the ECO's rounds.
    global_route -start_incremental
    global_route -end_incremental -allow_congestion
    grt::set_allow_congestion 1
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    reroute $reports/reconnect_route_drc.rpt
  } elseif {[llength $others]} {
    global_route -start_incremental
    foreach name $others {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -allow_congestion
    reroute $reports/reconnect_route_drc.rpt
  }
}
odb::dbDatabase_destroy $routed
check_patches $patch_nets reconnect
save_stage reconnect
