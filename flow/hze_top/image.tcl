# Picture of the routed top: quadrants, cells and the upper supply straps
read_db $::env(REPORT_ODB)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal2" visible true
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Layers/Metal3" visible true
gui::set_display_controls "Layers/Metal4" visible true

set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -width 1600 $::env(REPORT_IMAGE)
exit
