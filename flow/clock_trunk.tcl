# core_clk trunk
# The stock tree builder reached the core_clk registers 4.3 to 5.2 ns after the port at ss, against
# 3.5 ns (run cts-1). At ss a clkbuf_16 takes about 0.3 ns with a light load and 1.0 ns at 0.7 pF,
# and a stage with a slow input slows the next too, so each buffer of the trunk drives one branch.
# Beside the clock mux, four clkbuf_16 each feed the branch buffers of one quarter of the sinks, and
# each branch buffer drives the wire to one tap, a clkbuf_16 in the middle of a sixteenth of the
# sinks or of a smaller part where the sinks are sparse. The tree builder buffers each tap's net
# and each gate's output down to the registers. Every cut is at the median on the longer side. The
# clock gates' trees are the deepest, so their branch buffers hang on the mux itself, which is
# upsized to mux2_8 for the load. The SRAM clock pins, and the gates that serve fewer sinks than a
# tap, join the tap trees after they are built (flow/cts.tcl).
namespace eval trunk {
  variable tap_cuts 2
  variable tap_span 700
  variable small_part 8
  variable repeat_span 1600
  variable cell sky130_fd_sc_hd__clkbuf_16
  variable taps {}
  variable quarters {}
  variable repeaters {}
  variable gates {}
  # A clock gate on the mux keeps a branch of its own from the mux when it serves at least this many
  # sinks, about as many as a tap, whose tree it then stands for. The 27 taps of release 1.4 served
  # 365 sinks on average and its smallest gate with a branch, a tracking channel's, 354.
  variable branch_gate_sinks 300
  # A gate on the mux with fewer sinks, but more than the four leaves of 24 that it drives itself
  # (flow/cts_prepare.tcl), has a tree of two levels or more below it. Hung in a tap's tree its
  # registers landed 0.3 to 1.3 ns after the tap's own at the tree stage, so it takes a branch from
  # its quarter's feed, as a tap does. A smaller gate stands at its registers and joins the tap tree
  # that serves them once that tree is built (flow/cts.tcl), so that it loads neither the mux nor the
  # channel between u_pmap1 and u_msgq with a branch of its own.
  variable feed_gate_sinks 97
  # the gates of release 1.4 (flow/clock_trunk.tcl keeps their branches on the mux)
  variable mux_gate_pattern {^(u_corr_bank/group\\\[\d+\\\]\.u_gate|u_trk\d+/u_gate)/u_icg$}
  # each correlator group's dump gate, which shares its group gate's branch
  variable companion_pattern {^u_corr_bank/group\\\[(\d+)\\\]\.u_dump_gate/u_icg$}
  variable branch_gate_names {}
  variable gate_sinks {}
  variable sram_gates {}
}

proc trunk::is_gate {inst} {
  return [string match *clkp* [[$inst getMaster] getName]]
}

proc trunk::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc trunk::clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

# sinks that a clock gate serves, counted through the gates below it
proc trunk::gated_sinks {gate} {
  set count 0
  set net [output_net $gate]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load [$iterm getInst]
      incr count [expr {[is_gate $load] ? [gated_sinks $load] : 1}]
    }
  }
  return $count
}

# A gate on a branch of the trunk, reached from a branch buffer through buffers alone, roots a branch;
# a gate in a tap's tree does not.
proc trunk::on_branch {inst} {
  if {![is_gate $inst]} {
    return 0
  }
  set input [clock_input $inst]
  for {set depth 0} {$input ne "NULL" && [$input getNet] ne "NULL" && $depth < 32} {incr depth} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set name [[$driver getInst] getName]
    if {[regexp {^core_clk_branch_\d+_\d+$} $name]} {
      return 1
    }
    if {[string match core_clk_tap_* $name] || ![regexp {__(clk)?(buf|inv)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
  }
  return 0
}

# the register and macro clock pins below a net, through buffers and gates
proc trunk::sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_gate $inst] || [regexp {__(clk)?(buf|inv)} [[$inst getMaster] getName]]} {
      set output [output_net $inst]
      if {$output ne "NULL"} {
        lappend found {*}[sinks_below $output]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc trunk::core_clk_mux {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_core_clk_mux/* [$inst getName]] && [string match *__mux2* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "trunk: no core_clk clock mux"
}

# The clock pins that join the tree only once it is built, as {instance pin root}: the clock pin of
# every SRAM, or of the gate in front of it, and of every gate that gets no branch. Tied clock pins
# are left alone. The gates that get a branch, those with branch_gate_sinks anywhere and those on the
# mux with feed_gate_sinks, are counted here, while the gates below them still hang on their nets.
proc trunk::late_pins {} {
  variable branch_gate_sinks
  variable feed_gate_sinks
  variable branch_gate_names
  variable gate_sinks
  variable sram_gates
  set block [ord::get_db_block]
  set pins {}
  set sram_gates {}
  set mux_net [output_net [core_clk_mux]]
  set branch_gate_names {}
  foreach inst [$block getInsts] {
    if {[is_gate $inst]} {
      set sinks [gated_sinks $inst]
      dict set gate_sinks [$inst getName] $sinks
      set input [clock_input $inst]
      if {$sinks >= $branch_gate_sinks || ($sinks >= $feed_gate_sinks && $input ne "NULL" && [$input getNet] eq $mux_net)} {
        lappend branch_gate_names [$inst getName]
      }
    }
  }
  foreach inst [$block getInsts] {
    set iterm NULL
    if {[[$inst getMaster] isBlock]} {
      foreach candidate [$inst getITerms] {
        set net [$candidate getNet]
        if {$net eq "NULL" || ![$candidate isInputSignal]
            || ![get_property [get_pins [$inst getName]/[[$candidate getMTerm] getName]] is_register_clock]} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match *conb* [[[$driver getInst] getMaster] getName]]} {
          continue
        }
        set iterm $candidate
        if {$driver ne "NULL" && [is_gate [$driver getInst]]} {
          set iterm [clock_input [$driver getInst]]
          lappend sram_gates [[$driver getInst] getName]
        }
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      }
    } elseif {[is_gate $inst] && [$inst getName] ni $branch_gate_names} {
      set iterm [clock_input $inst]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set entry [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        if {$entry ni $pins} {
          lappend pins $entry
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# a point just outside the macro edge that holds a pin, at the given distance in database units
proc trunk::beside_pin {iterm distance} {
  set pin [$iterm getBBox]
  set box [[$iterm getInst] getBBox]
  lassign [centre $iterm] x y
  if {[$pin yMin] <= [$box yMin]} {
    return [list $x [expr {[$box yMin] - $distance}]]
  } elseif {[$pin yMax] >= [$box yMax]} {
    return [list $x [expr {[$box yMax] + $distance}]]
  } elseif {[$pin xMin] <= [$box xMin]} {
    return [list [expr {[$box xMin] - $distance}] $y]
  }
  return [list [expr {[$box xMax] + $distance}] $y]
}

proc trunk::centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A point that falls on a macro or in the keep-out moves to the nearest edge outside it, 10 um clear.
proc trunk::clear {x y} {
  variable blocked
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {10 * $dbu}]
  if {![info exists blocked]} {
    set blocked {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lassign [plan::keepout] kx1 ky1 kx2 ky2
    lappend blocked [lmap value [list $kx1 $ky1 $kx2 $ky2] {plan::to_dbu $value}]
  }
  set boxes $blocked
  lassign [plan::box [$block getCoreArea]] cx1 cy1 cx2 cy2
  set core [lmap value [list $cx1 $cy1 $cx2 $cy2] {plan::to_dbu $value}]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 - $margin && $x < $x2 + $margin && $y > $y1 - $margin && $y < $y2 + $margin} {
      set moves {}
      foreach {nx ny} [list [expr {$x1 - $margin}] $y [expr {$x2 + $margin}] $y $x [expr {$y1 - $margin}] $x [expr {$y2 + $margin}]] {
        lassign $core kx1 ky1 kx2 ky2
        if {$nx > $kx1 + $margin && $nx < $kx2 - $margin && $ny > $ky1 + $margin && $ny < $ky2 - $margin} {
          lappend moves [list [expr {abs($nx - $x) + abs($ny - $y)}] $nx $ny]
        }
      }
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

proc trunk::buffer {name x y {master ""}} {
  variable cell
  if {$master eq ""} {
    set master $cell
  }
  set block [ord::get_db_block]
  lassign [clear $x $y] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

proc trunk::middle {points} {
  set sx 0
  set sy 0
  foreach point $points {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# two halves of {x y iterm} points, cut at the median on the longer side
proc trunk::halves {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# 2^cuts parts of the points
proc trunk::parts_of {points cuts} {
  set found [list $points]
  for {set cut 0} {$cut < $cuts} {incr cut} {
    set found [concat {*}[lmap part $found {halves $part}]]
  }
  return $found
}

# A part whose sinks spread over more than tap_span, half the perimeter of their box, is halved
# again, so that no tap's tree spans a sparse corner of the die.
proc trunk::compact {points} {
  variable tap_span
  set limit [expr {$tap_span * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= $limit || [llength $points] < 64} {
    return [list $points]
  }
  return [concat {*}[lmap half [halves $points] {compact $half}]]
}

# A part with fewer than small_part free sinks gives them to the part of its quarter whose middle is
# nearest, so that it takes no branch through the channel of its own. The registers of the late
# gates count in the cut but not here, and they left a part of one register (u_mem_window/wake_irq)
# and one of six, each on a 2 mm branch, and the first was the latest sink of run tree15-12. Giving
# away every part under 32 left 15 taps, whose trees spread too far (run tree15-10). A cut leaves at
# least 32 sinks a part, so a tree without late gates keeps every part.
proc trunk::merge_small {parts} {
  variable small_part
  set kept {}
  set small {}
  foreach part $parts {
    set free [llength [lmap point $part {expr {[lindex $point 2] ne "" ? 1 : [continue]}}]]
    if {$free > 0 && $free < $small_part} {
      lappend small $part
    } else {
      lappend kept $part
    }
  }
  if {![llength [lmap part $kept {expr {[llength [lmap point $part {expr {[lindex $point 2] ne "" ? 1 : [continue]}}]] ? 1 : [continue]}}]]} {
    return $parts
  }
  foreach part $small {
    lassign [middle $part] x y
    set best ""
    set index 0
    foreach other $kept {
      if {[llength [lmap point $other {expr {[lindex $point 2] ne "" ? 1 : [continue]}}]]} {
        lassign [middle $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      incr index
    }
    lset kept $best [concat [lindex $kept $best] [lmap point $part {expr {[lindex $point 2] ne "" ? $point : [continue]}}]]
  }
  return $kept
}

# A clock wire longer than repeat_span gets clkbuf_16 repeaters spaced evenly along its path, x
# first, so that no driver sees the whole wire. Returns the net that reaches the far end. The core_clk
# branches keep their single buffer: with repeaters on the 17 branches over 1,600 um the latest
# register came 0.4 ns later at placement (runs/clock_trunk.rst).
proc trunk::repeat {name net x1 y1 x2 y2 {span ""}} {
  variable repeat_span
  variable repeaters
  if {$span eq ""} {
    set span $repeat_span
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set dx [expr {abs($x2 - $x1)}]
  set length [expr {$dx + abs($y2 - $y1)}]
  set count [expr {int(ceil(double($length) / ($span * $dbu))) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$length * $index / ($count + 1)}]
    if {$distance <= $dx} {
      set x [expr {$x1 + ($x2 >= $x1 ? $distance : -$distance)}]
      set y $y1
    } else {
      set x $x2
      set y [expr {$y1 + ($y2 >= $y1 ? 1 : -1) * ($distance - $dx)}]
    }
    set repeater [buffer ${name}_repeat_$index $x $y]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm X] getNet]
    lappend repeaters $repeater
  }
  return $net
}

proc trunk::build {} {
  variable tap_cuts
  variable taps
  variable quarters
  variable gates
  variable branch_gate_names
  variable branch_gate_sinks
  variable gate_sinks
  set block [ord::get_db_block]
  set mux [core_clk_mux]
  $mux swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]
  set clock_net [[$mux findITerm X] getNet]
  set sinks {}
  set branch_gates {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [centre $iterm] x y
    set inst [$iterm getInst]
    if {[is_gate $inst] && [$inst getName] in $branch_gate_names} {
      lappend branch_gates [list $x $y $iterm]
      lappend gates $inst
    } else {
      lappend sinks [list $x $y $iterm]
    }
    $iterm disconnect
  }

  # The registers behind the late gates on the mux count where they stand when the sinks are cut into
  # taps, though only the gates join the taps' trees, once they are built, so that each tap stands
  # among all the registers that its tree will serve.
  set served 0
  foreach entry $::late_clock_pins {
    lassign $entry name pin root
    set inst [$block findInst $name]
    if {$root ne [$clock_net getName] || ![is_gate $inst]} {
      continue
    }
    foreach iterm [sinks_below [output_net $inst]] {
      lappend sinks [list {*}[centre $iterm] ""]
      incr served
    }
  }

  lassign [centre $mux] mx my
  set groups [parts_of $sinks 2]
  set quarter_points [lmap group $groups {middle $group}]
  set gate_groups [lrepeat [llength $groups] {}]
  foreach gate $branch_gates {
    lassign $gate x y
    set best 0
    set best_distance ""
    set index 0
    foreach point $quarter_points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lset gate_groups $best [concat [lindex $gate_groups $best] [list $gate]]
  }

  # Of the gates with branch_gate_sinks, only the bank's group gates and the tracking channels' burst
  # gates, the gates of release 1.4, keep their branches on the mux: their trees are the deepest, and
  # the review of the power plan allows no new gate on the mux. A new gate of that size takes a branch
  # from its quarter's feed, as a tap does. Release 1.4's RTL has no other gate of that size, so it
  # keeps every such branch on the mux.
  variable mux_gate_pattern
  variable companion_pattern
  set companions {}

  set quarter_index 0
  foreach group $groups quarter_gates $gate_groups {
    set feed [buffer core_clk_trunk_$quarter_index $mx $my]
    [$feed findITerm A] connect $clock_net
    set feed_net [[$feed findITerm X] getNet]
    lappend quarters $feed
    set tap_index 0
    set parts {}
    foreach part [parts_of $group $tap_cuts] {
      lappend parts {*}[compact $part]
    }
    set parts [merge_small $parts]
    foreach part $parts {
      if {![llength [lmap point $part {expr {[lindex $point 2] ne "" ? 1 : [continue]}}]]} {
        continue
      }
      lassign [middle $part] tx ty
      set branch [buffer core_clk_branch_${quarter_index}_$tap_index $mx $my]
      [$branch findITerm A] connect $feed_net
      set tap [buffer core_clk_tap_${quarter_index}_$tap_index $tx $ty]
      [$tap findITerm A] connect [[$branch findITerm X] getNet]
      set tap_net [[$tap findITerm X] getNet]
      foreach point $part {
        if {[lindex $point 2] ne ""} {
          [lindex $point 2] connect $tap_net
        }
      }
      lappend taps $tap
      incr tap_index
    }
    foreach gate $quarter_gates {
      set name [[[lindex $gate 2] getInst] getName]
      if {[regexp $companion_pattern $name]} {
        lappend companions $gate
        continue
      }
      set branch [buffer core_clk_branch_${quarter_index}_$tap_index $mx $my]
      set deep [expr {[dict get $gate_sinks $name] >= $branch_gate_sinks && [regexp $mux_gate_pattern $name]}]
      [$branch findITerm A] connect [expr {$deep ? $clock_net : $feed_net}]
      [lindex $gate 2] connect [[$branch findITerm X] getNet]
      incr tap_index
    }
    incr quarter_index
  }
  # A group's dump gate shares its group gate's branch, so that neither takes a branch of its own
  # through the channel and both start their trees at the same height.
  foreach gate $companions {
    set name [[[lindex $gate 2] getInst] getName]
    regexp $companion_pattern $name -> group
    set partner [$block findInst "u_corr_bank/group\\\[$group\\\].u_gate/u_icg"]
    if {$partner eq "NULL"} {
      error "trunk: no group gate beside $name"
    }
    set partner_net [[clock_input $partner] getNet]
    if {$partner_net eq "NULL" || ![regexp {^core_clk_branch_\d+_\d+$} [[[$partner_net getFirstOutput] getInst] getName]]} {
      error "trunk: the group gate beside $name has no branch"
    }
    [lindex $gate 2] connect $partner_net
  }
  puts [format "core_clk trunk: %d sinks on %d taps, %d clock gates, %d feed and %d branch buffers" \
    [expr {[llength $sinks] - $served}] [llength $taps] [llength $branch_gates] [llength $quarters] [expr {[llength $taps] + [llength $branch_gates] - [llength $companions]}]]
  if {$served} {
    puts "core_clk trunk: the taps also stand among the $served registers of the gates that join their trees"
  }
}

# The nets that the tree builder buffers: the taps', every clock gate's output below any clock that
# drives more than one register of its own, and the roots of the other clocks.
proc trunk::tree_nets {} {
  variable taps
  set block [ord::get_db_block]
  set nets [lmap tap $taps {[[$tap findITerm X] getNet] getName}]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[is_gate $inst]} {
      set net [output_net $inst]
      set registers 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && ![regexp {__(clk)?(buf|inv)} [[[$iterm getInst] getMaster] getName]]} {
            incr registers
          }
        }
      }
      if {$registers > 1} {
        lappend nets [$net getName]
      }
    } elseif {[string match *__mux2* $name] && [regexp {^u_(axi|fe)_clk_mux/} [$inst getName]]} {
      lappend nets [[[$inst findITerm X] getNet] getName]
    }
  }
  return $nets
}
