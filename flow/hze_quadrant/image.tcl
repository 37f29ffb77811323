# Picture of the placed quadrant: cells, banks and the upper supply straps
read_db $::env(REPORT_ODB)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true

# The area must be given, or the offscreen view saves nothing. Below about
# one pixel a row the cells are not drawn, which sets the width.
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -width 720 $::env(REPORT_IMAGE)
exit
