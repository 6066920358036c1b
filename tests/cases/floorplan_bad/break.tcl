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

# a port register behind two or more buffers moved 200 um from its pin
set moved ""
foreach bterm [$block getBTerms] {
  if {$moved ne "" || [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  set buffers 0
  while {$driver ne "NULL" && [regexp {__(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
    incr buffers
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || $buffers < 2 || ![[[$driver getInst] getMaster] isSequential]} {
    continue
  }
  set inst [$driver getInst]
  set pin [$bterm getBBox]
  set cell [$inst getBBox]
  if {abs([$cell xMin] - [$pin xMin]) + abs([$cell yMin] - [$pin yMin]) > 40000} {
    continue
  }
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[$cell xMin] > 250000 ? [$cell xMin] - 200000 : [$cell xMin] + 200000}] [$cell yMin]
  set moved "[$inst getName] of [$bterm getName] behind $buffers buffers"
}
if {$moved eq ""} {
  error "no port register behind two or more buffers"
}
puts "moved $moved"

write_db $::env(BAD_ODB)
