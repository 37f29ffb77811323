# Placement of single clock cells

# Fixed cell on the row and site grid nearest to x and y (lower left, um)
proc place_cell {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site 0.48
  set row 3.78
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set x [expr {$x0 + round(($x - $x0) / $site) * $site}]
  set y [expr {$y0 + round(($y - $y0) / $row) * $row}]
  set orient R0
  foreach candidate [$block getRows] {
    if {[lindex [$candidate getOrigin] 1] == round($y * $dbu)} {
      set orient [$candidate getOrient]
      break
    }
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
