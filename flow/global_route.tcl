source flow/legalize.tcl

# supplies of untouchable cells
# global_connect skips every cell marked dont_touch (ODB-0383), which left the SRAM pin buffers
# without supply pins, so the mark is lifted around one more global_connect.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "supplies joined on [llength $held] dont_touch cells"

source flow/routing_layers.tcl

# overflow in incremental routes
# Repair after global routing reroutes the nets that it changes, and those incremental routes, unlike
# the full one, have no iterations to clear overflow. In route-2 they left one gcell one track over
# at the SRAM pin edges (GRT-0232 inside repair, GRT-0116 after it) and stopped the flow. Every
# route keeps such overflow for the detailed router, and each one's overflow stays in its log. The
# repair's own routes take the setting of the last full route, and the flow's incremental routes
# get it here.
set ::env(GLOBAL_ROUTE_ARGS) "$::env(GLOBAL_ROUTE_ARGS) -allow_congestion"
if {[info commands ::grt_global_route] eq ""} {
  rename ::global_route ::grt_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::grt_global_route {*}$args]
  }
}

# inputs of untouchable cells
# The repairs after global routing may split a net's loads behind a new buffer, and with a dont_touch
# SRAM pin driver among those loads the resizer stops (RSZ-3006 on u_region/net5328 in a trial of
# release 1.5's RTL). Each input net of such a driver is marked dont_touch for the repairs alone, so
# the repairs leave it as placement's repair left it, and the mark is taken off after each repair.
proc ::held_inputs {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch] && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  return $nets
}
foreach command {repair_design repair_timing} {
  if {[info commands ::rsz_$command] eq ""} {
    rename ::$command ::rsz_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set nets [::held_inputs]
      foreach net $nets {
        $net setDoNotTouch 1
      }
      puts "[llength $nets] input nets of dont_touch cells held for COMMAND"
      set status [catch {uplevel 1 [list ::rsz_COMMAND {*}$args]} result options]
      foreach net $nets {
        $net setDoNotTouch 0
      }
      return -options $options $result
    }]
  }
}

# clock tree rules
# Global routing stopped in repair on a tree's root net (GRT-0183, heap underflow in 3D maze
# routing) while the tree builder's non-default rule was on it, so the rules are taken off.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# sram pin edges
# The global-routing cells that straddle an SRAM's pin edge have no vertical room where the macro
# covers them, so a cell placed there cannot leave them. That row of cells is cleared by hard
# blockages until global routing and its repairs are done.
set block [ord::get_db_block]
set ::sram_edge_blockages {}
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
  if {$above > 0} {
    set strip [list $x1 $y2 $x2 [expr {ceil($y2 / $plan::gcell) * $plan::gcell}]]
  } else {
    set strip [list $x1 [expr {floor($y1 / $plan::gcell) * $plan::gcell}] $x2 $y1]
  }
  lappend ::sram_edge_blockages [odb::dbBlockage_create $block {*}[lmap value $strip {plan::to_dbu $value}]]
}
detailed_placement
