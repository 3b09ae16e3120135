source flow/route_report_names.tcl
# ECO
# The repair runs in a session of its own on the routed database. Earlier versions ran in the detailed
# route stage's session, because a session that read the routed database back stopped the detailed router
# on pin stubs (DRT-1010, a non-orthogonal wire). Those stubs came from extract_parasitics, which
# rewrites every wire and drops the router's patches (see flow/extraction.tcl); extraction now runs
# apart, and the routed database is read back unchanged.
source flow/common.tcl
set ::clock_tree_built 1
load_stage droute
source flow/extraction.tcl
source flow/reroute.tcl
set block [ord::get_db_block]
set patch_nets [nets_with_patches]

# PARASITICS
# The routed wires are extracted with the kit's nominal rules, and capacitance is scaled by 1.12 at the
# slow corner and 0.88 at the fast one, as in the clock report. Nets that repair changes are estimated
# from placement, since the antenna diodes left guides that no longer reach every pin (RSZ-0074).
proc read_extracted {} {
  global reports
  extract_apart $reports/eco_nominal.spef
  set text [read [set file [open $reports/eco_nominal.spef]]]
  close $file
  # After run F's first round the extraction wrote the clock port's net with an empty connection list,
  # which the SPEF reader refuses. Such a net is named here with its connections in this session, and
  # left out of the SPEF, so that it is estimated from placement.
  set empty [regexp -all -inline {\n\*D_NET (\*[0-9]+) [^\n]*\n\*CONN\n\*CAP} $text]
  foreach {all id} $empty {
    set name $id
    regexp -line "^\\$id (\\S+)\$" $text -> name
    set net [[ord::get_db_block] findNet [string map {\\ ""} $name]]
    if {$net ne "NULL"} {
      puts "eco: $name has no connection in the SPEF; here it has [llength [$net getBTerms]] ports and [llength [$net getITerms]] pins, wire [$net getWire]"
    } else {
      puts "eco: $name has no connection in the SPEF and is not found here"
    }
    if {![regsub "\n\\*D_NET \\$id \[^\n\]*\n\\*CONN\n\\*CAP\n(\[^*\]\[^\n\]*\n)*\\*RES\n(\[^*\]\[^\n\]*\n)*\\*END\n" \
        $text "\n" text]} {
      error "eco: the SPEF entry of $name could not be removed"
    }
  }
  foreach corner {slow fast} {
    set file [open $reports/eco_$corner.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get {slow 1.12 fast 0.88} $corner] PF"]
    close $file
    read_spef -corner $corner $reports/eco_$corner.spef
  }
}
estimate_parasitics -placement
read_extracted
report_stage eco_before

# SNAPSHOT
# A net is rerouted when one of its pins is new, gone, resized or moved.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$inst getMaster] getName]/[[$iterm getMTerm] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# GUIDES
# The diodes' own incremental route marks every guide in a gcell that the ECO left over by a track as
# congested, and the detailed router then refuses all of them (DRT-0352, run C). The detailed router
# has just routed those gcells, so such guides are written again unmarked before each detailed route.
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

# ELECTRICAL
# repair_design judges each net that it could buffer on its own estimate of the wire, so a net whose
# route runs far round the macros keeps the slew or capacitance that extraction gives it: in run C the
# BIST address to the bank pins' buffers (a buf_4 at x = 556 um driving 9 loads out to x = 1,840 um,
# 2.87 ns against 2.51 ns at the slow corner) and a capture flop's output (459 fF against 300 fF).
# Here every pin that the extracted wires put over its slew or capacitance limit has its driver
# resized: a buffer or inverter to four times its drive or the largest there is, any other cell to
# its next drive. The nets of resized cells are routed again like any other changed net.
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

# A driver that is already the strongest cell is helped only by a buffer for its far loads. In run g16_d
# the BIST table address bit 4 ran from the sequencer at x = 212 um through a buf_16 to the pin buffers of
# the head, tail and deficit RAMs, out to x = 2,178 um, and its slew read 3.0 ns against 2.507 ns after
# every round. Loads more than 400 um from the driver now take a buf_8 of their own at their centroid.
proc split_far_loads {inst round} {
  set block [ord::get_db_block]
  set driver [$block findInst $inst]
  lassign [$driver getLocation] driver_x driver_y
  set output {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu 400]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {![llength $pin]} {
        error "eco round $round: no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] for the timer"
      }
      lappend far $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {![llength $far]} {
    return 0
  }
  set name "eco${round}_far_[string map {. _ [ _ ] _} $inst]"
  set x [ord::dbu_to_microns [expr {round($sum_x / [llength $far])}]]
  set y [ord::dbu_to_microns [expr {round($sum_y / [llength $far])}]]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $far -location [list $x $y] -buffer_name $name \
    -net_name ${name}_net
  return [llength $far]
}

proc fix_electrical {round} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      error "eco round $round: no pin $name in the electrical report"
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
  set resized 0
  foreach inst [dict keys $drivers] {
    set old [get_property [get_cells $inst] ref_name]
    set new [stronger_cell $old]
    if {$new eq ""} {
      puts "eco round $round: $inst ($old) has no stronger cell, [split_far_loads $inst $round] loads split off"
      continue
    }
    replace_cell [get_cells $inst] [lindex [get_lib_cells */$new] 0]
    puts "eco round $round: $inst $old -> $new"
    incr resized
  }
  puts "eco round $round: [dict size $drivers] drivers over a limit, $resized resized"
}

# CLOCK DRIVERS OUTSIDE THE TREE
# Synthesis gives the TAP's falling-edge flops their clock through an sg13g2_inv_1, and no stage resizes
# it: on runs g16_f, v102_a and v111_a its 8 clock pins read 154.9 to 160.8 ps of slew at the typical
# corner, against the 150 ps limit of sign-off's clock check. Every inverter or buffer of drive 1 or 2
# whose output reaches a register's clock pin is therefore made an sg13g2_inv_4 or sg13g2_buf_4.
proc strengthen_clock_drivers {round} {
  set resized 0
  set nets {}
  foreach pin [all_registers -clock_pins] {
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  foreach net [dict keys $nets] {
    foreach driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"] {
      set inst [get_cells -of_objects $driver]
      set old [get_property $inst ref_name]
      if {[regexp {^sg13g2_(inv|buf)_[12]$} $old -> base]} {
        replace_cell $inst [lindex [get_lib_cells */sg13g2_${base}_4] 0]
        puts "eco round $round: clock driver [get_full_name $inst] $old -> sg13g2_${base}_4 on $net"
        incr resized
      }
    }
  }
  puts "eco round $round: $resized clock drivers outside the tree resized"
}

# PLACEMENT OF CHANGED CELLS
# Only new and resized cells are legalized; every other cell keeps its site, so that its nets keep their
# wires. detailed_placement sees the unchanged cells as LOCKED, and they are PLACED again after it.
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc place_changed_cells {round before} {
  set locked {}
  set moving 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      incr moving
    }
  }
  puts "eco round $round: $moving new or resized cells legalized, [llength $locked] cells held"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# SLOW STAGES
# Setup repair judges a resized cell's nets on placement estimates, so on extracted wires it keeps
# drivers that are too small for their routed load. In run v102_b it resized 6 cells in the first round
# and read +0.107 ns, and the round's extraction read -0.421 ns on a path through a flop of drive 1
# on 0.230 pF (1.45 ns of slew), a buf_2 on 0.393 pF and the nand3_1 behind it (1.25 and 0.75 ns).
# So on the extracted wires, after the round's repair_design and before its other repairs, every driver
# on a path with less than 0.1 ns of setup slack whose output slew exceeds 0.6 ns at the slow corner is
# made stronger, as the electrical repair does it. Resizing ahead of repair_design stopped it with
# EST-0104 (inconsistent parasitics state) in run v102_b.
# A slow driver that is already the strongest cell of its kind (nand3_1, o21ai_1, nor2_2 and other
# gates with no larger drive here) takes a buf_8 beside it for all its loads, so that the buffer drives
# the routed wire.
proc buffer_slow_stage {inst round} {
  set driver [[ord::get_db_block] findInst $inst]
  if {$driver eq "NULL"} {
    return 0
  }
  set output {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq ""} {
    return 0
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {![llength $pin]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
    if {[llength $pin] != 1} {
      return 0
    }
    lappend loads $pin
  }
  if {![llength $loads] || [llength [[$output getNet] getBTerms]]} {
    return 0
  }
  lassign [$driver getLocation] x y
  set name "eco${round}_slow_[string map {. _ [ _ ] _} $inst]"
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
  return [llength $loads]
}

proc upsize_slow_stages {round} {
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -slack_max 0.1 -corner slow \
    -format full -fields {fanout cap slew} -digits 3
  set text [sta::redirect_string_end]
  set drivers {}
  set stages 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s+[0-9]+\s+([0-9.]+)\s+([0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ [v^] (\S+)/[A-Z0-9_]+ \((\S+)\)$} \
        $line -> cap slew delay inst cell]} {
      continue
    }
    incr stages
    if {$slew > 0.6} {
      dict set drivers $inst $cell
    }
  }
  if {!$stages} {
    puts "eco round $round: no path under 0.1 ns of setup slack"
    return
  }
  set resized 0
  dict for {inst cell} $drivers {
    set name [string map {\\ ""} $inst]
    set new [stronger_cell $cell]
    if {$new eq ""} {
      puts "eco round $round: slow stage $name ($cell) has no stronger cell, [buffer_slow_stage $name $round] loads buffered"
      continue
    }
    set cells [get_cells -quiet $name]
    if {![llength $cells]} {
      set cells [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $cells] != 1} {
      puts "eco round $round: slow stage $name is not one cell for the timer, left as it is"
      continue
    }
    replace_cell $cells [lindex [get_lib_cells */$new] 0]
    puts "eco round $round: slow stage $name $cell -> $new"
    incr resized
  }
  puts "eco round $round: $stages stages on paths under 0.1 ns, [dict size $drivers] over 0.6 ns of slew, $resized resized"
}

# ROUTING A ROUND
# flow/reroute.tcl destroys and routes again the wires of every net with the tree's non-default rule
# before each detailed route. In the first round of run v102_b that put the net from clock_tap_upper to
# the banks' balance chains on a detour (0.162 to 0.416 pF), the banks' clock came 0.364 ns late, and
# hold at their data pins fell from -0.010 to -0.255 ns. A round's detailed route therefore keeps every
# wire that it did not destroy itself. A tree net that the router leaves open is found in the reconnect
# stage's extraction, which takes its wire back from the routed database.
proc route_round {drc_report} {
  detailed_route -verbose 1 -output_drc $drc_report
}

# ROUNDS
# A changed net is estimated from placement until it is routed, which reads short where the route runs
# around a macro. In runs g16_f, v102_a and v111_a a first round that buffered for setup went from the
# extracted -0.724, -0.113 and -0.406 ns to -0.984, -0.550 and -0.735 ns once its nets were routed, and a
# second round that only resized cells and swapped pins recovered 0.14 to 0.47 ns of that. Setup repair
# therefore only resizes and swaps pins, with a margin of 0.1 ns for the nets that it estimates, and
# repeats on the extracted wires of the round before. Buffers come only from repair_design, from the
# electrical repair and from hold repair. repair_design opens every round: in run v102_b a second round
# that resized drivers without it first stopped setup repair with EST-0104 (inconsistent parasitics
# state). Hold repair runs in every round after the setup repair: in
# v102_a and v111_a the resizing round after the first hold repair left -0.030 ns at a macro data pin.
proc eco_round {round kind} {
  global reports block
  set before [net_pins]
  set masters [cell_masters]
  global_route -start_incremental
  if {$kind eq "timing"} {
    repair_design -slew_margin 10 -cap_margin 10
    upsize_slow_stages $round
    if {$round == 1} {
      strengthen_clock_drivers $round
    }
    fix_electrical $round
    repair_timing -setup -skip_last_gasp -skip_buffer_removal -skip_buffering -skip_gate_cloning -max_passes 200 \
      -setup_margin 0.1
    unset_dont_use sg13g2_dlygate*
    repair_timing -hold -hold_margin 0.03 -max_buffer_percent 5
    set_dont_use sg13g2_dlygate*
  } else {
    fix_electrical $round
  }
  place_changed_cells $round $masters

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
  puts "eco round $round: $changed nets to route again"
  global_route -end_incremental -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $reports/eco_congestion_$round.rpt
  puts "eco round $round: congested guides cleared on [clear_congested_guides] nets"
  route_round $reports/eco_drc.rpt

  # One antenna repair left 6 nets over the ratio in run C, so it is repeated while any remain.
  for {set pass 0} {$pass < 3 && [check_antennas -report_file $reports/eco_antennas.txt]} {incr pass} {
    grt::set_allow_congestion 1
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    puts "eco round $round: congested guides cleared on [clear_congested_guides] nets"
    route_round $reports/eco_drc.rpt
  }
  estimate_parasitics -placement
  read_extracted
  report_stage eco_$round
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 3 > $reports/eco_$round.hold.txt
}

# The electrical checks of the rounds keep 10% of the library's slew limit (2.507 ns at the slow corner)
# in hand: the BIST table address pins that the last round of run g16_f left within the limit read up
# to 2.598 ns in sign-off's extraction (so_g16_f).
set_max_transition 2.256 [current_design]
proc electrical_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  return [llength [regexp -all -inline -line {\(VIOLATED\)} $text]]
}

# A fanout limit of 6 here, to keep two loads free for antenna diodes, buffered 5,058 nets in run F's
# first attempt and left 905 endpoints failing setup, so the library's limit of 8 stands; the second
# round repairs any driver that the diodes take past it.
set_thread_count 8
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
# Buffers of drive 2 are kept out as well. In the first round of run v102_b, repair_design mended the
# fanout that the antenna diodes had added with buf_2 cells, which then drove 0.23 to 0.25 pF on the
# worst path (fanout28918 and fanout28860, -0.337 ns). Without buf_2, repair_design took the delay cell
# sg13g2_dlygate4sd3_1 for that fanout (1.5 ns a stage, -1.370 ns), so the delay cells are free only
# for hold repair.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}

# Timing rounds repeat, at most three, until the extracted wires leave no setup or hold miss, or until a
# round from the second on leaves the worst setup slack no better than the round before did.
set round 0
set last_wns [worst_slack -max]
while {$round < 3} {
  incr round
  eco_round $round timing
  set wns [worst_slack -max]
  set hold [worst_slack -min]
  puts "eco round $round: setup [format %.3f $wns] ns, hold [format %.3f $hold] ns, before [format %.3f $last_wns] ns"
  if {($wns >= 0 && $hold >= 0) || ($round >= 2 && $wns <= $last_wns)} {
    break
  }
  set last_wns $wns
}

# The last antenna pass of a round hangs diodes after its electrical repair. In run F they left one
# diode's input at 2.603 ns against 2.507 ns and one buffer at 670.6 fF against 600 fF at sign-off
# (signoff_f). While the extracted wires put any pin over its slew or capacitance limit, a further
# round resizes those drivers alone and routes their nets again, at most twice. What is left after that
# is listed here and left to sign-off's electrical check.
for {set electrical 0} {[set violations [electrical_violations]] > 0} {incr electrical} {
  puts "eco: $violations pins over a slew or capacitance limit after round $round"
  if {$electrical >= 2} {
    report_check_types -max_slew -max_capacitance -violators
    break
  }
  incr round
  eco_round $round electrical
}

# FIGURES
report_stage eco

global_connect
check_patches $patch_nets eco
save_stage eco
