# usage: FLOW_ODB=... FLOW_IMAGE=... [FLOW_IMAGE_TITLE=...] openroad -gui ... flow/unit_image.tcl
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# units in data-flow order: name, highlight group, colour, instances
# The GUI has no query for its highlight palette, so the colours are those it paints for each
# group. Group 9 repeats group 6 and groups above 15 are drawn as outlines only, so neither is used.
set groups {
  {"front end" 0 #00ff00 {u_fe_* u_fifo_*_rst_sync}}
  {"snapshot" 1 #ffff00 {u_snapshot u_snap0 u_snap1}}
  {"acquisition control" 2 #00ffff {u_acq}}
  {"correlator bank" 3 #ff00ff {u_corr_bank}}
  {"power map and peak search" 4 #ff0000 {u_power u_pmap0 u_pmap1}}
  {"tracking channels" 5 #008000 {u_trk*}}
  {"loop filter" 6 #800080 {u_loop_filter}}
  {"decoder" 8 #ffa500 {u_symbol_select u_viterbi_acs u_viterbi_traceback u_surv}}
  {"framing and reporting" 10 #c0ff00 {u_frame_sync u_msg_queue u_msgq u_region_match u_region}}
  {"bus and registers" 12 #ffc0cb {u_axi_slave u_reg_bank u_mem_window}}
}
set uncoloured {u_core_clk_mux u_axi_clk_mux u_core_rst_sync u_core_rst_delay u_axi_rst_sync}

# every unit in exactly one group
set patterns $uncoloured
foreach group $groups {
  lappend patterns {*}[lindex $group 3]
}
set units {}
foreach inst [$block getInsts] {
  set path [split [$inst getName] /]
  if {[llength $path] > 1} {
    dict lappend units [lindex $path 0] $inst
  }
}
foreach unit [lsort [dict keys $units]] {
  set matches 0
  foreach pattern $patterns {
    incr matches [string match $pattern $unit]
  }
  if {$matches != 1} {
    error "units: $unit matches $matches groups"
  }
}
foreach pattern $patterns {
  if {[llength [dict keys $units $pattern]] == 0} {
    error "units: $pattern matches no unit"
  }
}

# display
gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Labels" visible true

# colour by unit, with the centre of its standard cells in the log
foreach group $groups {
  lassign $group name index colour members
  set count 0
  set x 0.0
  set y 0.0
  foreach pattern $members {
    select -type Inst -name "$pattern/*" -highlight $index
    foreach unit [dict keys $units $pattern] {
      foreach inst [dict get $units $unit] {
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
  }
  set x [ord::dbu_to_microns [expr {round($x / $count)}]]
  set y [ord::dbu_to_microns [expr {round($y / $count)}]]
  puts [format "units: %-26s %6d cells, centre %6.0f %6.0f um  %s" $name $count $x $y $members]
}

# legend below the die
set entries {}
foreach group $groups {
  lassign $group name index colour members
  lappend entries $colour "$name: [join $members {, }]"
}
lappend entries #a0a0a4 "uncoloured: top-level port and repair buffers, lockup latches, [join $uncoloured {, }]"

set line 40.0
set rows [expr {([llength $entries] / 2 + 1) / 2}]
set legend_height [expr {$line * ($rows + 2.5)}]
set title "columbine_dcr placement by unit"
if {[info exists ::env(FLOW_IMAGE_TITLE)]} {
  set title $::env(FLOW_IMAGE_TITLE)
}
gui::add_label 20 [expr {-0.5 * $line}] $title "top left" "#ffffff" 13
gui::add_label [expr {$die_width - 20}] [expr {-0.5 * $line}] "flow/unit_image.tcl on [file tail $::env(FLOW_ODB)]" "top right" "#a0a0a4" 10

set entry 0
foreach {colour text} $entries {
  set x [expr {20 + $die_width / 2.0 * ($entry % 2)}]
  set y [expr {-$line * (1.7 + $entry / 2)}]
  gui::add_label $x $y "\u25a0" "top left" $colour 11
  gui::add_label [expr {$x + 35}] $y $text "top left" "#e0e0e0" 11
  incr entry
}

save_image -area [list 0 -$legend_height $die_width $die_height] -width 1400 $::env(FLOW_IMAGE)
