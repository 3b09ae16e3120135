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
# Where a cone reads a register, macro or port, or a net proved equal to a released one, it takes that
# pin's net in the released database through one buffer for each released net, and a net proved equal
# to a released one inverted through one inverter: behind that buffer where the net is also read as it
# is, and on the released net itself where it is read only inverted. The released net thus gains one
# load, and the repair can buffer the new side: read directly, registers' outputs took up to 11 loads
# and 3.5 ns of slew in record_eco1a, which the repair could not mend on dont_touch nets, and a net that
# took a buffer and an inverter of its own went over the fanout limit in record_eco1b. Each constant
# gets a tie cell.
set new_insts {}
set net_of {}
set buffered {}
set inverted_of {}
proc released_net {inst pin name leaf} {
  if {$inst eq "NULL"} {
    error "eco1: the cell of the meeting point $name ($leaf) is not in the released database"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: no net at the meeting point $name ($leaf)"
  }
  return $net
}
proc meeting_cell {kind released_net} {
  global block db new_insts buffered inverted_of
  set store [dict get {buffer buffered inverter inverted_of} $kind]
  if {![dict exists [set $store] $released_net]} {
    if {$kind eq "buffer"} {
      set cell [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] eco1_meeting_[llength $new_insts]]
      set input $released_net
      set output X
    } else {
      set cell [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] eco1_inverter_[llength $new_insts]]
      set input [expr {[dict exists $buffered $released_net] ? [dict get $buffered $released_net] : $released_net}]
      set output Y
    }
    lappend new_insts $cell
    [$cell findITerm A] connect $input
    set net [odb::dbNet_create $block eco1_${kind}_net_[llength $new_insts]]
    [$cell findITerm $output] connect $net
    dict set $store $released_net $net
  }
  return [dict get [set $store] $released_net]
}
# Plain meeting points first, so that an inverted one on the same net finds its buffer.
set ordered [concat [dict filter $leaves script {name leaf} {expr {[lindex $leaf 0] ne "inverted"}}] \
  [dict filter $leaves script {name leaf} {expr {[lindex $leaf 0] eq "inverted"}}]]
dict for {name leaf} $ordered {
  lassign $leaf kind first second
  switch -- $kind {
    pin {
      set net [meeting_cell buffer [released_net [find_inst $first] $second $name $leaf]]
    }
    inverted {
      set net [meeting_cell inverter [released_net [find_inst $first] $second $name $leaf]]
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

# FANOUT
# A released net keeps at most the library's fanout of 8 loads. Where its meeting buffer makes it nine
# (a register that no buffered copy of stands in for, listed by the cones), the buffer takes over the
# scan data input that the register feeds, whose shift path then passes the buffer too.
set moved_loads 0
dict for {released_net net} $inverted_of {
  if {![dict exists $buffered $released_net]
      && [llength [lmap iterm [$released_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] > 8} {
    error "eco1: [$released_net getName] is read only inverted and has more than 8 loads"
  }
}
dict for {released_net net} $buffered {
  set loads [lmap iterm [$released_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= 8} {
    continue
  }
  set scan_inputs [lmap iterm $loads {expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]}}]
  if {![llength $scan_inputs]} {
    error "eco1: [$released_net getName] has [llength $loads] loads and no scan data input to move"
  }
  set iterm [lindex $scan_inputs 0]
  $iterm disconnect
  $iterm connect $net
  puts "eco1: [[$iterm getInst] getName]/SCD moves from [$released_net getName] to its meeting buffer"
  incr moved_loads
}
puts "eco1: $moved_loads scan inputs moved behind meeting buffers"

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
  global released_pins
  foreach net [$block getNets] {
    if {![$net isSpecial] && [dict exists $released_pins [$net getName]]} {
      $net setDoNotTouch $hold
    }
  }
}
set_dont_use {sg13g2_sdf* sg13g2_dfrbp*}

# The new cells are legalized first and repaired where they then stand. In eco1_h the repair ran on the
# averaged starts, where a cone's cells lay on top of each other, and legalization then carried some up
# to 207 um away: a decode inverter that the repair had judged short drove 250 fF at sign-off and set
# the worst path (-5.386 ns, record_eco1b). Each round repairs and legalizes again, so that the buffers
# that a round adds are placed before the next one judges the nets.
proc legalize {} {
  global new_insts
  set names [lmap inst $new_insts {$inst getName}]
  set_placement_padding -instances $names -left 2 -right 2
  detailed_placement
  set_placement_padding -instances $names -left 0 -right 0
}

# The resynthesized cones were mapped for an 8 ns target without wires, and the counters' carry ran
# 0.75 ns past the period at placement in the first run on final_10, so setup is repaired on the new
# cells as it is on the released ones in placement. Only sizing is allowed: buffering, cloning and pin
# swaps reconnect released nets, which are dont_touch (ODB-0373).
# The new nets route through a design that is already routed, and around the drop counters they take
# long detours: in eco1_j the extracted wire capacitance of the new nets was 1.24 times the placement
# estimate on the median and 3.1 times at the 90th percentile, and a counter's carry chain of new
# nand2_1 and nor2_1 gates, each driving 60 to 94 fF where 20 fF was estimated, missed setup by 3.2 ns
# with slews of 0.5 to 1.15 ns at each stage. Judging every wire at three times the estimate (eco1_k)
# put 14,710 released endpoints below zero, so the repair could not tell the new paths from them. So
# the repair holds the new nets to a slew of 0.5 ns, a fifth of the library's limit, on the global
# route's guides and on the extracted wires: a driver whose routed wire is long is sized up or buffered
# even where the period would allow it. The limit is set in this session only; the views and sign-off
# read the constraints of constraints/. At placement the library's limit stands: in eco1_l and eco1_m
# the tighter limit there added 75 buffers on estimates that the guides then overruled.
proc repair_slew {limit} {
  set_max_transition $limit [current_design]
}
set eco_slew 0.5
set library_slew 2.5074
legalize
for {set round 1} {$round <= 1} {incr round} {
  hold_released 1
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.2 -skip_last_gasp -max_passes 200 -sequence "sizeup"
  repair_timing -hold -hold_margin 0.05
  hold_released 0
  legalize
  estimate_parasitics -placement
  puts "eco1: placement round $round"
  report_worst_slack -max
  report_worst_slack -min
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

proc check_moved {} {
  global block released_places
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
}
check_moved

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

# GLOBAL ROUTE REPAIR
# The placement estimate cannot see the detours that the new nets take round the released wires: the
# repair of eco1_l held every new net under 0.5 ns of slew by that estimate, and extracted, the same
# nets read up to 100 fF and setup missed by 2.7 ns. So the new nets are repaired again on the global
# route's guides, which take the detours (estimate_parasitics -global_routing), as the released flow
# repairs at global route, and the repaired cells are legalized and their nets routed again, twice.
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -global_routing
  puts "eco1: global route round $round"
  report_worst_slack -max
  report_worst_slack -min
  foreach inst $locked {
    $inst setPlacementStatus FIRM
  }
  hold_released 1
  repair_slew $eco_slew
  repair_design -slew_margin 20 -cap_margin 20
  repair_slew $library_slew
  repair_timing -setup -setup_margin 0.5 -skip_last_gasp -max_passes 200 -sequence "sizeup"
  repair_timing -hold -hold_margin 0.05
  hold_released 0
  global_route -start_incremental
  legalize
  global_route -end_incremental -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $reports/eco1_congestion_gr$round.rpt
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  check_moved
}
estimate_parasitics -global_routing
puts "eco1: after the global route repair"
report_worst_slack -max
report_worst_slack -min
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

# EXTRACTED ROUNDS
# The repair above judged the new nets by their placement estimate. As in the released ECO stage, the
# routed wires are now extracted with the kit's nominal rules (capacitance scaled by 1.12 at the slow
# corner and 0.88 at the fast one, as in the clock report), and while a pin is over its slew or
# capacitance limit or setup misses, a round repairs the new cells on those figures and routes their
# nets again, at most twice.
proc read_extracted {round} {
  global reports
  extract_apart $reports/eco1_nominal_$round.spef
  set text [read [set file [open $reports/eco1_nominal_$round.spef]]]
  close $file
  foreach corner {slow fast} {
    set file [open $reports/eco1_${corner}_$round.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get {slow 1.12 fast 0.88} $corner] PF"]
    close $file
    read_spef -corner $corner $reports/eco1_${corner}_$round.spef
  }
}

proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      dict set pins $name 1
    }
  }
  return [dict keys $pins]
}

# A buffer or inverter goes to four times its drive or the largest there is, any other cell to its
# next drive, as in the released ECO stage. Only new cells are resized.
proc stronger_cell {name} {
  if {![regexp {^(.*)_([0-9]+)$} $name -> base size]} {
    return ""
  }
  set sizes {}
  foreach cell [get_lib_cells */${base}_*] {
    set cell_name [get_property $cell name]
    if {[regexp "^${base}_(\[0-9\]+)\$" $cell_name -> other] && $other > $size && $cell_name ne "sg13g2_buf_1"} {
      lappend sizes $other
    }
  }
  if {![llength $sizes]} {
    return ""
  }
  set sizes [lsort -integer -unique $sizes]
  set pick [lindex $sizes 0]
  if {[regexp {^sg13g2_(buf|inv)$} $base]} {
    foreach other $sizes {
      if {$other <= 4 * $size} {
        set pick $other
      }
    }
  }
  return ${base}_$pick
}

proc fix_electrical {round} {
  global released_places
  set drivers {}
  foreach name [electrical_violators] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      error "eco1 round $round: no pin $name in the electrical report"
    }
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    }
    foreach d $driver {
      dict set drivers [get_full_name [get_cells -of_objects $d]] 1
    }
  }
  foreach inst [dict keys $drivers] {
    if {[dict exists $released_places [[sta::sta_to_db_inst [get_cells $inst]] getName]]} {
      puts "eco1 round $round: $inst is a released cell and is not resized"
      continue
    }
    set old [get_property [get_cells $inst] ref_name]
    set new [stronger_cell $old]
    if {$new eq ""} {
      puts "eco1 round $round: $inst ($old) has no stronger cell"
      continue
    }
    replace_cell [get_cells $inst] [lindex [get_lib_cells */$new] 0]
    puts "eco1 round $round: $inst $old -> $new"
  }
}

proc route_changed {before tag} {
  global block reports
  set changed 0
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  puts "eco1 $tag: $changed nets to route again"
  global_route -end_incremental -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $reports/eco1_congestion_$tag.rpt
  puts "eco1 $tag: congested guides cleared on [clear_congested_guides] nets"
  reroute $reports/eco1_drc.rpt
  for {set pass 0} {$pass < 3 && [check_antennas -report_file $reports/eco1_antennas.txt]} {incr pass} {
    grt::set_allow_congestion 1
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    puts "eco1 $tag: congested guides cleared on [clear_congested_guides] nets"
    reroute $reports/eco1_drc.rpt
  }
}

for {set round 1} {1} {incr round} {
  estimate_parasitics -placement
  read_extracted $round
  set violators [electrical_violators]
  set slack [worst_slack -max]
  puts "eco1: extracted round $round: [llength $violators] pins over a slew or capacitance limit, worst setup slack [format %.3f $slack] ns"
  report_worst_slack -min
  if {(![llength $violators] && $slack >= 0) || $round > 2} {
    break
  }
  set before [net_pins]
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[dict exists $released_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
  hold_released 1
  repair_slew $eco_slew
  repair_design -slew_margin 10 -cap_margin 10
  repair_slew $library_slew
  fix_electrical $round
  repair_timing -setup -setup_margin 0.1 -skip_last_gasp -max_passes 200 -sequence "sizeup"
  repair_timing -hold -hold_margin 0.02
  hold_released 0
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  check_moved
  route_changed $before round_$round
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
