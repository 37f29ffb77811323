# Picture of a routed level's clock nets: trunk, H-tree, taps and trees
read_db $::env(REPORT_ODB)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Clock" visible true

# REPORT_AREA (x1 y1 x2 y2, um) crops the picture, the whole die by default
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
if {[info exists ::env(REPORT_AREA)]} {
  set area $::env(REPORT_AREA)
}
save_image -area $area -width $::env(REPORT_WIDTH) $::env(REPORT_IMAGE)
exit
