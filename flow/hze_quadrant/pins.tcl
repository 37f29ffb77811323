# Quadrant pins in the gap between the two north banks
source [file join [file dirname [info script]] ../lib/checks.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set inner_edges {}
foreach inst [macro_insts] {
  set box [$inst getBBox]
  if {[$box yMin] > $middle} {
    lappend inner_edges [$box xMin] [$box xMax]
  }
}

# The gap runs from the west bank's east edge to the east bank's west edge,
# less the keep-outs beside the banks.
set inner_edges [lsort -integer $inner_edges]
set margin 10.0
set gap_west [expr {[lindex $inner_edges 1] / double($dbu) + $margin}]
set gap_east [expr {[lindex $inner_edges 2] / double($dbu) - $margin}]

set names [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
set_io_pin_constraint -region top:$gap_west-$gap_east -pin_names $names
utl::info FLW 930 [format "%d pins between x = %.1f and %.1f um on the north edge" \
  [llength $names] $gap_west $gap_east]
