namespace eval plan {
  # macro rows, west to east, by instance name
  variable north_row {u_snap0 u_snap1 u_surv}
  variable south_row {u_pmap0 u_pmap1 u_msgq}
  variable east_macro u_region
  variable clock_pin clk0

  # Global-routing cells are 6.9 um tall. SRAM top edges 0.8 um above a cell boundary routed, where
  # edges at 2.5 and 3.6 um above one overflowed.
  variable gcell 6.9
  variable top_edge_offset 0.8

  # front-end pocket, south of the keep-out and west of u_snap0
  variable pocket_units {u_fe_capture u_fe_clk_mux u_fe_fifo u_fe_decimator u_fe_rst_sync u_fifo_write_rst_sync u_fifo_read_rst_sync}
  # The global placer counts every placement blockage, the keep-out, the channel blockages and the
  # SRAM pin-edge strips too, as fixed area inside a fence wherever it lies (GPL-0017), so the fence
  # is made tall enough to leave room once that area, 271,000 um2, is taken off.
  variable pocket_height 900

  # pins
  variable west_ports {FE_D[0] FE_D[1] FE_CLK FE_D[2]}
  variable middle_ports {core_rst_n axi_rst_n core_clk axi_clk scan_clk test_mode scan_en}
  variable west_channel_ports {fe_rst_n}
  variable east_ports {s_axi_* wake_irq}
}

proc plan::to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plan::to_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc plan::box {rect} {
  return [list [to_microns [$rect xMin]] [to_microns [$rect yMin]] [to_microns [$rect xMax]] [to_microns [$rect yMax]]]
}

proc plan::keepout {} {
  lassign [box [[ord::get_db_block] getDieArea]] x1 y1 x2 y2
  set size $::env(KEEPOUT_SIZE)
  return [list $x1 [expr {$y2 - $size}] [expr {$x1 + $size}] $y2]
}

proc plan::macro {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${prefix}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "plan: expected one macro under $prefix, found [llength $found]"
  }
  return [lindex $found 0]
}

proc plan::snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc plan::site_width {} {
  return [to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]
}

# lower-left corners and the orientations allowed in each place
proc plan::macro_slots {} {
  variable north_row
  variable south_row
  variable east_macro
  variable gcell
  variable top_edge_offset
  lassign [box [[ord::get_db_block] getCoreArea]] core_x1 core_y1 core_x2 core_y2
  set spacing $::env(MACRO_SPACING)
  set step [site_width]
  set slots {}

  set x [expr {[lindex [keepout] 2] + $spacing}]
  foreach name $north_row {
    set master [[macro $name] getMaster]
    set width [to_microns [$master getWidth]]
    set height [to_microns [$master getHeight]]
    set x [snap_up $x $step]
    lappend slots $name $x [expr {$core_y2 - $height}] {R0 MY}
    set x [expr {$x + $width + $spacing}]
  }

  set x $core_x1
  set south_top $core_y1
  foreach name $south_row {
    set master [[macro $name] getMaster]
    set width [to_microns [$master getWidth]]
    set x [snap_up $x $step]
    lappend slots $name $x $core_y1 {MX R180}
    set south_top [expr {max($south_top, $core_y1 + [to_microns [$master getHeight]])}]
    set x [expr {$x + $width + $spacing}]
  }

  set master [[macro $east_macro] getMaster]
  set width [to_microns [$master getWidth]]
  set height [to_microns [$master getHeight]]
  set y [expr {$south_top + $spacing}]
  set lift [expr {fmod($top_edge_offset - fmod($y + $height, $gcell) + 2 * $gcell, $gcell)}]
  set y [expr {round(($y + $lift) * 200) / 200.0}]
  lappend slots $east_macro [expr {floor(($core_x2 - $width) / $step + 1e-9) * $step}] $y {MX R180}
  return $slots
}

# the south channels between neighbouring south-row macros, west to east, as x ranges
proc plan::south_channels {slots} {
  variable south_row
  set ranges {}
  set previous ""
  foreach name $south_row {
    set x [dict get [slot_of $slots $name] x]
    if {$previous ne ""} {
      lappend ranges [list $previous $x]
    }
    set previous [expr {$x + [to_microns [[[macro $name] getMaster] getWidth]]}]
  }
  return $ranges
}

proc plan::slot_of {slots name} {
  foreach {slot_name x y orients} $slots {
    if {$slot_name eq $name} {
      return [dict create x $x y $y orients $orients]
    }
  }
  error "plan: no slot for $name"
}

# the core_clk root lies at the south channel nearest the middle of the die
proc plan::clock_root {slots} {
  lassign [box [[ord::get_db_block] getDieArea]] die_x1 die_y1 die_x2 die_y2
  set middle [expr {($die_x1 + $die_x2) / 2}]
  set best ""
  foreach range [south_channels $slots] {
    set centre [expr {([lindex $range 0] + [lindex $range 1]) / 2}]
    if {$best eq "" || abs($centre - $middle) < abs($best - $middle)} {
      set best $centre
    }
  }
  return [list $best $die_y1]
}

proc plan::place_macros {} {
  variable clock_pin
  set slots [macro_slots]
  lassign [clock_root $slots] root_x root_y
  set placed {}
  foreach {name x y orients} $slots {
    set inst [macro $name]
    set best ""
    foreach orient $orients {
      $inst setOrient $orient
      $inst setLocation [to_dbu $x] [to_dbu $y]
      lassign [box [[$inst findITerm $clock_pin] getBBox]] px1 py1 px2 py2
      set distance [expr {abs(($px1 + $px2) / 2 - $root_x) + abs(($py1 + $py2) / 2 - $root_y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $orient $distance]
      }
    }
    $inst setOrient [lindex $best 0]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    lappend placed [$inst getName] $x $y [lindex $best 0]
  }
  return $placed
}

# gaps between macros of one row and between the keep-out and the first north macro
proc plan::channels {} {
  set boxes [list [keepout]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [box [$inst getBBox]]
    }
  }
  set spacing $::env(MACRO_SPACING)
  set found {}
  foreach a $boxes {
    foreach b $boxes {
      lassign $a ax1 ay1 ax2 ay2
      lassign $b bx1 by1 bx2 by2
      set gap [expr {$bx1 - $ax2}]
      set y1 [expr {max($ay1, $by1)}]
      set y2 [expr {min($ay2, $by2)}]
      if {$gap > 0 && $gap <= 1.5 * $spacing && $y2 > $y1} {
        lappend found [list $ax2 $y1 $bx1 $y2]
      }
    }
  }
  return $found
}

proc plan::track {layer_name value} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pitch [to_microns [$layer getPitch]]
  set offset [to_microns [$layer getOffset]]
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc plan::port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getName] eq $pattern || [string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {[llength $matched] == 0} {
      error "plan: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# spreads ports evenly over a span of one edge, west to east or south to north
proc plan::spread {names edge from to} {
  lassign [box [[ord::get_db_block] getDieArea]] die_x1 die_y1 die_x2 die_y2
  # pins are 1 um long, so their centres stand 0.5 um inside the die edge
  set inset 0.5
  set count [llength $names]
  set step [expr {($to - $from) / max($count, 1)}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west {
        place_pin -pin_name $name -layer met3 -location [list [expr {$die_x1 + $inset}] [track met3 $position]] \
          -pin_size {1.0 0.3} -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer met3 -location [list [expr {$die_x2 - $inset}] [track met3 $position]] \
          -pin_size {1.0 0.3} -force_to_die_boundary
      }
      south {
        place_pin -pin_name $name -layer met2 -location [list [track met2 $position] [expr {$die_y1 + $inset}]] \
          -pin_size {0.14 1.0} -force_to_die_boundary
      }
    }
    set position [expr {$position + $step}]
  }
}

proc plan::place_ports {} {
  variable west_ports
  variable middle_ports
  variable west_channel_ports
  variable east_ports
  variable south_row
  variable east_macro
  lassign [box [[ord::get_db_block] getCoreArea]] core_x1 core_y1 core_x2 core_y2
  set slots [macro_slots]

  # front end, just south of the keep-out
  set keepout_south [lindex [keepout] 1]
  spread [port_names $west_ports] west [expr {$keepout_south - 20}] [expr {$keepout_south - 5}]

  # axi and interrupt, east edge above u_region
  set region_top [lindex [box [[macro $east_macro] getBBox]] 3]
  spread [port_names $east_ports] east [expr {$region_top + 20}] [expr {$core_y2 - 20}]

  # south channels
  set channels [south_channels $slots]
  lassign [clock_root $slots] root_x
  set middle ""
  foreach range $channels {
    if {abs(([lindex $range 0] + [lindex $range 1]) / 2 - $root_x) < 1e-3} {
      set middle $range
    }
  }
  set margin 10
  lassign [lindex $channels 0] west_x1 west_x2
  spread [port_names $west_channel_ports] south [expr {$west_x1 + $margin}] [expr {$west_x1 + 2 * $margin}]
  spread [port_names $middle_ports] south [expr {[lindex $middle 0] + $margin}] [expr {[lindex $middle 1] - $margin}]

  # scan and any other port, east of the south row
  set placed [concat [port_names $west_ports] [port_names $east_ports] [port_names $west_channel_ports] [port_names $middle_ports]]
  set rest {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact $placed $name] < 0 && [$bterm getSigType] ni {POWER GROUND}} {
      lappend rest $name
    }
  }
  set last [lindex $south_row end]
  set east_of_row [expr {[dict get [slot_of $slots $last] x] + [to_microns [[[macro $last] getMaster] getWidth]]}]
  spread [lsort -dictionary $rest] south [expr {$east_of_row + $margin}] [expr {$core_x2 - $margin}]
}

# the pocket as a box: from the west core edge to u_snap0, below the keep-out
proc plan::pocket {} {
  variable pocket_height
  lassign [box [[ord::get_db_block] getCoreArea]] core_x1
  set keepout_south [lindex [keepout] 1]
  set snap0_west [lindex [box [[macro u_snap0] getBBox]] 0]
  return [list $core_x1 [expr {$keepout_south - $pocket_height}] $snap0_west $keepout_south]
}

proc plan::unit_insts {units} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach unit $units {
      if {[regexp "^${unit}\[./\]" [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# cells that stand inside a fence but belong to no group, such as port and repair buffers, join the
# fence's group so that legalization keeps them where they are
proc plan::adopt_fence_cells {} {
  set block [ord::get_db_block]
  set adopted 0
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    set group [lindex $groups 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
          continue
        }
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          $group addInst $inst
          incr adopted
        }
      }
    }
  }
  return $adopted
}
