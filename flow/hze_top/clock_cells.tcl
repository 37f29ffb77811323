# Clock cells at their fixed places, once the quadrants are placed
# The macro placer refuses fixed cells, so they are placed after it.
source [file join [file dirname [info script]] ../lib/checks.tcl]
source [file join [file dirname [info script]] cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west [expr {[$core xMin] / double($dbu)}]
set east [expr {[$core xMax] / double($dbu)}]
set north [expr {[$core yMax] / double($dbu)}]
set quadrants [lsort -dictionary [lmap inst [macro_insts] {$inst getName}]]
set quadrant_top [expr {[[[$block findInst [lindex $quadrants 0]] getBBox] yMax] / double($dbu)}]
set strip_south [expr {$quadrant_top + 2 * 3.78}]

# root gates
# Each quadrant's root gate sits in the first strip row right above the
# quadrant's clock pin.
foreach name $quadrants {
  set q [string index $name end]
  set quadrant [$block findInst $name]
  set pin_x [lindex [[$quadrant findITerm clk] getAvgXY] 1]
  set gate [$block findInst "u_hub/g_root\\\[$q\\\].u_root_gate/u_cell"]
  place_cell $gate [expr {$pin_x / double($dbu) - 3.0}] $strip_south
}

# clock cells at the hub and the west end
# The divided-clock gates sit at the hub, in the middle row of the strip at
# the mean x of the four quadrant clock pins, where the H-tree starts. The
# test clock muxes sit at the west end beside the clock pins, so the trunk
# carries either clock and scan_clk needs no wire of its own.
set clock_pins_x {}
foreach name $quadrants {
  lappend clock_pins_x [lindex [[[$block findInst $name] findITerm clk] getAvgXY] 1]
}
set hub [expr {([tcl::mathfunc::min {*}$clock_pins_x] + [tcl::mathfunc::max {*}$clock_pins_x]) / 2.0 / $dbu}]
set middle [expr {$strip_south + int(($north - $strip_south) / 3.78 / 2) * 3.78}]
place_cell [$block findInst u_hub/u_rd_gate/u_cell] [expr {$hub - 20.0}] [expr {$middle - 3.78}]
place_cell [$block findInst u_hub/u_arr_gate/u_cell] [expr {$hub - 10.0}] [expr {$middle - 3.78}]
place_cell [$block findInst u_hub/u_tdc_mux/u_cell] [expr {$west + 10.0}] $middle
place_cell [$block findInst u_hub/u_ring_mux/u_cell] [expr {$west + 10.0}] [expr {$middle + 3 * 3.78}]
