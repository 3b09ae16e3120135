source flow/macros.tcl

# STRIP EAST OF THE SOUTH PINS
# The strip south of the control row serves the register port, the port shaper and the drop counters,
# next to the south pins in the western half of the edge. At 16 groups placement filled its eastern half
# with 491 of the scheduler's 512 group rate and burst flops, which the deficit RAM then parted from the
# group buckets north of the row (run g16_a). The bucket refill, a 16-way choice between them, read
# -0.53 ns on extracted wires after the ECO (run g16_d). A soft blockage keeps that half free, so the
# group registers are placed with the buckets and the refill.
set control_bottom [tcl::mathfunc::min {*}[lmap table {link head tail deficit} {
  ord::dbu_to_microns [[$control($table) getBBox] yMin]}]]
set strip_left [expr {$core_left + ($core_right - $core_left) / 2}]
create_blockage -soft -region [list $strip_left $core_bottom $core_right $control_bottom]

set summary [open $reports/macros.txt a]
puts $summary "strip_blockage_um [format %.2f $strip_left] [format %.2f $core_bottom] [format %.2f $core_right] [format %.2f $control_bottom]"
close $summary

save_stage macros
