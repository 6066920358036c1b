source flow/plan.tcl

# libraries by corner
define_corners slow typical fast
foreach corner {slow typical fast} {
  foreach library $::env(ECO_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}

read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# parasitics
# Every corner reads the routed wires as OpenRCX extracted them from this database, with the kit's
# via resistances. Nets left unrouted by the session before, a few hold buffers' at most, are timed
# on their pin loads alone: parasitics estimated for them in a new session crashed the delay
# calculator (Table::findValueOrder2).
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}
source $::env(PLATFORM_DIR)/setRC.tcl
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
puts "eco: $unrouted nets without wires"

# constraints of the mode
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set_dont_use $::env(DONT_USE_CELLS)

namespace eval eco {
  variable mode [file rootname [file tail $::env(ECO_SDC)]]
}

# Fillers go and global routing turns incremental. Nets that repair changes are timed on placement
# estimates. Repair on global-route parasitics stopped on nets whose routes the flow's later repairs
# and antenna diodes had left behind (RSZ-0074, route-2).
proc eco::start {} {
  set_global_routing_layer_adjustment met1 0.6
  set_global_routing_layer_adjustment met2 0.45
  set_global_routing_layer_adjustment met3 0.2
  set_global_routing_layer_adjustment met4 0.15
  set_routing_layers -signal met1-met4 -clock met3-met4

  # check_placement also sets up the placement grid, without which insert_buffer -location crashes
  remove_fillers
  check_placement
  global_route -start_incremental
  est::set_parasitics_src placement
}

# The router can stop on a pin left without an access point by a new neighbour, on a net that the
# ECO did not touch (DRT-1231). That net's wires go too, and the router runs again.
proc eco::route {{iterations 64}} {
  variable mode
  set_thread_count $::env(ECO_ROUTE_THREADS)
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -droute_end_iter $iterations -verbose 1 \
        -output_drc $::env(REPORTS_DIR)/6_0_eco_${mode}_drc.rpt
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt > 4 || ![llength $pins]} {
      error $message
    }
    foreach {line pin} $pins {
      set iterm [$::block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$::block findITerm [string map {\\ ""} $pin]]
      }
      if {$iterm eq "NULL"} {
        error "eco: the router names pin $pin, which is not in the database"
      }
      foreach other [[$iterm getInst] getITerms] {
        set net [$other getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      puts "eco: $pin had no access point, its cell's nets are routed again"
    }
  }
  set_thread_count $::env(ECO_THREADS)
}

# Every signal wire goes, and the detailed router routes the whole block again on the global routes
# that the database keeps. Routed incrementally on route-3, the changed nets left 1,250 to 1,340
# shorts and spacing errors that no later iteration moved (eco-6 to eco-8); the whole block, as the
# flow routes it, had none.
proc eco::unroute {} {
  set count 0
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco: wires of $count nets taken off for a whole detailed route"
}

proc eco::centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco::pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc eco::microns {point} {
  return [lmap value $point {expr {double($value) / $::dbu}}]
}

# A point just outside the macro edge that holds the pin, where a cell at the pin can stand.
proc eco::beside_pin {iterm} {
  lassign [centre $iterm] x y
  set box [[$iterm getInst] getBBox]
  set clear [expr {3 * $::dbu}]
  set gaps [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $clear}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $clear}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $clear}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $clear}]]]
  return [microns [lrange [lindex [lsort -integer -index 0 $gaps] 0] 1 2]]
}

# worst slew (ns) at a pin in one corner, to 0.1 ps; with report_slews' default of two digits the
# report of eco-9 gave 0.07 ns for 0.0666 and counted 4 SRAM pins over 0.06 ns for 50
proc eco::slew {pin corner} {
  sta::redirect_string_begin
  report_slews -digits 4 -scenes $corner $pin
  set text [sta::redirect_string_end]
  set worst 0.0
  foreach {range} [regexp -all -inline {[0-9.]+:[0-9.]+} $text] {
    set worst [expr {max($worst, [lindex [split $range :] 1])}]
  }
  return $worst
}

# pins over their slew or capacitance limit in one corner: {pin limit value}
proc eco::violators {check corner} {
  sta::redirect_string_begin
  report_check_types -$check -violators -scenes $corner -digits 4
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin limit value]} {
      lappend found [list $pin $limit $value]
    }
  }
  return $found
}

proc eco::worst {side corner} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -scenes $corner]
  if {![llength $paths]} {
    return [list inf -]
  }
  set path [lindex $paths 0]
  return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

proc eco::summary {tag} {
  variable mode
  foreach corner {slow typical fast} {
    lassign [worst max $corner] setup setup_end
    lassign [worst min $corner] hold hold_end
    set slews [violators max_slew $corner]
    set caps [violators max_capacitance $corner]
    puts [format "eco: %s %s %s setup %s (%s) hold %s (%s) slew %d cap %d" $tag $mode $corner \
      $setup $setup_end $hold $hold_end [llength $slews] [llength $caps]]
    foreach violator [lrange [concat $slews $caps] 0 5] {
      puts "eco:   over the limit: $violator"
    }
  }
}

# each net's pins with their cells and places, and each cell's master and place
proc eco::snapshot {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]
    }]
    dict set nets [$net getName] [lsort $pins]
  }
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [list $nets $cells]
}

# Cells that the ECO neither added, resized nor moved are locked while the new ones are legalized,
# then every net whose pins changed or moved loses its wires and is routed again. Tie cells stay
# free: two in route-2 stood closer to a neighbour than their padding allows.
proc eco::legalize_and_reroute {before} {
  lassign $before nets_before cells_before
  set locked {}
  set free {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $cells_before $name] && ![string match *conb* [[$inst getMaster] getName]]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend free $inst [$inst getLocation]
    }
  }
  source flow/legalize.tcl
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach {inst location} $free {
    lassign $location x1 y1
    lassign [$inst getLocation] x2 y2
    if {abs($x2 - $x1) + abs($y2 - $y1) > 20 * $::dbu} {
      puts [format "eco: %s moved %.0f um in legalization" [$inst getName] [expr {double(abs($x2 - $x1) + abs($y2 - $y1)) / $::dbu}]]
    }
  }
  check_placement -verbose

  # A cell resized in place keeps its nets' wires, which the detailed router mends. Rerouting those
  # nets too, and taking their antenna diodes off, made the router detour 2-pin nets by up to 0.9 mm
  # (run eco-4).
  lassign [snapshot] nets_after cells_after
  set changed 0
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      set net [$::block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  set added 0
  set altered 0
  dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
      incr added
    } elseif {[dict get $cells_before $name] ne $cell} {
      incr altered
    }
  }
  puts "eco: $added cells added, $altered resized or moved, $changed nets to route again"
  global_route -end_incremental -allow_congestion
}

# hold repair in the session's mode, then a delay cell (0.44 ns at ss) ahead of each endpoint that
# repair left below zero (RSZ-0064) where setup has room for it, up to three in a row
proc eco::repair_hold {margin} {
  variable mode
  repair_timing -hold -hold_margin $margin -setup_margin $margin
  set mended 0
  for {set round 0} {$round < 3} {incr round} {
    set pins {}
    foreach corner {slow typical fast} {
      foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1 -scenes $corner] {
        set pin [get_property $path endpoint]
        if {![$pin is_top_level_port]} {
          lappend pins [get_full_name $pin]
        }
      }
    }
    set pins [lsort -unique $pins]
    set earlier $mended
    foreach name $pins {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      set setup [lindex [find_timing_paths -path_delay max -to [get_pins $name] -scenes slow] 0]
      if {$setup ne "" && [get_property $setup slack] < 0.5} {
        puts "eco: $name left, its setup slack at ss would not take a delay cell"
        continue
      }
      set cell ${mode}_hold_mend_$mended
      insert_buffer -load_pins [list $name] -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 \
        -location [microns [centre [$iterm getInst]]] -buffer_name $cell -net_name ${cell}_net
      puts "eco: $cell ahead of $name"
      incr mended
    }
    if {$mended == $earlier} {
      break
    }
  }
  puts "eco: $mode hold, $mended delay cells ahead of endpoints that repair left"
}
