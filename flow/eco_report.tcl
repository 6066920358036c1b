source flow/eco_load.tcl
set_thread_count $::env(ECO_THREADS)
eco::summary final

# setup beside the lockup latches
# A lockup latch borrows time, so its check reads 0.000 ns and hides the margin of the registers and
# SRAMs, whose worst setup check is given here.
foreach corner {slow typical fast} {
  set worst ""
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 -endpoint_path_count 1 -scenes $corner] {
    if {[$path check_role] eq "setup" && ![$path is_latch_check]} {
      set worst [format "%.3f (%s)" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      break
    }
  }
  if {$worst eq ""} {
    error "eco: no register setup check among the worst paths at $corner"
  }
  puts "eco: final $eco::mode $corner register setup $worst"
}

# register clock pins at the typical corner
set worst 0.0
set over 0
foreach pin [all_registers -clock_pins] {
  set pin_slew [eco::slew $pin typical]
  if {$pin_slew > $worst} {
    set worst $pin_slew
    set worst_pin [get_full_name $pin]
  }
  if {$pin_slew > 0.150} {
    incr over
  }
}
puts [format "eco: final %s typical clock pin slew %.1f ps (%s), %d over 150 ps" $eco::mode [expr {$worst * 1000}] $worst_pin $over]

# SRAM address and mask pins against the plan's 0.06 ns, which sign-off does not hold them to
foreach corner {slow typical fast} {
  set worst 0.0
  set over 0
  set worst_pin -
  foreach pin [get_pins -quiet {u_*/u_sram/addr0[*] u_*/u_sram/wmask0[*]}] {
    set pin_slew [eco::slew $pin $corner]
    if {$pin_slew > $worst} {
      set worst $pin_slew
      set worst_pin [get_full_name $pin]
    }
    if {$pin_slew > 0.060} {
      incr over
    }
  }
  if {$worst == 0.0} {
    error "eco: no SRAM address or mask pin was timed"
  }
  puts [format "eco: final %s %s sram address and mask slew %.4f ns (%s), %d over 0.06 ns" $eco::mode $corner $worst $worst_pin $over]
}

foreach corner {slow typical fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $::env(REPORTS_DIR)/6_eco_${eco::mode}_${corner}_setup.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $::env(REPORTS_DIR)/6_eco_${eco::mode}_${corner}_hold.rpt
  report_check_types -max_slew -max_capacitance -violators -scenes $corner -digits 4 \
    > $::env(REPORTS_DIR)/6_eco_${eco::mode}_${corner}_electrical.rpt
}
