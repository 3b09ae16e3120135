read_db $::env(UNIT_DB)

set list [open $::env(UNIT_LIST) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $list "[[$inst getMaster] getName] [$inst getName]"
}
close $list
