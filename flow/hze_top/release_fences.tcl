# Unit fences released after global placement
# The fences place each unit during global placement. Repair and clock
# buffers join no fence, and the legalizer cannot move one that lands inside
# a wide fence far enough out, so the fences go before repair. The units
# then move only by legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach group [$block getGroups] {
  set insts [$group getInsts]
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  utl::info FLW 943 [format "%s: %d cells placed between x = %.1f and %.1f um" [$group getName] \
    [llength $insts] [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}]]
  foreach inst $insts {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
