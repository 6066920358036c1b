# usage: ODB=db.odb TOLERANCE=1 openroad -exit scripts/utilization.tcl

set target 46.0
set tolerance $::env(TOLERANCE)
set keepout_size 300.0
set planned_cells 63573

read_db $::env(ODB)
set block [ord::get_db_block]

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# cells by kind
# Decap cells have supply pins only, so they go with fill. Antenna diodes, like taps, take sites that
# logic cannot use and count toward the utilization.
foreach kind {cells taps diodes fill macros} {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macros
  } elseif {$type eq "CORE_WELLTAP" || [string match "ENDCAP*" $type]} {
    set kind taps
  } elseif {$type eq "CORE_ANTENNACELL"} {
    set kind diodes
  } elseif {$type eq "CORE_SPACER"} {
    set kind fill
  } else {
    set kind fill
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        set kind cells
        break
      }
    }
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# core less the keep-out
# The keep-out stands at the die's northwest corner, and only its part inside the core is taken off.
set core [$block getCoreArea]
set die [$block getDieArea]
set keepout_x1 [microns [$die xMin]]
set keepout_x2 [expr {$keepout_x1 + $keepout_size}]
set keepout_y2 [microns [$die yMax]]
set keepout_y1 [expr {$keepout_y2 - $keepout_size}]
set core_x1 [microns [$core xMin]]
set core_y1 [microns [$core yMin]]
set core_x2 [microns [$core xMax]]
set core_y2 [microns [$core yMax]]
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set keepout_area [expr {max(0.0, min($keepout_x2, $core_x2) - max($keepout_x1, $core_x1)) *
  max(0.0, min($keepout_y2, $core_y2) - max($keepout_y1, $core_y1))}]
set free_area [expr {$core_area - $keepout_area}]
set used_area [expr {$area(cells) + $area(taps) + $area(diodes) + $area(macros)}]
set utilization [expr {100.0 * $used_area / $free_area}]

# table
puts "utilization: $::env(ODB)"
puts [format "%-28s %8s %14s" item count "area um2"]
foreach {kind label} {cells "standard cells" taps "well taps" diodes "antenna diodes" macros "SRAM macros" fill "fill and decap, not counted"} {
  puts [format "%-28s %8d %14.1f" $label $count($kind) $area($kind)]
}
puts [format "%-28s %8s %14.1f" "core" "" $core_area]
puts [format "%-28s %8s %14.1f" "keep-out inside the core" "" $keepout_area]
puts [format "%-28s %8s %14.1f" "core less the keep-out" "" $free_area]
puts [format "utilization: %.2f%% of the core less the keep-out, target %.1f%% +- %.1f" $utilization $target $tolerance]
puts [format "utilization: %d standard cells against the %d placed cells planned, %+.1f%%" $count(cells) $planned_cells \
  [expr {100.0 * ($count(cells) - $planned_cells) / $planned_cells}]]

# verdict
if {abs($utilization - $target) > $tolerance} {
  puts [format "utilization: FAIL %.2f%% is more than %.1f points from %.1f%%" $utilization $tolerance $target]
  exit 1
}
puts [format "utilization: PASS %.2f%% is within %.1f points of %.1f%%" $utilization $tolerance $target]
