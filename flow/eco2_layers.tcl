source flow/eco_load.tcl
source flow/antenna_repair.tcl
source scripts/clock_distribution.tcl
set_thread_count $::env(ECO_THREADS)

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

# guide length on met1 and met2 beyond one gcell a box, in microns
proc low_guides {net} {
  set length 0
  set boxes {}
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni $::low_layers} {
      continue
    }
    set box [$guide getBox]
    set extent [expr {max([$box dx], [$box dy]) - $::gcell}]
    if {$extent > 0} {
      incr length $extent
      lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list [expr {double($length) / $::dbu}] $boxes]
}

# lowered distribution nets
set mux [distribution::mux $block core_clk]
if {$mux eq "NULL"} {
  error "eco: no clock mux on core_clk"
}
set distribution [distribution::nets $mux $distribution::default_cells]
set lowered {}
puts "eco: core_clk distribution, [llength $distribution] nets"
foreach net $distribution {
  if {[$net getWire] eq "NULL"} {
    error "eco: distribution net [$net getName] has no wire"
  }
  if {[low_length $net] > [allowance $net]} {
    lappend lowered $net
    puts [format "eco: before %s li1 to met5 %s um" [$net getName] [join [layer_row $net] /]]
  }
}
puts "eco: [llength $lowered] distribution nets with wire on li1 to met2 beyond their pin access"
if {![llength $lowered]} {
  error "eco: no distribution net to move"
}

# gcell pitch
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
puts [format "eco: gcell %.2f um" [expr {double($gcell) / $dbu}]]

# Lanes along each low run: a vertical run needs met4 and a horizontal one met3, one gcell either side.
proc lanes_of {runs} {
  set lanes {}
  foreach run $runs {
    lassign $run layer xa ya xb yb
    set x1 [expr {min($xa, $xb)}]
    set x2 [expr {max($xa, $xb)}]
    set y1 [expr {min($ya, $yb)}]
    set y2 [expr {max($ya, $yb)}]
    if {$x2 - $x1 < $::gcell && $y2 - $y1 < $::gcell} {
      continue
    }
    if {$x2 - $x1 < $y2 - $y1} {
      lappend lanes [list met4 [expr {$x1 - $::gcell}] $y1 [expr {$x2 + $::gcell}] $y2]
    } else {
      lappend lanes [list met3 $x1 [expr {$y1 - $::gcell}] $x2 [expr {$y2 + $::gcell}]]
    }
  }
  return $lanes
}

# signal nets with a run along a lane on the lane's layer
proc holders {lanes} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [$net getBTermCount] > 0} {
      continue
    }
    set along 0
    foreach segment [distribution::segments $net] {
      lassign $segment layer x1 y1 x2 y2
      foreach lane $lanes {
        lassign $lane lane_layer lx1 ly1 lx2 ly2
        if {$layer eq $lane_layer && min($x1, $x2) <= $lx2 && max($x1, $x2) >= $lx1
            && min($y1, $y2) <= $ly2 && max($y1, $y2) >= $ly1} {
          set along 1
          break
        }
      }
      if {$along} {
        break
      }
    }
    if {$along} {
      lappend found $net
    }
  }
  return $found
}

# A net whose pins are all disconnected leaves the global router's grid, and its tracks with it.
proc release {nets} {
  foreach net $nets {
    set pins [lmap iterm [$net getITerms] {list [$iterm getInst] [[$iterm getMTerm] getName]}]
    dict set ::released [$net getName] $pins
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
  }
}

proc reconnect {} {
  dict for {name pins} $::released {
    set net [$::block findNet $name]
    foreach pin $pins {
      lassign $pin inst mterm
      [$inst findITerm $mterm] connect $net
    }
  }
}

# A pin taken off and put back marks the net for the incremental router.
proc reroute_marked {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [distribution::loads $net] 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# distribution first
# The signal nets that run on met3 or met4 along each lowered net's low wire leave the grid, and the
# distribution nets are routed again on met3 and met4 with those tracks free. Where a route still
# takes met1 or met2 guides, the holders along those guides leave too, up to three rounds. Cells and
# nets marked dont_touch cannot lose or gain a pin, so the marks are lifted until the end.
set held {}
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend held $object
  }
}
set released [dict create]
eco::start
set lanes [lanes_of [concat {*}[lmap net $lowered {
  lmap segment [distribution::segments $net] {
    expr {[lindex $segment 0] in $low_layers ? $segment : [continue]}
  }
}]]]
for {set round 1} {$round <= 3} {incr round} {
  if {$round > 1} {
    global_route -start_incremental
  }
  set taken [holders $lanes]
  release $taken
  puts "eco: round $round, [llength $lanes] lanes, [llength $taken] signal nets off the grid"
  reroute_marked $lowered
  global_route -end_incremental -allow_congestion
  set lanes {}
  set still 0
  foreach net $lowered {
    lassign [low_guides $net] length boxes
    puts [format "eco: round %d, %s %.0f um of met1 and met2 guides" $round [$net getName] $length]
    if {$length > [allowance $net]} {
      incr still
      lappend lanes {*}[lanes_of $boxes]
    }
  }
  if {$still == 0} {
    break
  }
}
if {$still} {
  puts "eco: $still distribution nets keep met1 or met2 guides after three rounds"
}

# signal nets again
# The released nets come back on met1 to met4 around the distribution, which holds its tracks.
global_route -start_incremental
reconnect
puts "eco: [dict size $released] signal nets routed again"
global_route -end_incremental -allow_congestion
eco::route

# antennas
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas_held -ratio_margin 30
  eco::route
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco2_antennas.log

set still 0
foreach net $lowered {
  puts [format "eco: after %s li1 to met5 %s um" [$net getName] [join [layer_row $net] /]]
}
foreach net $distribution {
  if {[$net getWire] eq "NULL" || [low_length $net] > [allowance $net]} {
    incr still
    puts "eco: [$net getName] still over its pin access on li1 to met2"
  }
}
puts "eco: distribution layers, $still of [llength $distribution] nets over their pin access"

foreach object $held {
  $object setDoNotTouch 1
}
set file [open $::env(ECO_OUTPUT).nets w]
puts $file [join [dict keys $released] \n]
close $file
set file [open $::env(ECO_OUTPUT).moved w]
puts $file [join [lmap net $lowered {$net getName}] \n]
close $file
write_db $::env(ECO_OUTPUT)
