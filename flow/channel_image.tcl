# usage: FLOW_ODB=... FLOW_IMAGE=... openroad -gui ... flow/channel_image.tcl
# The channel between u_pmap1 and u_msgq and the logic north of it, clock nets only, met2 and met4.
read_db $::env(FLOW_ODB)

gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/met2" visible true
gui::set_display_controls "Layers/met4" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area {1380 0 1600 660} -width 700 $::env(FLOW_IMAGE)
