source flow/kit.tcl
source flow/extraction.tcl

# SETTINGS
# One corner and one mode a session, since a second loaded corner mixes into the clock latencies and
# the timing model would carry the slow corner's clock-to-output at the fast one.
set out $::env(FLOW_OUT)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set model [expr {[info exists ::env(VIEW_MODEL)] && $::env(VIEW_MODEL)}]
set views $out/views
file mkdir $views
if {$corner ni {slow fast} || $mode ni {func shift capture mbist} || ($model && $mode ni {func shift})} {
  error "no views for corner $corner and mode $mode"
}

# DESIGN
define_corners $corner
foreach lib [concat $cell_lib($corner) $sram_libs($corner)] {
  read_liberty $lib
}
read_db $out/final.odb

# PARASITICS
# The func session of each corner extracts, and the other sessions of that corner read its SPEF, so
# that every view of a corner rests on the same parasitics. The flow's wire estimates change the via
# resistance in the database, so the kit's values are set back before extraction, as sign-off does.
# The kit's extraction rules are nominal, so capacitance is scaled by 1.12 at the slow corner and 0.88
# at the fast one, as in the clock report.
set spef $views/gnateater_$corner.spef
if {$mode eq "func" && !$model} {
  restore_kit_cuts
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set scale [dict get {slow 1.12 fast 0.88} $corner]
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $spef
} elseif {![file exists $spef]} {
  error "$spef is missing: the func session of the $corner corner writes it"
}
read_spef $spef

# CONSTRAINTS
# A timing model session holds the driving cells back, because write_timing_model counts the clock
# port's driver into every arc and the chip adds its own driver on top. The SDC is written only in the
# other sessions, which source the mode as sign-off does.
set ::clock_tree_built 1
if {$model} {
  rename set_driving_cell {}
  proc set_driving_cell {args} {}
}
utl::teeStringBegin
set mode_sdc [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : "constraints"}]
source $mode_sdc/$mode.sdc
if {[regexp {STA-0363|STA-0364|STA-0365|STA-0366|not found} [utl::teeStringEnd]]} {
  error "a constraint of mode $mode matches nothing"
}

# TIMING MODEL
# Shift has a model of its own, because test mode takes the reset ports past their synchronizers.
if {$model} {
  write_timing_model -library_name gnateater_${mode}_$corner $views/gnateater_${mode}_$corner.lib
  puts "timing model for $mode at $corner written to $views"
  exit
}

# SDC
write_sdc -no_timestamp -digits 4 $views/gnateater_${mode}_$corner.sdc
if {$mode ne "func" || $corner ne "slow"} {
  puts "views for $mode at $corner written to $views"
  exit
}

# NETLISTS
write_verilog $views/gnateater.v
write_verilog -include_pwr_gnd $views/gnateater_power.v

# ABSTRACT
# Written from the database, since write_abstract_lef obstructs only the layers that hold metal and
# lays each obstruction over the pins of its layer. Here every layer up to TopMetal1 is obstructed, and
# each pin keeps a pocket of one spacing free of obstruction. TopMetal2 stays empty for the chip.
set top_layer TopMetal1
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set outline [list $x0 $y0 [$die xMax] [$die yMax]]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set obstructed {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    lappend obstructed [$layer getName]
    set rectangles([$layer getName]) [list $outline]
  }
}

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# Rectangles are {x0 y0 x1 y1} in database units. The part of each that the cut overlaps is replaced
# by up to four pieces around it.
proc subtract {rectangles cut} {
  lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
  set pieces {}
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    if {$cut_x0 >= $x1 || $cut_x1 <= $x0 || $cut_y0 >= $y1 || $cut_y1 <= $y0} {
      lappend pieces $rectangle
      continue
    }
    set middle_x0 [expr {max($x0, $cut_x0)}]
    set middle_x1 [expr {min($x1, $cut_x1)}]
    if {$cut_x0 > $x0} {
      lappend pieces [list $x0 $y0 $cut_x0 $y1]
    }
    if {$cut_x1 < $x1} {
      lappend pieces [list $cut_x1 $y0 $x1 $y1]
    }
    if {$cut_y0 > $y0} {
      lappend pieces [list $middle_x0 $y0 $middle_x1 $cut_y0]
    }
    if {$cut_y1 < $y1} {
      lappend pieces [list $middle_x0 $cut_y1 $middle_x1 $y1]
    }
  }
  return $pieces
}

set lef [open $views/gnateater.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO gnateater\n  CLASS BLOCK ;\n  FOREIGN gnateater 0 0 ;\n  ORIGIN 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
foreach name [lsort [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  puts $lef "  PIN $name\n    DIRECTION [$bterm getIoType] ;\n    USE [$bterm getSigType] ;"
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing]
      puts $lef "      LAYER [$layer getName] ;"
      puts $lef "        RECT [um [expr {[$box xMin] - $x0}]] [um [expr {[$box yMin] - $y0}]]\
        [um [expr {[$box xMax] - $x0}]] [um [expr {[$box yMax] - $y0}]] ;"
      if {[$layer getName] in $obstructed} {
        set pocket [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
          [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
        set rectangles([$layer getName]) [subtract $rectangles([$layer getName]) $pocket]
      }
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
}
puts $lef "  OBS"
foreach layer $obstructed {
  puts $lef "    LAYER $layer ;"
  foreach rectangle $rectangles($layer) {
    lassign $rectangle rx0 ry0 rx1 ry1
    puts $lef "      RECT [um [expr {$rx0 - $x0}]] [um [expr {$ry0 - $y0}]] [um [expr {$rx1 - $x0}]] [um [expr {$ry1 - $y0}]] ;"
  }
}
puts $lef "  END\nEND gnateater\n\nEND LIBRARY"
close $lef

# SRAM MODELS
set note [open $views/sram_models.txt w]
puts $note "SRAM models behind the hand-off views\n"
puts $note "The kit's SRAM Liberty files were found at these corners, and each view reads those of its own corner:"
foreach master $sram_masters {
  set found [lmap file [lsort [glob -nocomplain $kit_root/sg13g2_sram/lib/${master}_*.lib]] {
    string range [file rootname [file tail $file]] [string length ${master}_] end
  }]
  puts $note "  $master: [join $found {, }]"
}
puts $note "
No view rests on a typical-only model. Every SRAM is known to the flow only by its abstract, the
kit's LEF (pins and obstructions) and the memory compiler's Liberty, so the figures below are
estimates:

  gnateater_func_slow.lib, gnateater_func_fast.lib, gnateater_shift_slow.lib, gnateater_shift_fast.lib
    and timing on gnateater.v with the SPEF: every path and clock latency that passes a macro.
  gnateater_slow.spef, gnateater_fast.spef: extracted with nominal rules and capacitance scaled by
    1.12 (slow) and 0.88 (fast). The extraction sees a macro only through its LEF abstract, and
    the macros' internal wiring is not in the file.
  gnateater.gds: the kit's SRAM layouts, whose edge, tap and corner cells around the bit cell array
    are empty placeholders in the kit.

The abstract LEF, the netlists and the SDC files carry no figures from these models."
close $note

puts "views for $mode at $corner written to $views"
