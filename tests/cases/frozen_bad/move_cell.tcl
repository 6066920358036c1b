# usage: GOOD_ODB=final.odb BAD_ODB=bad.odb openroad -exit tests/cases/frozen_bad/move_cell.tcl
# Moves one register of the start database 10 um east, which the frozen placement must report.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set moved ""
foreach inst [$block getInsts] {
  if {[string match *dfxtp* [[$inst getMaster] getName]] && [string match u_trk0/* [$inst getName]]} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  puts "frozen probe: no register of u_trk0 found"
  exit 1
}
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
puts "frozen probe: [$moved getName] moved from $x $y by 10 um"
write_db $::env(BAD_ODB)
