# The flow's wire estimates write their via values into the technology, so the kit's cut resistances
# are read again from its LEF and set back before extraction, as sign-off does.
proc restore_kit_cuts {} {
  global tech_lef
  set kit [odb::dbDatabase_create]
  odb::read_lef $kit $tech_lef
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      $layer setResistance [[[$kit getTech] findLayer [$layer getName]] getResistance]
    }
  }
  odb::dbDatabase_destroy $kit
}

# extract_parasitics rewrites every routed wire in tree order and drops the detailed router's patch
# rectangles on the way: on run C's droute.odb, 103,912 patches on 41,436 nets before extraction, none
# after. A stage that saves a routed database therefore never extracts in its own session. It writes a
# copy of the database, extracts that in a child session (flow/extract.tcl) and reads the SPEF back.
# The SPEF holds the kit's nominal capacitance.
proc extract_apart {spef} {
  set copy [file rootname $spef]_copy.odb
  write_db $copy
  set log [file rootname $spef]_extract.log
  if {[catch {exec env EXTRACT_ODB=$copy EXTRACT_SPEF=$spef \
      openroad -threads 4 -no_init -exit flow/extract.tcl > $log 2>@1} message]} {
    error "extraction of $copy failed ($message); see $log"
  }
  file delete $copy
  if {![file exists $spef] || [file size $spef] == 0} {
    error "extraction wrote no SPEF to $spef; see $log"
  }
}

# Counts the nets whose routed wire holds at least one patch rectangle (the detailed router's
# minimum-area and notch fills).
proc nets_with_patches {} {
  set nets 0
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_RECT} {
        incr nets
        break
      }
    }
  }
  return $nets
}

# A stage that reroutes a routed database must keep the patches of the nets that it leaves alone. It
# stops when fewer than 90% of the nets that had patches before still have them.
proc check_patches {before stage} {
  set after [nets_with_patches]
  puts "patches: $after nets after $stage, $before before"
  if {$before == 0 || $after < 0.9 * $before} {
    error "$stage left patches on $after nets of $before: the routed wires lost their patches"
  }
}
