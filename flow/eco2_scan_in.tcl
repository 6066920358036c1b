source flow/eco_load.tcl
set_thread_count $::env(ECO_THREADS)
eco::start
eco::summary input
set before [eco::snapshot]

# delay cells on the scan input paths, in shift mode
# A scan input port reaches the scan input of its chain's head, and that one path is timed in both
# modes: for hold in shift, from scan_clk's mean arrival, and for setup in func against core_clk, where
# the port's budget leaves 2.42 ns of the cycle. The shift session's hold repair sees shift mode only,
# so the delay it puts on such a path is bounded by shift hold alone and can take the func budget. Here
# each delay cell or hold buffer on such a path takes the master, of those below, that keeps the
# endpoint's shift hold at the repair's margin at every corner with the least delay at ss. A cell
# keeps its master when no other one both holds the margin and arrives at least 1 ps earlier at ss.
# The next session, in func mode, then times what is left of the budget.
set margin 0.05
set masters {
  sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2
  sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1
  sky130_fd_sc_hd__dlymetal6s2s_1 sky130_fd_sc_hd__dlymetal6s4s_1 sky130_fd_sc_hd__dlymetal6s6s_1
}
foreach master $masters {
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    error "eco: $master is not in the libraries"
  }
}

# worst hold slack at a pin over the three corners, and its latest arrival at ss
proc hold_at {pin} {
  set worst inf
  foreach corner {slow typical fast} {
    set path [lindex [find_timing_paths -path_delay min -to $pin -scenes $corner] 0]
    if {$path eq ""} {
      error "eco: no hold check at [get_full_name $pin] at $corner"
    }
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
proc late_at {pin} {
  set path [lindex [find_timing_paths -path_delay max -to $pin -scenes slow] 0]
  if {$path eq ""} {
    error "eco: no setup check at [get_full_name $pin] at ss"
  }
  return [get_property [lindex [get_property $path points] end] arrival]
}

set endpoints {}
foreach port [get_ports scan_in*] {
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -from $port -group_path_count 10 -endpoint_path_count 1 -scenes $corner] {
      dict set endpoints [get_full_name [get_property $path endpoint]] [get_full_name $port]
    }
  }
}
if {[dict size $endpoints] < [llength [get_ports scan_in*]]} {
  error "eco: [dict size $endpoints] endpoints found for [llength [get_ports scan_in*]] scan input ports"
}

set resized 0
set held {}
dict for {name port} $endpoints {
  set pin [get_pins $name]
  set hold_before [hold_at $pin]
  set late_before [late_at $pin]
  set cells {}
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -path_delay min -from [get_ports $port] -to $pin -scenes $corner] 0]
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[$point_pin is_top_level_port]} {
        continue
      }
      set cell [get_cells -of_objects $point_pin]
      set cell_name [get_full_name $cell]
      if {$cell_name ni $cells && $point_pin ne $pin
          && ([regexp {__dly} [get_property $cell ref_name]] || [regexp {(^|/)hold[0-9]+$} $cell_name])} {
        lappend cells $cell_name
      }
    }
  }
  foreach cell_name $cells {
    set inst [$block findInst $cell_name]
    lappend held $inst
    if {[$inst isDoNotTouch]} {
      puts "eco: $cell_name on the path to $name stays, it is dont_touch"
      continue
    }
    set original [[$inst getMaster] getName]
    set lates {}
    foreach master [concat [lsearch -all -inline -not -exact $masters $original] [list $original]] {
      replace_cell $cell_name $master
      dict set lates $master [list [hold_at $pin] [late_at $pin]]
    }
    # the cell now has its own master again, timed as the others on its nets' estimates
    set best $original
    set best_late [lindex [dict get $lates $original] 1]
    dict for {master figures} $lates {
      lassign $figures hold late
      if {$hold >= $margin && $late < $best_late - 0.001} {
        set best $master
        set best_late $late
      }
    }
    if {$best ne $original} {
      replace_cell $cell_name $best
    }
    if {$best ne $original} {
      puts "eco: $cell_name on the path to $name, $original to $best"
      incr resized
    }
  }
  puts [format "eco: %s from %s, shift hold %.3f to %.3f ns at worst, arrival at ss %.3f to %.3f ns" \
    $name $port $hold_before [hold_at $pin] $late_before [late_at $pin]]
}
puts "eco: $resized delay cells on scan input paths resized"

# The last session repairs setup in func mode, where shift hold is not timed, and its repair may take a
# buffer off a failing path. These cells are kept from it, as the flow keeps the SRAM pin buffers.
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "eco: [llength $held] delay cells on scan input paths kept from repair"

eco::legalize_and_reroute $before
eco::summary repaired
write_db $::env(ECO_OUTPUT)
