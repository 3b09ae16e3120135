# Child session of extract_apart (flow/extraction.tcl): extracts a copy of a routed database with the
# kit's nominal rules and cut resistances and writes its SPEF, so that the calling session's wires keep
# the detailed router's patches.
source flow/kit.tcl
source flow/extraction.tcl
foreach name {EXTRACT_ODB EXTRACT_SPEF} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(EXTRACT_ODB)
restore_kit_cuts
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
