source flow/common.tcl
source flow/extraction.tcl
source flow/reroute.tcl
set ::clock_tree_built 1
set released $::env(RELEASED_OUT)
read_db $released/final.odb
set_wire_parasitics
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set patch_nets [nets_with_patches]
set_dont_use sg13g2_buf_1

# LAYERS
# The guides of the new nets take the same track reserves as the released global route. Without them a
# route of this stage put its guides on Metal2 as if it were free, and after seven passes the detailed
# router still had 390 violations, most of them on Metal2 around the drop counters.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# RELEASED STATE
# Every released cell keeps its place, and the nets whose pins change are the only ones routed again.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set released_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set released_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
set released_pins [net_pins]
global_route -start_incremental

# EDIT LIST
set gates {}
set gate_pins {}
set leaves {}
set registers {}
set predicted_removed {}
set file [open $::env(ECO_CONES)]
foreach line [split [read $file] "\n"] {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    gate { dict set gates [lindex $fields 1] [lindex $fields 2] }
    pin { lappend gate_pins [lrange $fields 1 3] }
    leaf { dict set leaves [lindex $fields 1] [lrange $fields 2 end] }
    register { dict set registers [lindex $fields 1] [lindex $fields 2] }
    removed { lappend predicted_removed [lindex $fields 1] }
  }
}
close $file
puts "eco1: [dict size $gates] gates, [dict size $leaves] meeting nets, [dict size $registers] registers"

# Netlist names carry plain brackets, and the database escapes them in instance names.
proc find_inst {name} {
  return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
}

# MEETING NETS
# Where a cone reads a register, macro or port, or a net that simulates equal to a released one, it
# takes that pin's net in the released database through a buffer of its own, and a net equal to a
# released one inverted through an inverter. The released net thus gains one load, and the repair can
# buffer the new side: read directly, registers' outputs took up to 11 loads and 3.5 ns of slew in
# record_eco1a, which the repair could not mend on dont_touch nets. Each constant gets a tie cell.
set new_insts {}
set net_of {}
dict for {name leaf} $leaves {
  lassign $leaf kind first second
  switch -- $kind {
    pin {
      set inst [find_inst $first]
      if {$inst eq "NULL"} {
        error "eco1: $first is not in the released database"
      }
      set released_net [[$inst findITerm $second] getNet]
      if {$released_net eq "NULL"} {
        error "eco1: no net at the meeting point $name ($leaf)"
      }
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] eco1_meeting_[llength $new_insts]]
      lappend new_insts $buffer
      [$buffer findITerm A] connect $released_net
      set net [odb::dbNet_create $block eco1_meeting_net_[llength $new_insts]]
      [$buffer findITerm X] connect $net
    }
    inverted {
      set inst [find_inst $first]
      if {$inst eq "NULL"} {
        error "eco1: $first is not in the released database"
      }
      set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] eco1_inverter_[llength $new_insts]]
      lappend new_insts $inverter
      [$inverter findITerm A] connect [[$inst findITerm $second] getNet]
      set net [odb::dbNet_create $block eco1_inverted_net_[llength $new_insts]]
      [$inverter findITerm Y] connect $net
    }
    port {
      set port [$block findBTerm $name]
      if {$port eq "NULL"} {
        error "eco1: no port $name in the released database"
      }
      set net [$port getNet]
    }
    tie {
      set tie [odb::dbInst_create $block [$db findMaster $first] eco1_tie_[llength $new_insts]]
      lappend new_insts $tie
      set net [odb::dbNet_create $block eco1_tie_net_[llength $new_insts]]
      [$tie findITerm $second] connect $net
    }
  }
  if {$net eq "NULL"} {
    error "eco1: no net at the meeting point $name ($leaf)"
  }
  dict set net_of $name $net
}

# CONES
set inst_of {}
dict for {name master_name} $gates {
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master eco1_[string trim $name _]]
  lappend new_insts $inst
  dict set inst_of $name $inst
}
foreach entry $gate_pins {
  lassign $entry name pin net_name
  if {![dict exists $net_of $net_name]} {
    dict set net_of $net_name [odb::dbNet_create $block eco1_net_[dict size $net_of]]
  }
  [[dict get $inst_of $name] findITerm $pin] connect [dict get $net_of $net_name]
}

# REGISTERS
set cut_nets {}
dict for {register net_name} $registers {
  set inst [find_inst $register]
  if {$inst eq "NULL"} {
    error "eco1: register $register is not in the released database"
  }
  set pin [$inst findITerm D]
  lappend cut_nets [$pin getNet]
  $pin disconnect
  $pin connect [dict get $net_of $net_name]
}

# SWEEP
# Released gates that drive only antenna diodes or nothing are removed, with their diodes, back to the
# registers, macros and ports.
proc readers {net} {
  set found 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne "NULL"
        && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr found
    }
  }
  return [expr {$found + [llength [$net getBTerms]]}]
}

set removed {}
set pending $cut_nets
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[readers $net]} {
    continue
  }
  set driver {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lappend diodes [$iterm getInst]
    }
  }
  if {[llength $driver] != 1 || [lsearch -exact $new_insts [lindex $driver 0]] >= 0} {
    continue
  }
  set driver [lindex $driver 0]
  set master [[$driver getMaster] getName]
  if {[regexp {^(sg13g2_s?df|sg13g2_dl|sg13g2_s?lgcp|sg13g2_tie|RM_IHPSG13)} $master]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  foreach inst [concat $driver $diodes] {
    lappend removed [string map {\\[ [ \\] ]} [$inst getName]]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
set unexpected [lmap name $removed {expr {[lsearch -exact $predicted_removed $name] < 0 ? $name : [continue]}}]
set missing [lmap name $predicted_removed {expr {[lsearch -exact $removed $name] < 0 ? $name : [continue]}}]
puts "eco1: [llength $removed] released cells removed, [llength $predicted_removed] predicted"
if {[llength $unexpected] || [llength $missing]} {
  error "eco1: the sweep differs from the prediction: removed [lrange $unexpected 0 9], kept [lrange $missing 0 9]"
}

# PLACEMENT
# A new cell starts near the cells that it shares nets with. Cells inside a cone have only new
# neighbours, so the starts are found by repeated averaging with the released cells fixed. Those starts
# crowd the cones into the registers' neighbourhood, and a route from there still had 1,501
# violations after its second pass. Global placement of the new cells alone spread them far enough to
# need 252 buffers, and giving them the sites of the removed cells sent some 1.5 mm east, where the
# route stalled at 500 violations on Metal4 beside the power straps. So the new cells are legalized near
# their starts with two sites of padding on each side, which leaves the router room between them,
# while every released cell is held FIRM.
set neighbours {}
foreach inst $new_insts {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  dict set neighbours $inst $found
}
# A changed register counts eight times among a cell's neighbours, so that the last gates of a cone
# stay beside the register they drive. Unweighted, a counter's last gate lay at the mean of far meeting
# points and drove 242 fF of wire to its register (record_eco1a).
set anchors [lmap name [dict keys $registers] {find_inst $name}]
set core [$block getCoreArea]
set position {}
foreach inst $new_insts {
  dict set position $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set pass 0} {$pass < 60} {incr pass} {
  set next {}
  foreach inst $new_insts {
    set x 0.0
    set y 0.0
    set count 0
    foreach other [dict get $neighbours $inst] {
      set weight 1
      if {[dict exists $position $other]} {
        lassign [dict get $position $other] nx ny
      } else {
        lassign [$other getLocation] nx ny
        if {[lsearch -exact $anchors $other] >= 0} {
          set weight 8
        }
      }
      set x [expr {$x + $weight * $nx}]
      set y [expr {$y + $weight * $ny}]
      incr count $weight
    }
    dict set next $inst [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : [dict get $position $inst]}]
  }
  set position $next
}

foreach inst $new_insts {
  lassign [dict get $position $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $released_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend locked $inst
  }
}

# REPAIR
# Only the new nets may be buffered or their cells resized: every released net and every released
# cell but the changed registers is dont_touch, so the repair cannot move the released design. The
# changed registers stay free, since a buffer in front of a pin needs its cell free too, and no larger
# scan flop may be used, so none is resized.
proc hold_released {hold} {
  global block released_places registers
  set free [lmap name [dict keys $registers] {find_inst $name}]
  foreach inst [$block getInsts] {
    if {[dict exists $released_places [$inst getName]] && [lsearch -exact $free $inst] < 0} {
      $inst setDoNotTouch $hold
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![string match eco1_* [$net getName]]} {
      $net setDoNotTouch $hold
    }
  }
}
set_dont_use {sg13g2_sdf* sg13g2_dfrbp*}
# The resynthesized cones were mapped for an 8 ns target without wires, and the counters' carry ran
# 0.75 ns past the period at placement in the first run on final_10, so setup is repaired on the new
# cells as it is on the released ones in placement. Only sizing is allowed: buffering, cloning and pin
# swaps reconnect released nets, which are dont_touch (ODB-0373).
hold_released 1
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.2 -skip_last_gasp -max_passes 200 -sequence "sizeup"
repair_timing -hold -hold_margin 0.05
hold_released 0

set_placement_padding -instances [lmap inst $new_insts {$inst getName}] -left 2 -right 2
detailed_placement
set_placement_padding -instances [lmap inst $new_insts {$inst getName}] -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released_places $name] && [dict get $released_places $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    puts "eco1: $name moved"
    incr moved
  }
}
if {$moved} {
  error "eco1: $moved released cells moved"
}

# ROUTING
# The diodes' own incremental route marks guides in gcells that the ECO left over by a track as
# congested, and the detailed router then refuses them (DRT-0352), so such guides are written again
# unmarked before each detailed route.
proc clear_congested_guides {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    set guides [$net getGuides]
    if {![llength [lmap guide $guides {expr {[$guide isCongested] ? 1 : [continue]}}]]} {
      continue
    }
    set saved [lmap guide $guides {list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isJumper] \
      [$guide isConnectedToTerm]}]
    $net clearGuides
    foreach entry $saved {
      lassign $entry layer via_layer box jumper to_term
      set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $to_term
    }
    incr cleared
  }
  return $cleared
}

# A net is routed again when one of its pins is new, gone or moved.
set changed 0
dict for {name pins} [net_pins] {
  if {![dict exists $released_pins $name] || [dict get $released_pins $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "eco1: $changed nets to route"
global_route -end_incremental -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $reports/eco1_congestion.rpt
puts "eco1: congested guides cleared on [clear_congested_guides] nets"
write_db $out/eco1_groute.odb
puts "reroute: wires of [release_rule_nets] nets with a non-default rule destroyed"
detailed_route -verbose 1 -output_drc $reports/eco1_drc.rpt -drc_report_iter_step 1

# ANTENNAS
for {set pass 0} {$pass < 3 && [check_antennas -report_file $reports/eco1_antennas.txt]} {incr pass} {
  grt::set_allow_congestion 1
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  puts "eco1: congested guides cleared on [clear_congested_guides] nets"
  reroute $reports/eco1_drc.rpt
}

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# FIGURES
estimate_parasitics -placement
report_stage eco1
check_patches $patch_nets eco1

# VIEWS
save_stage final
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_power.v
