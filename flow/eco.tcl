source flow/eco_load.tcl
set_thread_count $::env(ECO_THREADS)
eco::start
eco::summary input
set before [eco::snapshot]

# sram address and mask pins
# The run-time views limit these pins to 0.06 ns, and measure slew from 10 to 90% where the cells
# measure it from 20 to 80%, so a driver must reach 0.045 ns by its own measure. Each pin gets a
# buf_12, the strongest edge of the kit's buffers at 10 fF: the cell that drives the pin is swapped
# when it stands near it alone, and a new one goes in otherwise. The rows along the pin edges stay
# empty, as the flow keeps them for global routing (flow/global_route.tcl).
set swapped 0
set inserted 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^(addr0|wmask0)\[} [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    set driver_cell [$driver getInst]
    lassign [eco::centre $driver] dx dy
    lassign [eco::centre $iterm] px py
    set pins [lmap pin [$net getITerms] {expr {[[[$pin getInst] getMaster] getType] eq "CORE_ANTENNACELL" ? [continue] : $pin}}]
    if {[llength $pins] == 2 && abs($dx - $px) + abs($dy - $py) < 30 * $dbu
        && [regexp {__(clk)?buf_} [[$driver_cell getMaster] getName]]} {
      if {[[$driver_cell getMaster] getName] ne "sky130_fd_sc_hd__buf_12"} {
        set held [$driver_cell isDoNotTouch]
        $driver_cell setDoNotTouch 0
        replace_cell [$driver_cell getName] sky130_fd_sc_hd__buf_12
        $driver_cell setDoNotTouch $held
        incr swapped
      }
    } else {
      set name [regsub -all {[\[\]/]} "[$inst getName]_[[$iterm getMTerm] getName]" _]driver
      $net setDoNotTouch 0
      insert_buffer -load_pins [list [eco::pin_name $iterm]] -buffer_cell sky130_fd_sc_hd__buf_12 \
        -location [eco::beside_pin $iterm] -buffer_name $name
      incr inserted
    }
  }
}
puts "eco: sram address and mask pins, $swapped drivers swapped to buf_12, $inserted buf_12 added"

# sram output buffers
# The buf_4 that placement put beside each SRAM output was kept from repair until routing. On the
# extracted wires it is free again, so that repair can size it or buffer its net.
set freed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getInst] isDoNotTouch]} {
        [$load getInst] setDoNotTouch 0
        incr freed
      }
    }
  }
}
puts "eco: sram output buffers free for repair: $freed"

# sram outputs on long wires
# An output whose net carries more than the macros' 27.56 fF limit less the flow's margin gets a
# buffer beside its pin, so that the macro drives only that stub.
set heavy [expr {(1 - $::env(CAP_MARGIN) / 100.0) * 27.56e-15}]
set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]
        || [sta::Net_capacitance [sta::find_net [$net getName]] [sta::find_scene slow] max] <= $heavy} {
      continue
    }
    set name [regsub -all {[\[\]/]} "[$inst getName]_[[$iterm getMTerm] getName]" _]buffer
    insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_4 -location [eco::beside_pin $iterm] -buffer_name $name
    incr buffered
  }
}
puts "eco: sram outputs, $buffered buffers at the pins"

# tie cells far from their pins
# A tie cell reaches its pin over the wire alone, so a tie net over its slew limit has its cell
# moved beside the pin, where the core has room there.
lassign [plan::box [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
foreach violator [eco::violators max_slew slow] {
  set iterm [sta::sta_to_db_pin [get_pins [lindex $violator 0]]]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match *conb* [[[$driver getInst] getMaster] getName]] || [[$iterm getNet] getITermCount] != 2} {
    continue
  }
  set shared 0
  foreach output [[$driver getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ni [list NULL [$iterm getNet]]} {
      set shared 1
    }
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [eco::beside_pin $iterm] x y
  } else {
    lassign [eco::microns [eco::centre $iterm]] x y
  }
  if {$shared || $x < $core_x1 || $x > $core_x2 || $y < $core_y1 || $y > $core_y2} {
    puts "eco: [[$driver getInst] getName] stays, no room beside [lindex $violator 0]"
    continue
  }
  [$driver getInst] setLocation [plan::to_dbu $x] [plan::to_dbu $y]
  puts "eco: [[$driver getInst] getName] moved beside [lindex $violator 0]"
}

# slew and capacitance
# The margins are those of the flow. Repaired nets are timed on estimates here and extracted at
# sign-off, and the antenna diodes come after.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# clock nets
# repair_design leaves clock nets alone. A clock wire whose far end comes within a tenth of the
# slew limit gets a clkbuf_16 midway, which splits its wire. A register clock pin within 5% of
# sign-off's 150 ps at the typical corner gets its own clkbuf_8 beside it, which also brings it level
# with the registers one stage further down.
set limit [expr {0.9 * [sta::time_sta_ui [rsz::default_max_slew]]}]
if {$limit <= 0} {
  error "eco: no default slew limit in the libraries"
}
set repeated 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set far {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
      set pin_slew [eco::slew [get_pins [eco::pin_name $iterm]] slow]
      if {$pin_slew > $limit} {
        lappend far $iterm
        set worst [expr {max($worst, $pin_slew)}]
      }
    }
  }
  if {![llength $far]} {
    continue
  }
  set points [lmap iterm $far {eco::centre $iterm}]
  lassign [eco::centre [$net getFirstOutput]] dx dy
  set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set name [string map {/ _} [$net getName]]_repeater
  insert_buffer -load_pins [lmap iterm $far {eco::pin_name $iterm}] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -location [eco::microns [list [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}]]] -buffer_name $name -net_name ${name}_clk
  puts [format "eco: %s drives %d pins of %s, %.3f ns at ss" $name [llength $far] [$net getName] $worst]
  incr repeated
}

set split 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set pin_slew [eco::slew $pin typical]
  if {[[[$iterm getInst] getMaster] isBlock] || $pin_slew <= 0.95 * 0.150} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9_]} [[$iterm getInst] getName] _]_clock
  insert_buffer -load_pins [list [get_full_name $pin]] -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
    -location [eco::microns [eco::centre [$iterm getInst]]] -buffer_name $name -net_name ${name}_clk
  puts [format "eco: %s ahead of %s, %.1f ps at tt" $name [get_full_name $pin] [expr {$pin_slew * 1000}]]
  incr split
}
puts "eco: clock nets, $repeated repeaters, $split register clock pins on their own buffer"

# setup
# A few scan input ports miss their func budget through delay cells that the flow's hold repair put
# on them (route-3: scan_in[2] through a dlygate4sd3_1 of 1.17 ns, -0.185 ns at ss in signoff-2, and
# -0.03 ns here, where the mean-arrival reference differs). A longer delay cell on a path within
# 0.25 ns of its setup limit at ss becomes a dlygate4sd1_1 (0.44 ns), and setup repair follows. Both
# come before hold, so that shift mode's own hold repair in the next session sees what they leave.
set shortened 0
foreach path [find_timing_paths -path_delay max -slack_max 0.25 -group_path_count 200 -endpoint_path_count 1 -scenes slow] {
  foreach point [get_property $path points] {
    set cell [get_cells -of_objects [get_property $point pin]]
    if {[regexp {__dlygate4sd[23]_1$} [get_property $cell ref_name]]} {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst ne "NULL" && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__dlygate4sd1_1"} {
        replace_cell [get_full_name $cell] sky130_fd_sc_hd__dlygate4sd1_1
        puts "eco: [get_full_name $cell] shortened to dlygate4sd1_1 on the path to [get_full_name [get_property $path endpoint]]"
        incr shortened
      }
    }
  }
}
puts "eco: $shortened delay cells shortened on setup paths"
repair_timing -setup -setup_margin 0.05

# hold
eco::repair_hold 0.05

eco::legalize_and_reroute $before
eco::summary repaired

# The later sessions time this one's changes on extracted wires, so they are routed here. Ten
# iterations leave a few hundred shorts at most, which change the extracted loads little; the last
# session routes the whole block again.
eco::route 10
# The router's count tells the last session whether an incremental route converges on this database.
# A count that cannot be read is written as -1, which the last session takes as a route that did not
# converge.
if {[catch {detailed_route_num_drvs} drvs]} {
  puts "eco: the router's count cannot be read: $drvs"
  set drvs -1
}
puts "eco: func session's route left $drvs violations"
set file [open $::env(ECO_OUTPUT).drvs w]
puts $file $drvs
close $file
write_db $::env(ECO_OUTPUT)
