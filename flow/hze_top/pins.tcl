# Top pins: lanes above their quadrants, window port at the centre of the
# north edge, ring, clocks and test controls west, results east
source [file join [file dirname [info script]] ../lib/checks.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height 3.78

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Lane i belongs to quadrant i/4. Its pins take the width of that
# quadrant's own pin gap on the north edge.
set quadrant_top 0
foreach inst [macro_insts] {
  set q [string index [$inst getName] end]
  set quadrant_top [expr {max($quadrant_top, [[$inst getBBox] yMax])}]
  set pins_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lappend pins_x [lindex [$iterm getAvgXY] 1]
  }
  set pins_x [lsort -integer $pins_x]
  set x1 [expr {[lindex $pins_x 0] / double($dbu)}]
  set x2 [expr {[lindex $pins_x end] / double($dbu)}]
  set names {}
  for {set lane [expr {4 * $q}]} {$lane < 4 * $q + 4} {incr lane} {
    lappend names "ts_valid\[$lane\]"
    for {set bit [expr {6 * $lane}]} {$bit < 6 * $lane + 6} {incr bit} {
      lappend names "ts_zone\[$bit\]"
    }
    for {set bit [expr {14 * $lane}]} {$bit < 14 * $lane + 14} {incr bit} {
      lappend names "ts_time\[$bit\]"
    }
  }
  set_io_pin_constraint -region top:$x1-$x2 -pin_names $names
  utl::info FLW 950 [format "lanes of quadrant %d: %d pins between x = %.1f and %.1f um" \
    $q [llength $names] $x1 $x2]
}

# window port, 100 um either side of the centre
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set_io_pin_constraint -region top:[expr {$centre - 100.0}]-[expr {$centre + 100.0}] \
  -pin_names [concat [ports win_*]]

# West and east pins stay beside the strip, clear of the quadrants.
set strip_south [expr {$quadrant_top / double($dbu) + 2 * $row_height}]
set strip_north [expr {[$core yMax] / double($dbu)}]
# The three clock pins sit together at the middle of the strip, beside the
# test clock muxes, where the clk_tdc trunk starts.
set middle [expr {$strip_south + int(($strip_north - $strip_south) / $row_height / 2) * $row_height}]
set_io_pin_constraint -region left:[expr {$middle - 2.0}]-[expr {$middle + 14.0}] \
  -pin_names {clk_tdc scan_clk clk_ring}
set west_names [concat [ports ring_*] div_sync rst_n rst_ring_n scan_en test_mode [ports scan_in*]]
set_io_pin_constraint -region left:$strip_south-$strip_north -pin_names $west_names
set east_names [concat [ports res_*] [ports scan_out*]]
set_io_pin_constraint -region right:$strip_south-$strip_north -pin_names $east_names
utl::info FLW 951 "[llength $west_names] pins west, [llength $east_names] pins east"
