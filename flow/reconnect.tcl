source flow/common.tcl
set ::clock_tree_built 1
load_stage eco
source flow/extraction.tcl

# RECONNECT
# In run F the ECO's detailed route rewrote the clock port's net (clk, from the port to the first trunk
# buffer), whose pins repair had not touched. The new wire began with a single Metal2 point on the port
# and lacked the segment from the port to the rest of the route, so the port was open. Extraction, the
# ECO's and sign-off's alike, then wrote the net with an empty connection list, which the SPEF reader
# refuses (STA-1670). Routing that net again in a session of its own left the clock trunk's nets open
# (DRT-0206). This stage extracts the ECO's database apart. Each net without a connection whose pins are
# as in droute.odb gets its wire from droute.odb back. The stage stops if such a net has changed pins, or
# if one is still without a connection.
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

# Copies a net's wire from another database of the same design, path by path.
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
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    incr ops
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        set layer [$tech findLayer [[$decoder getLayer] getName]]
        set type [$decoder getWireType]
        set pending_path [list $layer $type]
      } \
      $odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
        set ndr [$block findNonDefaultRule [[$rule getNonDefaultRule] getName]]
        if {$ndr eq "NULL"} {
          error "reconnect: no rule [[$rule getNonDefaultRule] getName] here"
        }
        lassign $pending_path layer type
        $encoder newPath $layer $type [$ndr getLayerRule $layer]
        set pending_path {}
      } \
      $odb::dbWireDecoder_POINT {
        flush_path $encoder
        lassign [$decoder getPoint] x y
        $encoder addPoint $x $y
      } \
      $odb::dbWireDecoder_POINT_EXT {
        flush_path $encoder
        lassign [$decoder getPoint_ext] x y ext
        $encoder addPoint $x $y $ext
      } \
      $odb::dbWireDecoder_TECH_VIA {
        flush_path $encoder
        $encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]
      } \
      default {
        error "reconnect: wire operation $op of [$net getName] is not copied"
      }
  }
  $encoder end
  return $ops
}

proc flush_path {encoder} {
  upvar 1 pending_path pending_path
  if {[info exists pending_path] && [llength $pending_path]} {
    lassign $pending_path layer type
    $encoder newPath $layer $type
    set pending_path {}
  }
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

set block [ord::get_db_block]
set patch_nets [nets_with_patches]
set routed [odb::dbDatabase_create]
odb::read_db $routed $out/droute.odb
set routed_block [[$routed getChip] getBlock]
for {set pass 0} {1} {incr pass} {
  extract_apart $reports/reconnect_$pass.spef
  set names [unconnected_nets $reports/reconnect_$pass.spef]
  file delete $reports/reconnect_$pass.spef
  puts "reconnect pass $pass: [llength $names] nets without a connection in the extraction: $names"
  if {![llength $names]} {
    break
  }
  if {$pass == 1} {
    error "reconnect: [llength $names] nets still without a connection: $names"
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
  }
}
odb::dbDatabase_destroy $routed
check_patches $patch_nets reconnect
save_stage reconnect
