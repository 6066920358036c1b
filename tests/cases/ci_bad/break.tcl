# usage: FLOW_ODB=placed.odb BAD_ODB=bad.odb openroad -exit tests/cases/ci_bad/break.tcl
# Spoils a placed database: two SRAMs overlap and one cell loses its power pin.
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]

# u_snap1 moved onto u_snap0
set snap0 ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_snap0* [$inst getName]]} {
    set snap0 $inst
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_snap1* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[[$snap0 getBBox] xMin] + 100000}] [[$snap0 getBBox] yMin]
    $inst setPlacementStatus FIRM
  }
}

# a cell's VPWR left open
foreach inst [$block getInsts] {
  set pin [$inst findITerm VPWR]
  if {$pin ne "NULL" && ![[$inst getMaster] isBlock]} {
    $pin disconnect
    break
  }
}

write_db $::env(BAD_ODB)
