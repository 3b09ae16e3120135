source flow/kit.tcl
source flow/extraction.tcl

# SETTINGS
# One corner a session, since a second loaded corner mixes into the clock latencies.
set out $::env(FLOW_OUT)
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "cts"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_MAX)] ? $::env(CLOCK_INSERTION_MAX) : 3.0}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_MAX)] ? $::env(CLOCK_SKEW_MAX) : 0.6}]
if {$corner ni {slow fast}} {
  error "corner $corner is neither slow nor fast"
}

# DESIGN
define_corners $corner
foreach lib [concat $cell_lib($corner) $sram_libs($corner)] {
  read_liberty $lib
}
read_db $out/$stage.odb
set_layer_parasitics $corner
set ::clock_tree_built 1
set mode_sdc [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : "constraints"}]
source $mode_sdc/func.sdc

file mkdir $out/reports

# PARASITICS
# A routed database is extracted, a globally routed one estimated from its routes, anything earlier
# from placement.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # The kit's extraction rules are nominal, so capacitance is scaled by 1.12 at the slow corner and
  # 0.88 at the fast one, the spread of its other rule sets.
  restore_kit_cuts
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set spef $out/reports/clock_[string map {/ _} $stage]_${corner}.spef
  write_spef $spef
  set scale [dict get {slow 1.12 fast 0.88} $corner]
  set text [read [set file [open $spef]]]
  close $file
  set file [open $spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $file
  read_spef $spef
  set parasitics "extracted, capacitance times $scale"
} elseif {[catch {estimate_parasitics -global_routing}]} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  set parasitics "global route estimate"
}

# NOMINAL DELAYS
# The tree is measured without the SDC's 5% derates, which the timing checks already put on the launch
# and capture paths. Skew read from derated arrivals would count them a second time. Arrivals are the
# late ones, because the early ones still differ by the Liberty's pin capacitance ranges.
unset_timing_derate

# ACTIVE EDGES
# The edge at which a sink launches or opens, from its Liberty arcs. A macro's BIST clock pin launches
# nothing and takes the edge of its setup checks.
proc active_edge {cell pin} {
  set launching {}
  set checking {}
  foreach arcs [$cell timing_arc_sets] {
    if {[$arcs from] eq "NULL" || [[$arcs from] bus_name] ne $pin} {
      continue
    }
    foreach arc [$arcs timing_arcs] {
      switch -- [$arcs role] {
        "Reg Clk to Q" -
        "Latch En to Q" {
          lappend launching [list [$arc from_edge_name] [$arcs role]]
        }
        setup {
          lappend checking [list [$arc from_edge_name] setup]
        }
      }
    }
  }
  set found [lsort -unique [expr {[llength $launching] ? $launching : $checking}]]
  if {[llength $found] != 1} {
    error "[$cell name]/$pin has no single active clock edge: $found"
  }
  return [lindex $found 0]
}

# SINKS
# Every clock pin below the clk port, through buffers, inverters and clock gates, macro clock pins
# included. A sink's latency counts from the clk edge that reaches its active edge through the
# inverters of the tree, so a lockup latch is measured at the falling edge on GATE_N.
set clock [get_clocks clk]
set cells {}
set edges {}
set arrivals {}
set pending [list [list [[$block findBTerm clk] getNet] 0]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    # Antenna diodes hang on clock nets after routing, and are no sinks.
    if {[$master getName] eq "sg13g2_antennanp"} {
      continue
    }
    if {![dict exists $cells [$master getName]]} {
      dict set cells [$master getName] [lindex [get_lib_cells */[$master getName]] 0]
    }
    set cell [dict get $cells [$master getName]]
    set output {}
    foreach name {X Y GCLK} {
      set candidate [$inst findITerm $name]
      if {$candidate ne "NULL"} {
        set output $candidate
        break
      }
    }
    # A buffer with nothing on its output is a dummy load of the tree builder, not a sink.
    if {$output ne {}} {
      if {[$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] [expr {$inverted ^ [$cell is_inverter]}]]
      }
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set pin_name "[$inst getName]/$pin"
    if {![dict exists $edges [$master getName]/$pin]} {
      dict set edges [$master getName]/$pin [active_edge $cell $pin]
    }
    lassign [dict get $edges [$master getName]/$pin] edge role
    set source_edge [expr {$inverted ? [dict get {rise fall fall rise} $edge] : $edge}]
    set arrival [get_property [get_pins $pin_name] arrival_max_$edge]
    if {$arrival eq "" || $arrival > 1e10} {
      error "no clock arrival at $pin_name"
    }
    set latency [expr {$arrival - [sta::time_sta_ui [$clock time $source_edge]]}]
    set kind [expr {[$master isBlock] ? "macro" : ($role eq "Latch En to Q" ? "latch" : "flop")}]
    lappend arrivals [list $latency [string map {\\ {}} $pin_name] $edge $kind]
  }
}
if {[llength $arrivals] < 100} {
  error "found only [llength $arrivals] clock sinks below clk"
}
foreach kind {flop latch macro} {
  set count($kind) [llength [lsearch -all -index 3 $arrivals $kind]]
}
if {!$count(macro)} {
  error "no macro clock pin found below clk"
}

# FIGURES
set sorted [lsort -real -index 0 $arrivals]
lassign [lindex $sorted 0] earliest earliest_pin earliest_edge
lassign [lindex $sorted end] latest latest_pin latest_edge
set skew [expr {$latest - $earliest}]
set macro_arrivals [lmap sink $arrivals {expr {[lindex $sink 3] eq "macro" ? [lindex $sink 0] : [continue]}}]
set register_arrivals [lmap sink $arrivals {expr {[lindex $sink 3] ne "macro" ? [lindex $sink 0] : [continue]}}]
set register_skew [expr {[tcl::mathfunc::max {*}$register_arrivals] - [tcl::mathfunc::min {*}$register_arrivals]}]
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]

set report_file $out/reports/clock_[string map {/ _} $stage]_${corner}.txt
set report [open $report_file w]
foreach line [list \
  "stage $stage, corner $corner, $parasitics, late arrivals without the SDC's derates at each sink's active edge" \
  "sinks [llength $arrivals] (flops $count(flop), lockup latches $count(latch), macro clock pins $count(macro))" \
  [format "insertion_ns %.3f (limit %.3f) at %s %s" $latest $insertion_limit $latest_pin $latest_edge] \
  [format "earliest_ns %.3f at %s %s" $earliest $earliest_pin $earliest_edge] \
  [format "skew_ns %.3f (limit %.3f)" $skew $skew_limit] \
  [format "register_skew_ns %.3f (macro clock pins left out)" $register_skew] \
  [format "register_mean_ns %.3f" $register_mean] \
  [format "macro_pins_ns %.3f to %.3f" [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]] {
  puts $line
  puts $report $line
}

set failures {}
if {$latest > $insertion_limit} {
  lappend failures [format "insertion %.3f ns over %.3f" $latest $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend failures [format "skew %.3f ns over %.3f" $skew $skew_limit]
}
puts $report [expr {[llength $failures] ? "CLOCK FAIL: [join $failures {, }]" : "CLOCK PASS"}]
close $report
if {[llength $failures]} {
  puts "CLOCK FAIL: [join $failures {, }]"
  exit 1
}
puts "CLOCK PASS"
