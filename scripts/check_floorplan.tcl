# usage: CHECK_ODB=placed.odb CHECK_CONFIG=flow/config.mk openroad -exit scripts/check_floorplan.tcl

set failures 0

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "check: PASS $name: $detail"
  } else {
    puts "check: FAIL $name: $detail"
    incr failures
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[microns [$box xMin]] < $x2 && [microns [$box xMax]] > $x1 && [microns [$box yMin]] < $y2 && [microns [$box yMax]] > $y1}]
}

# flow settings
set settings {}
set channel [open $::env(CHECK_CONFIG) r]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*:?\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $channel
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# routing layers
set low [dict get $settings MIN_ROUTING_LAYER]
set high [dict get $settings MAX_ROUTING_LAYER]
result [expr {$low eq "met1" && $high eq "met4"}] routing_layers "signal routing from $low to $high, met1 to met4 required"
# Each routed signal wire is decoded once, for its layers here and its points in the keep-out below.
set met5_wires 0
set wire_points {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      if {[[$decoder getLayer] getName] eq "met5"} {
        incr met5_wires
      }
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lappend wire_points [lrange [$decoder getPoint] 0 1]
    }
  }
}
result [expr {$met5_wires == 0}] met5_signal_wires "$met5_wires signal wire paths on met5"

# geometry
set core [$block getCoreArea]
set core_x1 [microns [$core xMin]]
set core_y1 [microns [$core yMin]]
set core_x2 [microns [$core xMax]]
set core_y2 [microns [$core yMax]]
set die [$block getDieArea]
set die_x1 [microns [$die xMin]]
set die_y1 [microns [$die yMin]]
set die_x2 [microns [$die xMax]]
set die_y2 [microns [$die yMax]]
set keepout_size [dict get $settings KEEPOUT_SIZE]
set keepout [list $die_x1 [expr {$die_y2 - $keepout_size}] [expr {$die_x1 + $keepout_size}] $die_y2]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set spacing [dict get $settings MACRO_SPACING]
set aspect [expr {($die_x2 - $die_x1) / ($die_y2 - $die_y1)}]
result [expr {$aspect > 1.4 && $aspect < 1.6}] aspect [format "die %.0f x %.0f um, %.2f:1" [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] $aspect]

# utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set keepout_in_core [expr {max(0, min($keepout_x2, $core_x2) - max($keepout_x1, $core_x1)) * max(0, min($keepout_y2, $core_y2) - max($keepout_y1, $core_y1))}]
set free [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1) - $keepout_in_core}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free}]
result [expr {abs($utilization - 46.0) <= 3.0}] utilization [format "%.1f%% of the core less the keep-out (cells %.0f um2, macros %.0f um2), 46%% +- 3 required" $utilization $cell_area $macro_area]

# keep-out
set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$keepout]} {
    lappend inside [$inst getName]
  }
}
result [expr {[llength $inside] == 0}] keepout_cells "[llength $inside] instances in the keep-out [lrange $inside 0 4]"
set rows 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$keepout]} {
    incr rows
  }
}
result [expr {$rows == 0}] keepout_rows "$rows rows enter the keep-out"
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlaps $shape {*}$keepout]} {
        incr shapes
      }
    }
  }
}
foreach point $wire_points {
  lassign $point x y
  if {[microns $x] > $keepout_x1 && [microns $x] < $keepout_x2 && [microns $y] > $keepout_y1 && [microns $y] < $keepout_y2} {
    incr shapes
  }
}
result [expr {$shapes == 0}] keepout_wires "$shapes strap shapes or wire points in the keep-out"
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {abs([microns [$box xMin]] - $keepout_x1) < 0.01 && abs([microns [$box yMin]] - $keepout_y1) < 0.01 &&
      abs([microns [$box xMax]] - $keepout_x2) < 0.01 && abs([microns [$box yMax]] - $keepout_y2) < 0.01} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
result [expr {[lsort $blocked] eq {met1 met2 met3 met4 met5}}] keepout_routing "routing blocked on [lsort $blocked]"
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [overlaps [$blockage getBBox] [expr {$keepout_x1 + 1}] [expr {$keepout_y1 + 1}] [expr {$keepout_x2 - 1}] [expr {$keepout_y2 - 1}]]} {
    set placement_blocked 1
  }
}
result $placement_blocked keepout_placement "hard placement blockage over the keep-out"

# macros
proc macro_box {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${prefix}\[./\]" [$inst getName]]} {
      set box [$inst getBBox]
      return [list [$inst getName] [$inst getOrient] [$inst getPlacementStatus] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  return {}
}

proc check_row {names edge orients previous_east} {
  global core_y1 core_y2 spacing
  foreach name $names {
    set found [macro_box $name]
    if {$found eq ""} {
      result 0 macro_$name "not found"
      continue
    }
    lassign $found full orient status x1 y1 x2 y2
    set problems {}
    if {$edge eq "north" && abs($y2 - $core_y2) > 0.01} {
      lappend problems "top edge $y2 is not the core's $core_y2"
    }
    if {$edge eq "south" && abs($y1 - $core_y1) > 0.01} {
      lappend problems "bottom edge $y1 is not the core's $core_y1"
    }
    if {$orient ni $orients} {
      lappend problems "orientation $orient, not one of $orients"
    }
    if {$status ni {FIRM LOCKED COVER}} {
      lappend problems "status $status"
    }
    if {$previous_east ne "" && $x1 - $previous_east < $spacing - 0.01} {
      lappend problems [format "%.2f um from its west neighbour" [expr {$x1 - $previous_east}]]
    }
    set offset [expr {fmod($y2, 6.9)}]
    if {abs($offset - 0.8) > 0.3} {
      lappend problems [format "top edge %.2f um above a 6.9 um line" $offset]
    }
    result [expr {[llength $problems] == 0}] macro_$name [expr {[llength $problems] ? [join $problems "; "] : "$full $orient at $x1 $y1"}]
    set previous_east $x2
  }
}

check_row {u_snap0 u_snap1 u_surv} north {R0 MY} $keepout_x2
check_row {u_pmap0 u_pmap1 u_msgq} south {MX R180} ""
set south_top [lindex [macro_box u_pmap0] 6]
set region [macro_box u_region]
if {$region ne ""} {
  lassign $region full orient status x1 y1 x2 y2
  set problems {}
  if {abs($x2 - $core_x2) > 0.5} {
    lappend problems "east edge $x2 is not the core's $core_x2"
  }
  if {$y1 - $south_top < $spacing - 0.01} {
    lappend problems [format "%.2f um above the south row" [expr {$y1 - $south_top}]]
  }
  if {$orient ni {MX R180}} {
    lappend problems "orientation $orient"
  }
  if {abs(fmod($y2, 6.9) - 0.8) > 0.3} {
    lappend problems [format "top edge %.2f um above a 6.9 um line" [expr {fmod($y2, 6.9)}]]
  }
  result [expr {[llength $problems] == 0}] macro_u_region [expr {[llength $problems] ? [join $problems "; "] : "$full $orient at $x1 $y1"}]
} else {
  result 0 macro_u_region "not found"
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set clashes 0
foreach a $macros {
  foreach b $macros {
    if {$a ne $b && [overlaps [$a getBBox] [microns [[$b getBBox] xMin]] [microns [[$b getBBox] yMin]] [microns [[$b getBBox] xMax]] [microns [[$b getBBox] yMax]]]} {
      incr clashes
    }
  }
}
result [expr {$clashes == 0 && [llength $macros] == 7}] macro_count "[llength $macros] macros, [expr {$clashes / 2}] overlapping pairs"

# pins
set south_macros {}
foreach name {u_pmap0 u_pmap1 u_msgq} {
  lappend south_macros [lrange [macro_box $name] 3 6]
}
set region_top [lindex $region 6]
set middle [expr {($die_x1 + $die_x2) / 2}]
set channels {}
for {set i 1} {$i < [llength $south_macros]} {incr i} {
  lappend channels [list [lindex $south_macros [expr {$i - 1}] 2] [lindex $south_macros $i 0]]
}
set middle_channel [lindex [lsort -command {apply {{a b} {
  upvar #0 middle middle
  expr {abs(([lindex $a 0] + [lindex $a 1]) / 2 - $middle) < abs(([lindex $b 0] + [lindex $b 1]) / 2 - $middle) ? -1 : 1}
}}} $channels] 0]
set south_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
  set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
  set side [expr {$x <= $die_x1 + 1 ? "west" : $x >= $die_x2 - 1 ? "east" : $y <= $die_y1 + 1 ? "south" : $y >= $die_y2 - 1 ? "north" : "inside"}]
  set problems {}
  if {[string match FE_* $name]} {
    if {$side ne "west" || $y > $keepout_y1 || $y < $keepout_y1 - 100} {
      lappend problems "$side edge at $y, not the west edge within 100 um south of the keep-out"
    }
  } elseif {[string match s_axi_* $name] || $name eq "wake_irq"} {
    if {$side ne "east" || $y < $region_top} {
      lappend problems "$side edge at $y, not the east edge above u_region"
    }
  } else {
    set in_channel [expr {$x > [lindex $south_macros end 2]}]
    foreach range $channels {
      if {$x > [lindex $range 0] && $x < [lindex $range 1]} {
        set in_channel 1
      }
    }
    if {$side ne "south" || !$in_channel} {
      lappend problems "$side edge at $x, not the south edge in a channel or east of the south row"
    }
    if {$name in {core_clk axi_clk} && !($x > [lindex $middle_channel 0] && $x < [lindex $middle_channel 1])} {
      lappend problems "not in the channel nearest the middle"
    }
    lappend south_pins [list $x $name]
  }
  if {[llength $problems]} {
    result 0 pin_$name [join $problems "; "]
  }
}
set westernmost [lindex [lsort -real -index 0 $south_pins] 0 1]
result [expr {$westernmost eq "fe_rst_n"}] pin_fe_rst_n "westernmost south pin is $westernmost"
result 1 pins "[llength [$block getBTerms]] ports checked against their edges"

# port registers
# Each register that a port feeds or that drives a port, through any chain of buffers, inverters and
# delay cells, lies within 50 um of the pin. Clocks, asynchronous resets and the static test controls
# have no port register.
# The check reads no Liberty, so a cell with exactly one signal input and one signal output is taken
# as a buffer, an inverter or a delay cell.
proc repeater {master} {
  global repeaters
  if {![info exists repeaters($master)]} {
    set inputs 0
    set outputs 0
    set others 0
    if {![$master isBlock] && ![$master isSequential]} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        switch [$mterm getIoType] {
          INPUT {incr inputs}
          OUTPUT {incr outputs}
          default {incr others}
        }
      }
    }
    set repeaters($master) [expr {$inputs == 1 && $outputs == 1 && $others == 0}]
  }
  return $repeaters($master)
}

set exempt {core_clk axi_clk FE_CLK scan_clk core_rst_n axi_rst_n fe_rst_n test_mode scan_en}
set far {}
set registers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $exempt} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
  set pin_y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
  set input [expr {[$bterm getIoType] eq "INPUT"}]

  # forward from an input pin to the loads, backward from an output pin to its driver
  set nets [list $net]
  set visited {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[repeater [$inst getMaster]]} {
        foreach other [$inst getITerms] {
          if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
        continue
      }
      if {![[$inst getMaster] isSequential]} {
        continue
      }
      incr registers
      set cell [$inst getBBox]
      set distance [expr {abs(([microns [$cell xMin]] + [microns [$cell xMax]]) / 2 - $pin_x) + abs(([microns [$cell yMin]] + [microns [$cell yMax]]) / 2 - $pin_y)}]
      if {$distance > 50} {
        lappend far [format "%s %.0f um" [$bterm getName] $distance]
      }
    }
  }
}
result [expr {[llength $far] == 0}] port_registers "[llength $far] of $registers port registers beyond 50 um of their pins [lrange $far 0 4]"

# supply pins on met5
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
result [expr {[lsort -unique $supply_layers] eq "met5"}] supply_pins "supply pins on [lsort -unique $supply_layers]"

# scan
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set cell [$master getName]
  if {[string match *__sdf* $cell] || [string match *__sedf* $cell]} {
    incr scan
  } elseif {![string match *__dl* $cell] && ![string match *clkp* $cell]} {
    lappend plain "[$inst getName] ($cell)"
  }
}
result [expr {[llength $plain] == 0 && $scan > 0}] scan_flops "$scan scan flops, [llength $plain] plain flops [lrange $plain 0 2]"

# chains
# A chain runs from a scan_in port through Q to SCD of each flop, or through a lockup latch, to a scan_out port.
set stitched 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCD]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver ne "NULL" && ![string match *conb* [[[$driver getInst] getMaster] getName]]} {
      incr stitched
    }
  }
}
if {$stitched == 0} {
  puts "check: NOTE chains: not stitched yet"
} else {
  # From each net the trace looks through buffers, since repair adds some on the chain, for the one
  # scan input, lockup latch or scan_out port that it feeds.
  proc next_in_chain {net} {
    set nets [list $net]
    set found {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [$inst findITerm GATE_N] ne "NULL")} {
          lappend found [list $pin $inst]
        } elseif {[$iterm isInputSignal] && $pin eq "A" && [$inst findITerm X] ne "NULL" && [regexp {__(clk)?(buf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
    return $found
  }

  set lengths {}
  set problems {}
  foreach name [lsort -dictionary [lmap b [$block getBTerms] {expr {[string match scan_in* [$b getName]] ? [$b getName] : [continue]}}]] {
    set bterm [$block findBTerm $name]
    set length 0
    set net [$bterm getNet]
    set ending ""
    while {$ending eq "" && $length < 100000} {
      set found [next_in_chain $net]
      if {[llength $found] != 1} {
        lappend problems "[$bterm getName] after $length flops feeds [llength $found] chain elements"
        break
      }
      lassign [lindex $found 0] kind object
      if {$kind eq "port"} {
        set ending $object
      } else {
        if {$kind eq "SCD"} {
          incr length
        }
        set net [[$object findITerm Q] getNet]
      }
    }
    lappend lengths $length
    if {$ending ne [string map {scan_in scan_out} [$bterm getName]]} {
      lappend problems "[$bterm getName] ends at '$ending'"
    }
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  result [expr {[llength $lengths] == 8 && $longest - $shortest <= 0.02 * $longest + 2 && [llength $problems] == 0}] chains "chain lengths $lengths [lrange $problems 0 2]"
}

puts "check: $failures failed"
if {$failures > 0} {
  exit 1
}
