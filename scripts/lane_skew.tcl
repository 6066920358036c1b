# usage: ODB=db.odb CORNER=ss|ff [SPEF=file.spef] [REPORT=file.rpt RUN=name] SRAM_VIEWS=build/flow/views
#   openroad -exit scripts/lane_skew.tcl

set window 1.0
set spread_limit 0.3

# libraries and parasitics
set corner $::env(CORNER)
set cell_libraries {ss sky130_fd_sc_hd__ss_100C_1v60.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib}
if {![dict exists $cell_libraries $corner]} {
  error "lane skew: CORNER must be ss or ff, not '$corner'"
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $cell_libraries $corner]
foreach view [lsort [glob $::env(SRAM_VIEWS)/*.lib]] {
  read_liberty $view
}
read_db $::env(ODB)
read_sdc constraints/func.sdc
# Clocks are propagated ahead of the parasitics, which are not estimated on the nets of an ideal clock.
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated placement RC"
}

# zero external delay on both edges
# The SDC's window budget is replaced by zero so that the arrivals count from the port edges.
set lanes [get_ports FE_D*]
set_input_delay 0 -clock fe_clk $lanes
set_input_delay 0 -clock fe_clk -clock_fall -add_delay $lanes

proc capture_flop {name index} {
  set found {}
  foreach cell [get_cells -hierarchical u_fe_capture/${name}*] {
    if {[regexp "^u_fe_capture/${name}\\\\?\\\[${index}\\\\?\\\]" [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {[llength $found] != 1} {
    error "lane skew: [llength $found] cells match u_fe_capture/${name}\[$index\]"
  }
  return [lindex $found 0]
}

# The data arrival and the capture clock's latency of the worst path, in ns. A path end is gone once
# the next search starts, so its figures are taken at once.
proc arrivals {launch lane pin side} {
  set ends [find_timing_paths $launch [get_clocks fe_clk] -through [get_ports "FE_D\[$lane\]"] -to $pin -path_delay $side]
  if {[llength $ends] == 0} {
    error "lane skew: no $side path from FE_D\[$lane\] to [get_full_name $pin]"
  }
  set end [lindex $ends 0]
  return [list [sta::time_sta_ui [$end data_arrival_time]] [sta::time_sta_ui [$end target_clk_delay]]]
}

# arrivals
# A late data arrival is set against the early clock arrival of a setup check, and an early one
# against the late clock arrival of a hold check, so each skew carries the SDC's on-chip variation.
lassign [lmap time [[get_clocks fe_clk] waveform] {sta::time_sta_ui $time}] rise_time fall_time
set rows {}
foreach {edge name launch launch_time} [list rise rise_i -rise_from $rise_time fall fall_q -fall_from $fall_time] {
  foreach lane {0 1 2} {
    set flop [capture_flop $name $lane]
    set data_pin [get_pins -of_objects $flop -filter "lib_pin_name == D"]
    lassign [arrivals $launch $lane $data_pin max] data_late clock_early
    lassign [arrivals $launch $lane $data_pin min] data_early clock_late
    set data_late [expr {$data_late - $launch_time}]
    set data_early [expr {$data_early - $launch_time}]
    lappend rows [list $lane $edge [get_full_name $flop] $data_late $data_early $clock_early $clock_late \
      [expr {$data_late - $clock_early}] [expr {$data_early - $clock_late}]]
  }
}

# table
set lines [list "lane skew: $corner, $parasitics, $::env(ODB)"]
lappend lines [format "%-8s %-5s %-36s %10s %10s %10s %10s %10s %10s" lane edge "capture flop" \
  "data late" "data early" "clock early" "clock late" "late-early" "early-late"]
foreach row $rows {
  lassign $row lane edge flop data_late data_early clock_early clock_late skew_late skew_early
  lappend lines [format "%-8s %-5s %-36s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f" "FE_D\[$lane\]" $edge $flop \
    $data_late $data_early $clock_early $clock_late $skew_late $skew_early]
}

# limits
set failures {}
foreach row $rows {
  lassign $row lane edge flop data_late data_early clock_early clock_late skew_late skew_early
  if {$skew_late > $window || $skew_early < -$window} {
    lappend failures [format "FE_D\[%d\] %s skew %.3f to %.3f ns is outside +-%.1f ns" $lane $edge $skew_early $skew_late $window]
  }
}

# Lanes are compared on one edge, late with late and early with early.
foreach edge {rise fall} {
  set lates {}
  set earlies {}
  foreach row $rows {
    if {[lindex $row 1] eq $edge} {
      lappend lates [lindex $row 7]
      lappend earlies [lindex $row 8]
    }
  }
  set spread [expr {max([tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates],
    [tcl::mathfunc::max {*}$earlies] - [tcl::mathfunc::min {*}$earlies])}]
  lappend lines [format "lane skew: %s edge, lanes within %.3f ns of each other, limit %.1f ns" $edge $spread $spread_limit]
  if {$spread > $spread_limit} {
    lappend failures [format "%s edge lanes spread %.3f ns, more than %.1f ns" $edge $spread $spread_limit]
  }
}
foreach failure $failures {
  lappend lines "lane skew: FAIL $failure"
}
if {[llength $failures]} {
  lappend lines "lane skew: FAIL"
} else {
  lappend lines [format "lane skew: PASS, every lane within +-%.1f ns and within %.1f ns of the others" $window $spread_limit]
}

# report
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  if {![info exists ::env(RUN)] || $::env(RUN) eq ""} {
    error "lane skew: a report needs the run's name, RUN"
  }
  set header [list "Front-end lane skew of [[ord::get_db_block] getName], run $::env(RUN), $corner corner" \
    "Generated by scripts/lane_skew.tcl (make lane-skew-report) on $::env(ODB) with $parasitics." \
    "Each FE_D lane is launched at the FE_CLK pin with no external delay on both edges. Data is the arrival" \
    "at the capture flop's D pin and clock the capture clock's arrival at its clock pin, both from the FE_CLK" \
    "edge at the pin in ns, with the constraints' on-chip variation. Late data is set against the early" \
    "clock and early data against the late clock. The specification allows data minus clock within" \
    [format "+-%.1f ns at every capture flop, and lanes within %.1f ns of each other on one edge." $window $spread_limit] \
    ""]
  file mkdir [file dirname $::env(REPORT)]
  set channel [open $::env(REPORT) w]
  puts $channel [join [concat $header [lmap line [lrange $lines 1 end] {regsub {^lane skew: } $line ""}]] \n]
  close $channel
  puts "lane skew: report written to $::env(REPORT)"
}
puts [join $lines \n]
if {[llength $failures]} {
  exit 1
}
