# Procedures shared by the sessions of release 1.4's ECO that move the core_clk distribution off
# met1 and met2 (flow/eco2_layers.tcl, flow/eco2_met2.tcl). They read the session's $block and $dbu.

# Wire on li1 to met2 within this length of each pin counts as its pin access, as in the layer check.
set pin_allowance 15.0
set low_layers {li1 met1 met2}

proc low_length {net} {
  set lengths [distribution::layer_lengths $net]
  set low 0
  foreach layer $::low_layers {
    if {[dict exists $lengths $layer]} {
      incr low [dict get $lengths $layer]
    }
  }
  return [expr {double($low) / $::dbu}]
}

proc allowance {net} {
  return [expr {$::pin_allowance * ([$net getITermCount] + [$net getBTermCount])}]
}

proc layer_row {net} {
  set lengths [distribution::layer_lengths $net]
  return [lmap layer {li1 met1 met2 met3 met4 met5} {
    format %.0f [expr {[dict exists $lengths $layer] ? double([dict get $lengths $layer]) / $::dbu : 0}]
  }]
}

set grid_x [[$block getGCellGrid] getGridX]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]

# A lifted run may take its tracks four gcells either side of its own, which spans the channel, since
# the global router put several lowered runs in one gcell column there, whose met4 tracks are taken
# (core_clk_branch_0_0_clk, 0_3 and 0_12 stayed on met2 in run eco-22 with none either side).
set spread [expr {4 * $gcell}]
set core [$block getCoreArea]
set core_x1 [$core xMin]
set core_y1 [$core yMin]
set core_x2 [$core xMax]
set core_y2 [$core yMax]

# guides two layers up
# The global router gives these nets met3 as their lowest layer, and lowers a run to met1 or met2 where
# its model of met3 or met4 is full. In the channel between u_pmap1 and u_msgq that model counts 7 of
# a gcell's met4 tracks after the flow's 15% adjustment, and the core_clk branches fill them. The
# channel holds no signal net on met4 to release, while about 27 of its 65 met4 tracks carry wire,
# so each run of more than a gcell on met1 or met2 moves to met3 or met4 over the same gcells, with a
# via stack at both ends down to the layer that it left. The detailed router routes the net again on
# these guides.
proc lift {net} {
  set tech [ord::get_db_tech]
  set runs {}
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set box [$guide getBox]
    if {[$layer getName] in {met1 met2} && [$guide getViaLayer] eq $layer && max([$box dx], [$box dy]) > $::gcell} {
      lappend runs [list $guide [$layer getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach run $runs {
    odb::dbGuide_destroy [lindex $run 0]
  }
  set moved 0
  foreach run $runs {
    lassign $run guide level x1 y1 x2 y2
    set upper [$tech findRoutingLayer [expr {$level + 2}]]
    if {$x2 - $x1 > $y2 - $y1} {
      set wide [list $x1 [expr {max($y1 - $::spread, $::core_y1)}] $x2 [expr {min($y2 + $::spread, $::core_y2)}]]
      set ends [list [list $x1 $y1 [expr {$x1 + $::gcell}] $y2] [list [expr {$x2 - $::gcell}] $y1 $x2 $y2]]
    } else {
      set wide [list [expr {max($x1 - $::spread, $::core_x1)}] $y1 [expr {min($x2 + $::spread, $::core_x2)}] $y2]
      set ends [list [list $x1 $y1 $x2 [expr {$y1 + $::gcell}]] [list $x1 [expr {$y2 - $::gcell}] $x2 $y2]]
    }
    odb::dbGuide_create $net $upper $upper [odb::Rect x {*}$wide] 0
    foreach end $ends {
      for {set step $level} {$step < $level + 2} {incr step} {
        odb::dbGuide_create $net [$tech findRoutingLayer $step] [$tech findRoutingLayer [expr {$step + 1}]] \
          [odb::Rect x {*}$end] 0
      }
    }
    incr moved [expr {max($x2 - $x1, $y2 - $y1)}]
  }
  return [expr {double($moved) / $::dbu}]
}

# a signature of each net's wire: its number of entries and of shapes
proc wire_signatures {} {
  set signatures [dict create]
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set signatures [$net getName] [list [[$net getWire] length] [[$net getWire] count]]
    }
  }
  return $signatures
}
