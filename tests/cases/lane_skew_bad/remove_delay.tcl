# usage: GOOD_ODB=cts.odb BAD_ODB=bad.odb openroad -exit tests/cases/lane_skew_bad/remove_delay.tcl
# Takes FE_D[1]'s matched delay out of a database with a clock tree, so that lane arrives early.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# delay cells on FE_D[1] bypassed and removed
set removed 0
set nets [list [[$block findBTerm {FE_D[1]}] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(dlygate|dlymetal|clkdlybuf)} $master]} {
      set output [[$inst getFirstOutput] getNet]
      $inst setDoNotTouch 0
      $net setDoNotTouch 0
      $output setDoNotTouch 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          [$load getInst] setDoNotTouch 0
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      lappend nets $net
      break
    } elseif {[regexp {__(buf|clkbuf)_} $master]} {
      lappend nets [[$inst getFirstOutput] getNet]
    }
  }
}
if {$removed == 0} {
  error "no delay cell found on FE_D\[1\]"
}
puts "removed $removed delay cells from FE_D\[1\]"
write_db $::env(BAD_ODB)
