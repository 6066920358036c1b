# usage: FLOW_ODB=... FLOW_IMAGE=... openroad -gui ... flow/images.tcl
read_db $::env(FLOW_ODB)
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
# a routed database shows its wires too
gui::set_display_controls "Shape Types/Routing/*" visible [info exists ::env(FLOW_ROUTED)]
if {[info exists ::env(FLOW_ROUTED)]} {
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
}
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Blockages/*" visible true
save_image -area $area -width 1400 $::env(FLOW_IMAGE)

# power grid view
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
save_image -area $area -width 2000 [file rootname $::env(FLOW_IMAGE)]_grid.png
