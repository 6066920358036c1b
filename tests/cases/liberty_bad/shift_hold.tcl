# usage: tclsh tests/cases/liberty_bad/shift_hold.tcl GOOD.lib BAD.lib
# Lowers FE_D[1]'s hold requirement at the rising FE_CLK edge by 50 ps in a copy of the timing model,
# so that the model hides a hold miss of that lane.
lassign $argv good bad

set channel [open $good r]
set lines [split [read $channel] \n]
close $channel

set pin [lsearch -regexp $lines {^\s*pin\("FE_D\[1\]"\)\s*\{}]
if {$pin < 0} {
  error "$good has no pin FE_D\[1\]"
}
set hold [lsearch -start $pin -regexp $lines {^\s*timing_type\s*:\s*hold_rising\s*;}]
set next [lsearch -start [expr {$pin + 1}] -regexp $lines {^\s*pin\(}]
if {$hold < 0 || ($next >= 0 && $hold > $next)} {
  error "$good has no hold_rising arc on FE_D\[1\]"
}

# the rise and fall constraints of that arc
set changed 0
for {set index $hold} {$changed < 2 && $index < [llength $lines]} {incr index} {
  if {[regexp {^(\s*values\(")([-0-9.eE]+)("\);.*)$} [lindex $lines $index] -> head value tail]} {
    lset lines $index "$head[format %.5f [expr {$value - 0.050}]]$tail"
    puts "FE_D\[1\] hold_rising $value ns is now [format %.5f [expr {$value - 0.050}]] ns"
    incr changed
  }
}
if {$changed != 2} {
  error "$good: FE_D\[1\] hold_rising has $changed scalar values, not 2"
}

file mkdir [file dirname $bad]
set channel [open $bad w]
puts -nonewline $channel [join $lines \n]
close $channel
