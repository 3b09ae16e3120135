source flow/common.tcl
load_stage place

set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $dont_use_cells

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

# FLOORPLAN BY QUERY
set core [$block getCoreArea]
set banks {}
set control {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match u_bank* [$inst getName]]} {
    lappend banks [$inst getBBox]
  } else {
    lappend control [$inst getBBox]
  }
}
set block_left [tcl::mathfunc::min {*}[lmap box $banks {microns [$box xMin]}]]
set block_right [tcl::mathfunc::max {*}[lmap box $banks {microns [$box xMax]}]]
set block_bottom [tcl::mathfunc::min {*}[lmap box $banks {microns [$box yMin]}]]
set control_top [tcl::mathfunc::max {*}[lmap box $control {microns [$box yMax]}]]
set control_bottom [tcl::mathfunc::min {*}[lmap box $control {microns [$box yMin]}]]

# The seam is the widest gap between bank columns, and the two channels are the gaps between bank
# rows that are wider than the back-to-back spacing.
set west_edges [lsort -real -unique [lmap box $banks {microns [$box xMax]}]]
set east_edges [lsort -real -unique [lmap box $banks {microns [$box xMin]}]]
set seam_left [lindex $west_edges 0]
set seam_right [lindex $east_edges end]
set seam_x [expr {($seam_left + $seam_right) / 2}]
set row_tops [lsort -real -unique [lmap box $banks {microns [$box yMax]}]]
set row_bottoms [lsort -real -unique [lmap box $banks {microns [$box yMin]}]]
set channels {}
foreach top $row_tops {
  foreach bottom $row_bottoms {
    if {$bottom - $top > 40.0 && $bottom - $top < 200.0} {
      lappend channels [list $top $bottom]
    }
  }
}
if {[llength $channels] != 2 || $seam_right - $seam_left < 20.0} {
  error "expected two channels and a seam in the bank block, found [llength $channels] channels"
}

# TRUNK PATH
# The trunk runs north from the clock pin along the west edge to the middle of the logic band, east
# along the band to the seam, and north again to the root just south of the bank block. Every corner
# of the path lies over rows, so that each of its buffers has a site.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set trunk_x [expr {max($pin_x, [microns [$core xMin]] + 10.0)}]
set band_y [expr {($control_top + $block_bottom) / 2}]
set root_y [expr {$block_bottom - 20.0}]
set path [list [list $pin_x $pin_y] [list $trunk_x $band_y] [list $seam_x $band_y] [list $seam_x $root_y]]

proc path_point {path distance} {
  for {set leg 1} {$leg < [llength $path]} {incr leg} {
    lassign [lindex $path [expr {$leg - 1}]] x0 y0
    lassign [lindex $path $leg] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length || $leg == [llength $path] - 1} {
      set fraction [expr {$length > 0 ? min(1.0, $distance / $length) : 0.0}]
      return [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $length}]
  }
}

# Buffers snap to the nearest site of the nearest row segment, and take the row's orientation. Rows
# are cut around the macros, so one height can hold several segments.
proc place_buffer {inst x y} {
  set block [ord::get_db_block]
  set target_x [dbu $x]
  set target_y [dbu $y]
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set column_x [expr {max([$box xMin], min([$box xMax] - $width, $target_x))}]
    set distance [expr {abs($column_x - $target_x) + abs([$box yMin] - $target_y + [$box dy] / 2)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $row $column_x]
    }
  }
  lassign $best distance row column_x
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set column [expr {([$box xMin] + $site * round(($column_x - [$box xMin]) / double($site)))}]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {min($column, [$box xMax] - $width)}] [$box yMin]
  $inst setPlacementStatus PLACED
}

proc add_buffer {name master_name x y input_net} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  place_buffer $inst $x $y
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# TRUNK BUFFERS
# One buffer sits at the pin, so that the port drives almost no wire, and the rest are spread evenly
# up to the root.
set trunk_step 500.0
set trunk_cell sg13g2_buf_16
set path_length 0.0
for {set leg 1} {$leg < [llength $path]} {incr leg} {
  lassign [lindex $path [expr {$leg - 1}]] x0 y0
  lassign [lindex $path $leg] x1 y1
  set path_length [expr {$path_length + abs($x1 - $x0) + abs($y1 - $y0)}]
}
set stages [expr {int(ceil($path_length / $trunk_step))}]
set clock_net [$block findNet clk]
set sinks [$clock_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}
set trunk_nets {}
set net $clock_net
for {set stage 0} {$stage <= $stages} {incr stage} {
  set distance [expr {$stage == 0 ? 20.0 : $stage * $path_length / $stages}]
  lassign [path_point $path $distance] x y
  set net [add_buffer "clock_trunk_$stage" $trunk_cell $x $y $net]
  lappend trunk_nets $net
}
set root_net $net

# TAPS
# The root feeds one tap in each region of the floorplan: the ingress column west of the bank block,
# the egress column east of it, the band south of it on either side of the seam, and each channel.
# Each sink joins the tap of its region, and the tap sits near the middle of its sinks. The channel
# taps are reached up the seam, which has no rows, so the upper channel's feed is repeated in the
# lower channel.
set tap_cell sg13g2_buf_16
set lower_channel [lindex [lsort -real -index 0 $channels] 0]
set upper_channel [lindex [lsort -real -index 0 $channels] 1]
set regions {west east southwest southeast lower upper strip}

# The strip south of the control row is a region of its own. Sharing a tree with the band north of the
# row, its leaves were fed around a RAM and arrived 0.4 ns after the mean.
proc region_of {x y} {
  global lower_channel upper_channel block_left block_right block_bottom seam_x control_bottom
  if {$y < $control_bottom} {
    return strip
  }
  if {$y < $block_bottom} {
    return [expr {$x < $seam_x ? "southwest" : "southeast"}]
  }
  if {$x < $block_left} {
    return west
  }
  if {$x > $block_right} {
    return east
  }
  foreach name {lower upper} channel [list $lower_channel $upper_channel] {
    lassign $channel bottom top
    if {$y >= $bottom - 1.0 && $y <= $top + 1.0} {
      return $name
    }
  }
  error "clock sink at $x $y lies in no region"
}

foreach region $regions {
  set members($region) {}
  set sum_x($region) 0.0
  set sum_y($region) 0.0
}
set macro_pins {}
foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict lappend macro_pins [$iterm getInst] $iterm
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set region [region_of [microns $x] [microns $y]]
  lappend members($region) $iterm
  set sum_x($region) [expr {$sum_x($region) + [microns $x]}]
  set sum_y($region) [expr {$sum_y($region) + [microns $y]}]
}

# A buffer that would land on a macro or its halo moves to the nearest free edge.
set keep_out 25.0
proc free_point {x y} {
  global banks control keep_out
  foreach box [concat $banks $control] {
    set left [expr {[microns [$box xMin]] - $keep_out}]
    set right [expr {[microns [$box xMax]] + $keep_out}]
    set bottom [expr {[microns [$box yMin]] - $keep_out}]
    set top [expr {[microns [$box yMax]] + $keep_out}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
        [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# Feeds run from the root along the band, then north or south to the tap, repeated every trunk step.
proc add_feed {name x y input_net {start {}}} {
  global seam_x root_y trunk_step tap_cell trunk_nets
  if {$start eq {}} {
    set start [list $seam_x $root_y]
  }
  lassign $start start_x start_y
  set path [list $start [list $x $start_y] [list $x $y]]
  set length [expr {abs($x - $start_x) + abs($y - $start_y)}]
  set repeaters [expr {int(ceil($length / $trunk_step)) - 1}]
  set net $input_net
  for {set stage 1} {$stage <= $repeaters} {incr stage} {
    lassign [free_point {*}[path_point $path [expr {$stage * $length / ($repeaters + 1)}]]] px py
    set net [add_buffer "${name}_feed_$stage" $tap_cell $px $py $net]
    lappend trunk_nets $net
  }
  set net [add_buffer $name $tap_cell $x $y $net]
  lappend trunk_nets $net
  return $net
}

set lower_y [expr {([lindex $lower_channel 0] + [lindex $lower_channel 1]) / 2}]
set upper_y [expr {([lindex $upper_channel 0] + [lindex $upper_channel 1]) / 2}]
set tap(lower) [add_buffer clock_tap_lower $tap_cell $seam_x [expr {$lower_y - 10.0}] $root_net]
set feed [add_buffer clock_tap_upper_feed $tap_cell $seam_x [expr {$lower_y + 10.0}] $root_net]
set tap(upper) [add_buffer clock_tap_upper $tap_cell $seam_x $upper_y $feed]
lappend trunk_nets $tap(lower) $feed $tap(upper)
foreach region {west east southwest southeast} {
  set count [llength $members($region)]
  lassign [free_point [expr {$sum_x($region) / $count}] [expr {$sum_y($region) / $count}]] x y
  set tap($region) [add_feed clock_tap_$region $x $y $root_net]
}

# The strip lies along the south edge next to the clock pin, so its feed leaves the trunk at the pin's
# buffer. Fed from the root through a gap in the control row, it was the latest branch by 0.3 ns.
set count [llength $members(strip)]
lassign [free_point [expr {$sum_x(strip) / $count}] [expr {$sum_y(strip) / $count}]] x y
lassign [path_point $path 20.0] start_x start_y
set tap(strip) [add_feed clock_tap_strip $x $y [lindex $trunk_nets 0] [list $start_x $start_y]]

foreach region $regions {
  foreach iterm $members($region) {
    $iterm connect $tap($region)
  }
  puts "tap $region sinks [llength $members($region)]"
}

# TRUNK RULE
# The trunk carries the whole core clock over long wires, so it gets double width and spacing
# against coupling and electromigration.
set trunk_layers {Metal2 Metal3 Metal4 Metal5}
create_ndr -name clock_trunk \
  -width [concat {*}[lmap layer $trunk_layers {list $layer 0.40}]] \
  -spacing [concat {*}[lmap layer $trunk_layers {list $layer 0.42}]]
foreach net [concat [list $clock_net] $trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# TREE
# IHP's Liberty allows a fanout of 8 on clock nets too, so clusters hold at most 8 sinks. The tree is
# built below the taps and below every clock gate, and for the register clock and TCK from their
# ports. The trunk keeps its own rule, so the tree builder applies none.
set tree_nets [lmap region $regions {set tap($region)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
lappend tree_nets [$block findNet reg_clk] [$block findNet tck]
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}] " "] \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 500 -obstruction_aware -apply_ndr none -repair_clock_nets

# STRIP TREE
# The tree builder put ten buffers of the strip's tree between the tail and head RAMs, so their nets
# crossed the control row twice. Routed around the RAMs, the leaves below them came 0.18 ns later than
# estimated and held the latest sinks of final_9. Such buffers move south into the strip at the same x.
set strip_y [expr {$sum_y(strip) / [llength $members(strip)]}]
set pending [list $tap(strip)]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set output [[$iterm getInst] findITerm X]
    if {![$iterm isInputSignal] || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set location [[$iterm getInst] getLocation]
    if {[microns [lindex $location 1]] > $control_bottom} {
      place_buffer [$iterm getInst] [microns [lindex $location 0]] $strip_y
    }
    lappend pending [$output getNet]
  }
}

# SINKS ON BRANCH NETS
# The tree builder left some sinks, lockup latches most of all, on nets that also drive buffers of the
# tree. There they took the slew of a long branch wire (199 ps against 150 ps at the typical corner in
# signoff_b), so each moves to the nearest leaf net of its own tree.
set moved_sinks 0
foreach root $tree_nets {
  if {$root eq "NULL"} {
    continue
  }
  set leaves {}
  set strays {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set buffers {}
    set sinks_here {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm X] ne "NULL"} {
        if {[[$inst findITerm X] getNet] ne "NULL"} {
          lappend buffers [[$inst findITerm X] getNet]
        }
      } elseif {[$inst findITerm GCLK] eq "NULL"} {
        lappend sinks_here $iterm
      }
    }
    if {[llength $buffers]} {
      lappend pending {*}$buffers
      lappend strays {*}$sinks_here
    } elseif {[llength $sinks_here]} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [$iterm getAvgXY] found x y
          lappend leaves [list $net $x $y]
        }
      }
    }
  }
  foreach iterm $strays {
    lassign [$iterm getAvgXY] found x y
    set best {}
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
    if {$best ne {}} {
      $iterm disconnect
      $iterm connect [lindex $best 1]
      incr moved_sinks
    }
  }
}
puts "clock sinks moved from branch nets to leaves: $moved_sinks"

# CLOCK FANOUT
# The tree builder's upper levels drove up to 16 buffers, twice the fanout that IHP's Liberty allows,
# and those stages were the slowest of the tree. Loads are cut into groups of at most 8 from west to
# east, and each group past the first gets a copy of the buffer at its own centre.
set fanout_limit 8
set split_buffers 0
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {![string match clkbuf_* [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / double($fanout_limit)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set group 1} {$group < $groups} {incr group} {
    set group_loads [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap load $group_loads {lindex $load 0}]] / [llength $group_loads]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap load $group_loads {lindex $load 1}]] / [llength $group_loads]}]
    set net [add_buffer "[$inst getName]_split_$group" [[$inst getMaster] getName] [microns $centre_x] \
      [microns $centre_y] [[$inst findITerm A] getNet]]
    foreach load $group_loads {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    incr split_buffers
  }
}
puts "clock fanout: $split_buffers buffers added"

# MACRO CLOCKS
# The tree builder gives the SRAMs a shallow tree of their own, which clocked them 0.4 ns ahead of
# the registers. Each macro gets one buffer at its clock pins instead, fed from the tap of its
# region, and is balanced below.
dict for {macro pins} $macro_pins {
  set pin_x 0.0
  set pin_y 0.0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set pin_x [expr {$pin_x + [microns $x]}]
    set pin_y [expr {$pin_y + [microns $y]}]
  }
  set x [expr {$pin_x / [llength $pins]}]
  set y [expr {$pin_y / [llength $pins]}]
  set region [region_of {*}[free_point $x $y]]
  set name "clock_macro_[string map {. _} [string trimleft [lindex [split [$macro getName] .] 0] u_]]"
  set net [add_buffer $name sg13g2_buf_8 {*}[free_point $x $y] $tap($region)]
  foreach iterm $pins {
    $iterm connect $net
  }
}

# BALANCE
# Each branch below a tap (a tree of the tree builder, or a macro buffer) is measured at the slow
# corner, and branches that arrive early get buffers in series at their head until the middle of
# their earliest and latest sink is within half a buffer of the latest branch. Skew is the spread of
# the extremes, and balancing the branches' mean arrivals left them 0.685 ns apart on final_5. The
# tree builder balances only within a tap.
set_propagated_clock [all_clocks]
set clock_fall [sta::time_sta_ui [[get_clocks clk] time fall]]

# A lockup latch opens on the falling edge at GATE_N, which reached the strip's leaves 90 ps after the
# rising one on final_9, since each balance buffer falls slower than it rises.
proc sink_arrivals {net} {
  global clock_fall
  set arrivals {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      foreach output {X GCLK} {
        set output_iterm [$inst findITerm $output]
        if {$output_iterm ne "NULL" && [$output_iterm getNet] ne "NULL"} {
          lappend pending [$output_iterm getNet]
          break
        }
      }
      if {$output_iterm eq "NULL"} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[[$iterm getMTerm] getName] eq "GATE_N"} {
          lappend arrivals [expr {[get_property $pin arrival_max_fall] - $clock_fall}]
        } else {
          lappend arrivals [get_property $pin arrival_max_rise]
        }
      }
    }
  }
  return $arrivals
}

proc branch_output {branch} {
  return [expr {[[$branch getInst] findITerm X] ne "NULL" ? "X" : "GCLK"}]
}

proc midrange {values} {
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
}

set branches {}
foreach region $regions {
  foreach iterm [$tap($region) getITerms] {
    if {[$iterm isInputSignal]} {
      lappend branches $iterm
    }
  }
}
set balance_cell sg13g2_buf_8
set balance_buffers 0
estimate_parasitics -placement
foreach branch $branches {
  set arrival($branch) [midrange [sink_arrivals [[[$branch getInst] findITerm [branch_output $branch]] getNet]]]
  set step($branch) 0.1
  puts [format "branch before balance %-44s %.3f" [[$branch getInst] getName] $arrival($branch)]
}
set latest [tcl::mathfunc::max {*}[lmap branch $branches {set arrival($branch)}]]

# The target stays at the first latest arrival. A branch gets another buffer only while it is early
# by more than half of the step that its last buffer made, so no branch overshoots by more than that.
for {set round 0} {$round < 20} {incr round} {
  set early {}
  foreach branch $branches {
    if {$latest - $arrival($branch) > $step($branch) / 2} {
      lappend early $branch
    }
  }
  if {![llength $early]} {
    break
  }
  foreach branch $early {
    set location [[$branch getInst] getLocation]
    set feed [$branch getNet]
    $branch disconnect
    set net [add_buffer "clock_balance_$balance_buffers" $balance_cell [microns [lindex $location 0]] \
      [microns [lindex $location 1]] $feed]
    $branch connect $net
    incr balance_buffers
  }
  estimate_parasitics -placement
  foreach branch $early {
    set before $arrival($branch)
    set arrival($branch) [midrange [sink_arrivals [[[$branch getInst] findITerm [branch_output $branch]] getNet]]]
    set step($branch) [expr {max(0.02, $arrival($branch) - $before)}]
  }
}
puts "balance buffers $balance_buffers after $round rounds, target [format %.3f $latest] ns"
foreach branch $branches {
  puts [format "branch %-44s %.3f" [[$branch getInst] getName] $arrival($branch)]
}

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean clock arrival, so the SDC is read again once the tree exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
detailed_placement
save_stage cts_tree
report_stage cts_tree

# REPAIR
# Setup and hold are repaired at both corners of the session. Hold takes a margin because global
# routing moves it again.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_last_gasp -max_passes 200 -setup_margin 0.05
remove_rebuffer_chains
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -max_passes 100 -setup_margin 0.05
remove_rebuffer_chains
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage cts

global_connect
save_stage cts
