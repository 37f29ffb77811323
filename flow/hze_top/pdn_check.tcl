# Grid and quadrant checks, then rows only in the strip
source [file join [file dirname [info script]] ../lib/checks.tcl]

check_supplies floorplan
check_macros

# keep-outs
# Rows stay only in the strip, from two rows above the quadrants, so the
# channels stay plain and the quadrant pins can escape upwards. They go
# after the grid is built, because the grid covers only the rows' extent, and
# not as placement blockages, which the global placer counts into every
# fence's fixed area until it diverges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set quadrant_top 0
foreach inst [macro_insts] {
  set quadrant_top [expr {max($quadrant_top, [[$inst getBBox] yMax])}]
}
set strip_south [expr {$quadrant_top + round(2 * 3.78 * $dbu)}]
set removed 0
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] < $strip_south} {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 942 "$removed rows below the strip removed"
