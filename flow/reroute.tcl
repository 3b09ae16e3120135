# REROUTING A ROUTED DATABASE
# A detailed route in a session that reads a routed database back opens clock trunk and tap nets that
# carry the tree's non-default rule, though none of their pins changed. On run C's droute.odb, a
# detailed route with no net changed began with 76 violations that the router read in the wires as
# they were written, ended with 0, and left 12 of those nets open in the extraction (clk,
# clock_trunk_5_out, clock_trunk_4_out and nine tap and feed nets). The same route with the wires of
# all 23 nets with the rule destroyed first ended with 0 violations and no open net (runs/closure_h.rst).
# So each detailed route of a routed database first destroys the wires of the nets with a non-default
# rule, and the router routes them again from their guides.
proc release_rule_nets {} {
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr nets
    }
  }
  return $nets
}

proc reroute {drc_report} {
  puts "reroute: wires of [release_rule_nets] nets with a non-default rule destroyed"
  detailed_route -verbose 1 -output_drc $drc_report
}
