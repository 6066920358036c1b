# usage: ODB=routed.odb SPEF_SS=slow.spef SPEF_TT=typical.spef SRAM_VIEWS=build/flow/views
#   openroad -exit scripts/sram_pins.tcl

set address_limit 0.060
set clock_limit 0.150

proc fail {message} {
  puts "sram pins: FAIL $message"
  exit 1
}

# libraries and parasitics by corner
define_corners ss tt
read_liberty -corner ss $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner tt $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach view [lsort [glob $::env(SRAM_VIEWS)/*.lib]] {
  read_liberty -corner ss $view
  read_liberty -corner tt $view
}
if {[catch {read_db $::env(ODB)} message]} {
  fail "cannot read the database: $message"
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner {ss tt} {
  set file $::env(SPEF_[string toupper $corner])
  if {![file exists $file]} {
    fail "no parasitics at $file"
  }
  read_spef -corner $corner $file
}

# worst transition at a pin, to 0.1 ps
proc pin_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -digits 4 -corner $corner $pin
  set text [sta::redirect_string_end]
  set worst ""
  foreach range [regexp -all -inline {[0-9.]+:[0-9.]+} $text] {
    set value [lindex [split $range :] 1]
    set worst [expr {$worst eq "" ? $value : max($worst, $value)}]
  }
  if {$worst eq ""} {
    fail "no transition reported at [get_full_name $pin] at $corner"
  }
  return $worst
}

# address and mask pins at ss
# Every connected address and mask pin of port 0 on a macro is counted from the database, so a pattern
# that missed one fails.
set expected 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [regexp {^(addr0|wmask0)\[} [[$iterm getMTerm] getName]]} {
        incr expected
      }
    }
  }
}
set slews {}
foreach pin [get_pins -quiet {u_*/u_sram/addr0[*] u_*/u_sram/wmask0[*]}] {
  lappend slews [list [get_full_name $pin] [pin_slew $pin ss]]
}
if {$expected == 0 || [llength $slews] != $expected} {
  fail "[llength $slews] SRAM address and mask pins found, not $expected"
}
set slews [lsort -real -decreasing -index 1 $slews]
set over [llength [lmap entry $slews {expr {[lindex $entry 1] > $address_limit ? 1 : [continue]}}]]
puts "sram pins: address and mask transition at ss, limit $address_limit ns, the ten worst of [llength $slews]"
foreach entry [lrange $slews 0 9] {
  puts [format "  %-32s %.4f" {*}$entry]
}

# clock pins at tt
set clocks {}
foreach pin [get_pins -quiet {u_*/u_sram/clk0 u_*/u_sram/clk1}] {
  lappend clocks [list [get_full_name $pin] [pin_slew $pin tt]]
}
if {![llength $clocks]} {
  fail "no SRAM clock pin found"
}
set clocks [lsort -real -decreasing -index 1 $clocks]
set clocks_over [llength [lmap entry $clocks {expr {[lindex $entry 1] > $clock_limit ? 1 : [continue]}}]]
puts "sram pins: clock pin transition at tt, limit $clock_limit ns"
foreach entry $clocks {
  puts [format "  %-32s %.4f" {*}$entry]
}

if {$over || $clocks_over} {
  fail "$over of [llength $slews] address and mask pins over $address_limit ns at ss, $clocks_over of [llength $clocks] clock pins over $clock_limit ns at tt"
}
puts "sram pins: PASS"
