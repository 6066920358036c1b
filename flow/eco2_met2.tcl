source flow/eco_load.tcl
source flow/antenna_repair.tcl
source scripts/clock_distribution.tcl
source flow/eco2_lift.tcl
set_thread_count $::env(ECO_THREADS)

# met2 closed along runs that the detailed router keeps
# The detailed router can leave a lifted net's met4 guides for met2 although met4 has free tracks
# there: in eco-27 core_clk_branch_0_3_clk ran 415 um up the channel between u_pmap1 and u_msgq on
# met2, rising to met4 only for a step at each boundary of the router's work regions (every seven
# gcells), while met4 tracks within its guides were free. Routed again on guides widened to four
# gcells either side it took the same wires, and with met2 closed only under the old run it went
# back to met2 a few tracks over. So for each distribution net still over its pin access, every free
# met2 track within four gcells either side of each of its met2 runs is closed by a temporary routing
# obstruction, outside macros and 0.3 um from any met2 shape already there (met2's spacing beside a
# shape 3 um wide or more is 0.28 um), which leaves no gap wide enough for a wire; its wire goes, the
# router routes it again, and the obstructions go. Other nets keep their wires, so the obstructions
# touch no existing shape. With 0.45 um, trial eco-30 left a free track between a strap's via pads and
# a signal wire, and the net took it (331 um of met2).
#
# This is a session of its own because the detailed router reads obstructions only when it first
# reads the design in a session: created after the layers session's routes, they changed nothing in
# trial eco-29.
proc met2_taken {x1 y1 x2 y2} {
  set taken {}
  # half a met2 wire's width, and half a via's met2 pad at most
  set wire [expr {round(0.07 * $::dbu)}]
  set pad [expr {round(0.2 * $::dbu)}]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] ne "met2"} {
            continue
          }
          if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
            lappend taken [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
          }
        }
      }
      continue
    }
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set point {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_JUNCTION]} {
        set layer [[$decoder getLayer] getName]
        set point {}
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set next [lrange [$decoder getPoint] 0 1]
        if {$layer eq "met2"} {
          lassign [expr {[llength $point] ? $point : $next}] px py
          lassign $next nx ny
          if {max($px, $nx) >= $x1 && min($px, $nx) <= $x2 && max($py, $ny) >= $y1 && min($py, $ny) <= $y2} {
            lappend taken [list [expr {min($px, $nx) - $wire}] [expr {max($px, $nx) + $wire}] [expr {min($py, $ny)}] [expr {max($py, $ny)}]]
          }
        }
        set point $next
      } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
        set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        lassign $point px py
        if {"met2" in $layers && [llength $point] && $px >= $x1 && $px <= $x2 && $py >= $y1 && $py <= $y2} {
          lappend taken [list [expr {$px - $pad}] [expr {$px + $pad}] $py $py]
        }
        set layer [lindex $layers [expr {[lindex $layers 0] eq $layer ? 1 : 0}]]
      }
    }
  }
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
        lappend taken [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  return $taken
}

# $runs: the net's met2 runs as {x y1 y2}, read before its wire went
proc close_met2 {net runs} {
  set layer [[ord::get_db_tech] findLayer met2]
  set bloat [expr {round(0.3 * $::dbu)}]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getBBox]
  }
  set obstructions {}
  if {![llength $runs]} {
    return {}
  }
  set xs [lmap run $runs {lindex $run 0}]
  set taken [met2_taken [expr {[tcl::mathfunc::min {*}$xs] - $::spread}] \
    [tcl::mathfunc::min {*}[lmap run $runs {lindex $run 1}]] \
    [expr {[tcl::mathfunc::max {*}$xs] + $::spread}] [tcl::mathfunc::max {*}[lmap run $runs {lindex $run 2}]]]
  foreach run $runs {
    lassign $run sx y1 y2
    set x1 [expr {max($sx - $::spread, $::core_x1)}]
    set x2 [expr {min($sx + $::spread, $::core_x2)}]
    # a pin of the net within a gcell of an end keeps that gcell open for its access
    foreach box $pins {
      if {[$box xMax] >= $x1 && [$box xMin] <= $x2} {
        if {[$box yMax] >= $y1 - $::gcell && [$box yMin] <= $y1 + $::gcell} {
          set y1 [expr {max($y1, [$box yMax]) + $::gcell}]
        }
        if {[$box yMin] <= $y2 + $::gcell && [$box yMax] >= $y2 - $::gcell} {
          set y2 [expr {min($y2, [$box yMin]) - $::gcell}]
        }
      }
    }
    if {$y2 - $y1 <= $::gcell} {
      continue
    }
    set x $x1
    set here [lmap interval $taken {
      lassign $interval a b ya yb
      expr {$b >= $x1 && $a <= $x2 && $yb >= $y1 && $ya <= $y2 ? [list $a $b] : [continue]}
    }]
    foreach interval [lsort -integer -index 0 $here] {
      lassign $interval a b
      if {$a - $bloat > $x} {
        lappend obstructions [odb::dbObstruction_create $::block $layer $x $y1 [expr {$a - $bloat}] $y2]
      }
      set x [expr {max($x, $b + $bloat)}]
    }
    if {$x2 > $x} {
      lappend obstructions [odb::dbObstruction_create $::block $layer $x $y1 $x2 $y2]
    }
  }
  return $obstructions
}

proc met2_runs {net} {
  set runs {}
  foreach segment [distribution::segments $net] {
    lassign $segment name x1 y1 x2 y2
    if {$name eq "met2" && $x1 == $x2 && abs($y2 - $y1) > $::gcell} {
      lappend runs [list $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
    }
  }
  return $runs
}


set mux [distribution::mux $block core_clk]
if {$mux eq "NULL"} {
  error "eco: no clock mux on core_clk"
}
set distribution [distribution::nets $mux $distribution::default_cells]
set lowered [lmap name [split [string trim [read [open $::env(ECO2_MOVED)]]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name, which the layers session moved"
  }
  set net
}]
foreach net $distribution {
  if {[$net getWire] eq "NULL"} {
    error "eco: distribution net [$net getName] has no wire"
  }
}
set over [lmap net $distribution {expr {[low_length $net] > [allowance $net] ? $net : [continue]}}]
puts "eco: met2 session, [llength $over] of [llength $distribution] distribution nets over their pin access"

set moved_nets {}
if {[llength $over]} {
  set held {}
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  set signatures_before [wire_signatures]
  set runs [dict create]
  foreach net $over {
    dict set runs $net [met2_runs $net]
    odb::dbWire_destroy [$net getWire]
    if {$net ni $lowered} {
      lappend lowered $net
    }
  }
  set obstructions {}
  foreach net $over {
    set closed [close_met2 $net [dict get $runs $net]]
    puts [format "eco: %s, %d met2 runs, %d obstructions" [$net getName] [llength [dict get $runs $net]] \
      [llength $closed]]
    lappend obstructions {*}$closed
  }
  eco::route
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }

  # antennas, as in the layers session
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas_held -ratio_margin 30
    foreach net $lowered {
      set length [lift $net]
      if {$length > 0} {
        puts [format "eco: antenna round %d, %s, %.0f um of guides moved to met3 and met4 again" $round [$net getName] $length]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    eco::route
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco2_met2_antennas.log

  foreach net $over {
    puts [format "eco: after %s li1 to met5 %s um" [$net getName] [join [layer_row $net] /]]
  }
  dict for {name signature} [wire_signatures] {
    if {![dict exists $signatures_before $name] || [dict get $signatures_before $name] ne $signature} {
      if {[$block findNet $name] ni $over} {
        lappend moved_nets $name
      }
    }
  }
  puts "eco: the router rerouted [llength $moved_nets] other nets"
  foreach object $held {
    $object setDoNotTouch 1
  }
}

set still 0
foreach net $distribution {
  if {[$net getWire] eq "NULL" || [low_length $net] > [allowance $net]} {
    incr still
    puts "eco: [$net getName] still over its pin access on li1 to met2"
  }
}
puts "eco: distribution layers after the met2 session, $still of [llength $distribution] nets over their pin access"

set file [open $::env(ECO_OUTPUT).nets w]
puts $file [join $moved_nets \n]
close $file
set file [open $::env(ECO_OUTPUT).moved w]
puts $file [join [lmap net $lowered {$net getName}] \n]
close $file
write_db $::env(ECO_OUTPUT)
