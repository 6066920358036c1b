# usage: FLOW_ODB=... FLOW_IMAGE=... [FLOW_IMAGE_TITLE=...] openroad -gui ... flow/gate_image.tcl
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# gate kinds: name, highlight group, colour, instance patterns of the gate cells
set kinds {
  {"SRAM clk0 gates" 0 #00ff00 {u_snap*/u_macro_gate/u_icg u_pmap*/u_macro_gate/u_icg u_surv/u_macro_gate/u_icg u_msgq/u_macro_gate/u_icg u_region/u_macro_gate/u_icg}}
  {"SRAM read data gates" 1 #ffff00 {u_snap*/u_read_gate/u_icg u_pmap*/u_read_gate/u_icg u_surv/u_read_gate/u_icg u_msgq/u_read_gate/u_icg u_region/u_read_gate/u_icg}}
  {"correlator dump gates" 2 #00ffff {u_corr_bank/*u_dump_gate/u_icg}}
  {"tracking word and dump gates" 3 #ff00ff {u_trk*/u_word_gate/u_icg u_trk*/u_dump_gate/u_icg}}
  {"unit gates" 4 #ff0000 {u_acq/* u_power/* u_viterbi_acs/* u_viterbi_traceback/* u_loop_filter/* u_frame_sync/* u_msg_queue/* u_region_match/* u_snapshot/* u_mem_window/* u_reg_bank/*}}
  {"release 1.4 gates (bank groups, tracking bursts)" 5 #008000 {u_corr_bank/group*.u_gate/u_icg u_trk*/u_gate/u_icg}}
}

# every clock gate in exactly one kind
set gates {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set counts [dict create]
foreach inst $gates {
  set name [$inst getName]
  set matched {}
  foreach kind $kinds {
    foreach pattern [lindex $kind 3] {
      if {[string match $pattern $name]} {
        lappend matched [lindex $kind 0]
        break
      }
    }
  }
  if {[llength $matched] != 1} {
    error "gates: $name matches [llength $matched] kinds"
  }
  dict incr counts [lindex $matched 0]
}

gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Labels" visible true

foreach kind $kinds {
  lassign $kind name index colour patterns
  foreach inst $gates {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        select -type Inst -name [$inst getName] -highlight $index
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        gui::add_label $x $y "\u25cf" "center" $colour 12
        break
      }
    }
  }
  puts [format "gates: %-48s %4d" $name [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]]
}

# legend below the die
set line 40.0
set rows [expr {([llength $kinds] + 1) / 2}]
set legend_height [expr {$line * ($rows + 2.5)}]
set title "columbine_dcr clock gates"
if {[info exists ::env(FLOW_IMAGE_TITLE)]} {
  set title $::env(FLOW_IMAGE_TITLE)
}
gui::add_label 20 [expr {-0.5 * $line}] $title "top left" "#ffffff" 13
gui::add_label [expr {$die_width - 20}] [expr {-0.5 * $line}] "flow/gate_image.tcl on [file tail $::env(FLOW_ODB)]" "top right" "#a0a0a4" 10
set entry 0
foreach kind $kinds {
  lassign $kind name index colour patterns
  set x [expr {20 + $die_width / 2.0 * ($entry % 2)}]
  set y [expr {-$line * (1.7 + $entry / 2)}]
  gui::add_label $x $y "\u25cf" "top left" $colour 11
  gui::add_label [expr {$x + 35}] $y "$name ([dict get $counts $name])" "top left" "#e0e0e0" 11
  incr entry
}

save_image -area [list 0 -$legend_height $die_width $die_height] -width 1400 $::env(FLOW_IMAGE)
