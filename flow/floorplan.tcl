source flow/plan.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# scan flops
# Every flop becomes its scan twin here, before the grid is built. The chains are stitched after
# global placement.
scan_replace

# keep-out
lassign [plan::keepout] keepout_x1 keepout_y1 keepout_x2 keepout_y2
create_blockage -region [list $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]
foreach layer_name {met1 met2 met3 met4 met5} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [plan::to_dbu $keepout_x1] [plan::to_dbu $keepout_y1] [plan::to_dbu $keepout_x2] [plan::to_dbu $keepout_y2]
}

# rows under the keep-out
# Rows that enter the keep-out, or whose top rail would, are shortened to start at its east edge, so
# that neither taps nor rails are drawn inside it and no tap is left without a rail.
set keepout_east [plan::to_dbu $keepout_x2]
set keepout_south [plan::to_dbu [expr {$keepout_y1 - 1.0}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_south || [$box xMin] >= $keepout_east} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set start [expr {[$box xMin] + (($keepout_east - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
  set sites [expr {([$box xMax] - $start) / $site_width}]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $sites $site_width
}

# srams
set placed [plan::place_macros]
foreach {name x y orient} $placed {
  puts "macro $name at $x $y $orient"
}

# front-end fence
# The capture flops, the fe_clk logic and the FIFO's read side stay in the pocket by the front-end
# pins, and nothing else enters it, which keeps the fe_clk tree short and core_clk sinks out of the
# far corner.
lassign [plan::pocket] pocket_x1 pocket_y1 pocket_x2 pocket_y2
set region [odb::dbRegion_create $block front_end]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [plan::to_dbu $pocket_x1] [plan::to_dbu $pocket_y1] [plan::to_dbu $pocket_x2] [plan::to_dbu $pocket_y2]
set group [odb::dbGroup_create $region front_end]
set members [plan::unit_insts $plan::pocket_units]
foreach inst $members {
  $group addInst $inst
}
puts "front-end fence: [llength $members] instances"

# channel blockages
# The channels between neighbouring SRAMs are kept free of logic with soft blockages, because cells
# there crowd the routes that enter the channel mouths.
foreach channel [plan::channels] {
  create_blockage -region $channel -soft
}

# sram pin edges
# A strip two global-routing cells deep along each SRAM's pin edge is kept free of logic as well. The
# routing cells at those edges have little room left beside the macro, and the pins' wires need it.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [plan::box [$inst getBBox]] x1 y1 x2 y2
  set above 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lassign [plan::box [$iterm getBBox]] px1 py1 px2 py2
      incr above [expr {$py1 + $py2 > $y1 + $y2 ? 1 : -1}]
    }
  }
  set depth [expr {2 * $plan::gcell}]
  if {$above > 0} {
    create_blockage -region [list $x1 $y2 $x2 [expr {$y2 + $depth}]] -soft
  } else {
    create_blockage -region [list $x1 [expr {$y1 - $depth}] $x2 $y1] -soft
  }
}

# pins
plan::place_ports
