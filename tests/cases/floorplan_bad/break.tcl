# usage: CHECK_ODB=placed.odb BAD_ODB=bad.odb openroad -exit tests/cases/floorplan_bad/break.tcl
# Spoils a placed database in the ways the floorplan check must catch.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# u_snap0 turned so that its pins face north
foreach inst [$block getInsts] {
  if {[string match u_snap0* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation [$box xMin] [$box yMin]
  }
}

# a cell moved into the keep-out
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isEndCap] && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
    $inst setLocation 100000 1700000
    break
  }
}

# wake_irq moved to the south edge
place_pin -pin_name wake_irq -layer met2 -location {1400 0} -pin_size {0.14 1.0} -force_to_die_boundary

# the keep-out opened on met3
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "met3"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# scan_in[3] cut from its chain
foreach bterm [$block getBTerms] {
  if {[$bterm getName] eq "scan_in\[3\]"} {
    set net [[[[lindex [[$bterm getNet] getITerms] 0] getInst] findITerm X] getNet]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        $iterm disconnect
      }
    }
  }
}

write_db $::env(BAD_ODB)
