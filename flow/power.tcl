source flow/kit.tcl

foreach input {POWER_DB POWER_VCD} {
  if {![file isfile $::env($input)]} {
    error "$input: no file $::env($input)"
  }
}

# LIBRARIES
# Power is read at the typical corner, the one that sign-off takes for power and IR drop.
foreach lib [concat $cell_lib(typ) $sram_libs(typ)] {
  read_liberty $lib
}

# DESIGN AND MODE
read_db $::env(POWER_DB)
set mode_sdc [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : "constraints"}]
source $mode_sdc/$::env(POWER_MODE).sdc

# ACTIVITY
# Every pin must take its activity from the simulation, since a pin left out would get a guessed one.
utl::teeStringBegin
read_vcd -scope gnateater_tb/dut $::env(POWER_VCD)
report_activity_annotation
set annotation [utl::teeStringEnd]
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  error "activity annotation not read"
}
if {$unannotated > 0} {
  error "only $annotated of [expr {$annotated + $unannotated}] pins have activity from $::env(POWER_VCD)"
}

# PARASITICS
# A routed database is extracted with the platform's rules. A placed one has no wires yet, so they are
# estimated from the placement with the layer values that the flow uses.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set parasitics extracted
  define_process_corner -ext_model_index 0 typ
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  set spef [file rootname $::env(POWER_FIGURES)].spef
  write_spef $spef
  read_spef $spef
} else {
  set parasitics estimated
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# POWER
report_power -digits 4 > [file rootname $::env(POWER_FIGURES)].report.txt
set groups [sta::design_power [sta::cmd_scene]]
lassign $groups internal switching leakage total
set macro [lindex $groups 19]
foreach value [list $internal $switching $leakage $total $macro] {
  if {![string is double -strict $value] || !($value > 0)} {
    error "power not read: $value"
  }
}

# The block has one supply, so its total is the power of that rail.
set rails {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "POWER"} {
    lappend rails [$net getName]
  }
}
if {[llength $rails] != 1} {
  error "one supply rail expected, found: $rails"
}

set out [open $::env(POWER_FIGURES) w]
puts $out "database $::env(POWER_DB)"
puts $out "parasitics $parasitics"
puts $out "mode $::env(POWER_MODE)"
puts $out "rail $rails"
puts $out "annotated_pins $annotated"
puts $out "unannotated_pins $unannotated"
puts $out "dynamic_mw [format %.3f [expr {1e3 * ($internal + $switching)}]]"
puts $out "leakage_mw [format %.4f [expr {1e3 * $leakage}]]"
puts $out "macro_mw [format %.3f [expr {1e3 * $macro}]]"
puts $out "power_mw [format %.3f [expr {1e3 * $total}]]"
close $out
