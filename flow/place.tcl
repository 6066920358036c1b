# sram address and mask drivers
# Each SRAM address and mask pin gets a buf_8 beside it, the only cell that meets the pins' 0.06 ns
# transition at ss. They are added after global placement, since timing-driven placement removes
# buffers first and cannot buffer a net that has a dont_touch load (RSZ-3006). They stand 8 um from
# their pins, just past the global-routing cell that the macro edge cuts, which global routing keeps
# clear of cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset [expr {8 * $dbu}]
set sram_buffers {}
set tie_places {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box yMin] <= [$macro_box yMin]} {
      set y [expr {$y - $offset}]
    } elseif {[$pin_box yMax] >= [$macro_box yMax]} {
      set y [expr {$y + $offset}]
    } elseif {[$pin_box xMin] <= [$macro_box xMin]} {
      set x [expr {$x - $offset}]
    } else {
      set x [expr {$x + $offset}]
    }
    set driver [$net getFirstOutput]
    if {[regexp {^(addr0|wmask0)\[} $pin]} {
      set name [regsub {\[(\d+)\]} $pin {_\1}]
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [list "[$inst getName]/$pin"] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${name}_driver -net_name ${name}_drive
      lappend sram_buffers [[[$iterm getNet] getFirstOutput] getInst]
    } elseif {$driver ne "NULL" && [string match *conb* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 2} {
      lappend tie_places [$driver getInst] $x $y
    }
  }
}
puts "sram pin drivers: [llength $sram_buffers]"

# sram output buffers
# Every SRAM output that is used gets a buf_4 beside its pin, which drives the wire to the registers.
# Driven straight from the pin, a far register put 55 fF on a pin rated for 27.6 fF (run signoff-1).
set sram_outputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [llength [$net getITerms]] < 2} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box yMin] <= [$macro_box yMin]} {
      set y [expr {$y - $offset}]
    } elseif {[$pin_box yMax] >= [$macro_box yMax]} {
      set y [expr {$y + $offset}]
    } elseif {[$pin_box xMin] <= [$macro_box xMin]} {
      set x [expr {$x - $offset}]
    } else {
      set x [expr {$x + $offset}]
    }
    set name [regsub {\[(\d+)\]} $pin {_\1}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${name}_buffer -net_name ${name}_buffered
    set loads [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] != 1} {
      error "place: [$inst getName]/$pin drives [llength $loads] loads after its buffer"
    }
    lappend sram_buffers [[lindex $loads 0] getInst]
    incr sram_outputs
  }
}
puts "sram output buffers: $sram_outputs"

# sram tie cells
# A tie cell that holds one SRAM input stands at that pin too, since the pins' 0.06 ns transition
# limit holds for tied inputs as well.
foreach {tie x y} $tie_places {
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
}
puts "sram tie cells at their pins: [expr {[llength $tie_places] / 3}]"

# port buffers
# buffer_ports leaves out the clock inputs and the inputs under case analysis. Those get a buffer here,
# at the pin, so that every port has one.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    lappend loads $iterm
  }
  if {[llength $loads] == 1 && [string match {*__*buf*} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set name [regsub {\[(\d+)\]} [$bterm getName] {_\1}]
  set cell sky130_fd_sc_hd__buf_4
  if {[$bterm getName] in $clock_ports} {
    set cell sky130_fd_sc_hd__clkbuf_8
  }
  set pin_box [$bterm getBBox]
  insert_buffer -buffer_cell $cell -net [$net getName] \
    -location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]] \
    -buffer_name ${name}_port_buffer -net_name ${name}_buffered
  incr added
}
puts "port buffers added: $added"

# scan chains
# The chains are stitched here, once every flop has its place and before the port registers are
# drawn to their pins, so that each chain's first and last flop follow their scan ports.
source flow/scan.tcl

# ports at their pins
# Every port buffer is moved to its pin, and with it the register that the port feeds or that drives
# it, and a clock port's single load, its clock mux. Each synchronous port register then sits within
# 50 um of its pin, and detailed placement legalizes them all.
proc inward {bterm depth} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set depth [expr {round($depth * [$block getDbUnitsPerMicron])}]
  if {$x - [$die xMin] < 2000} {
    set x [expr {[$core xMin] + $depth}]
  } elseif {[$die xMax] - $x < 2000} {
    set x [expr {[$core xMax] - $depth}]
  } elseif {$y - [$die yMin] < 2000} {
    set y [expr {[$core yMin] + $depth}]
  } else {
    set y [expr {[$core yMax] - $depth}]
  }
  return [list $x $y]
}

# Synthesis and repair put more buffers or inverters between some ports and their registers, and
# the whole chain goes to the pin with the register.
proc repeater {inst} {
  return [regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]
}

proc move_to {inst point} {
  $inst setPlacementStatus PLACED
  $inst setLocation {*}$point
}

# The static test controls and the asynchronous resets have no port register. The resets run as
# buffered nets to synchronizers that stay with the logic of their own clock.
set unregistered_ports {test_mode scan_en core_rst_n axi_rst_n fe_rst_n}
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$net getITerms]
  if {[llength $pins] != 1} {
    continue
  }
  set buffer [[lindex $pins 0] getInst]
  if {![string match {*__*buf*} [[$buffer getMaster] getName]]} {
    continue
  }
  move_to $buffer [inward $bterm 2]
  incr moved
  set far_side {}
  set between {}
  if {[$bterm getIoType] eq "INPUT"} {
    set out [[$buffer findITerm X] getNet]
    while {$out ne "NULL"} {
      set far_side [lmap pin [$out getITerms] {expr {[$pin isInputSignal] ? [$pin getInst] : [continue]}}]
      if {[llength $far_side] != 1 || ![repeater [lindex $far_side 0]]} {
        break
      }
      lappend between [lindex $far_side 0]
      set out [[lindex [lmap pin [[lindex $far_side 0] getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getNet]
    }
  } else {
    set in [[$buffer findITerm A] getNet]
    while {$in ne "NULL" && [$in getFirstOutput] ne "NULL"} {
      set far_side [list [[$in getFirstOutput] getInst]]
      if {![repeater [lindex $far_side 0]]} {
        break
      }
      lappend between [lindex $far_side 0]
      set in [[lindex [lmap pin [[lindex $far_side 0] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
    }
  }
  if {[$bterm getName] in $unregistered_ports} {
    set far_side {}
  }
  if {[llength $far_side] == 1 && [[[lindex $far_side 0] getMaster] isSequential]} {
    foreach inst $between {
      move_to $inst [inward $bterm 6]
    }
  }
  foreach inst $far_side {
    set master [$inst getMaster]
    if {[$master isSequential] || ([llength $far_side] == 1 && [$bterm getName] in $clock_ports)} {
      move_to $inst [inward $bterm 10]
    }
  }
}
puts "ports drawn to their pins: $moved"

# supplies of the new cells
global_connect

# sram pin buffers left alone
# Repair removed every address and mask driver of run route-2 and put a buf_1 at the pin in its place,
# and it splits the short net to the pin while it aims at a transition below the pin's own limit. The
# buffers and those nets are marked dont_touch, after global_connect, which skips such cells
# (ODB-0383).
foreach buffer $sram_buffers {
  $buffer setDoNotTouch 1
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach pin [$net getITerms] {
      if {[[[$pin getInst] getMaster] isBlock]} {
        $net setDoNotTouch 1
      }
    }
  }
}
