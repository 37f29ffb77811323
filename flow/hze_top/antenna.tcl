# Antenna diodes at the quadrant boundary, before global routing
# The quadrant's abstract carries no antenna values, so check_antennas
# cannot see a long top-level wire into a quadrant input, or one from a
# quadrant output to a top gate. Each such pin gets a diode beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc add_diode {name net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set strip_south 0
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$strip_south == 0 || $y < $strip_south} {
    set strip_south $y
  }
}

set count 0
foreach quadrant [$block getInsts] {
  if {![[$quadrant getMaster] isBlock]} continue
  foreach iterm [$quadrant getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      # diode in the first strip row above the quadrant pin
      set x [lindex [$iterm getAvgXY] 1]
      add_diode "antenna_[$quadrant getName]_$count" $net $x $strip_south
      incr count
    } else {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $quadrant || ![$load isInputSignal]} continue
        lassign [$inst getLocation] x y
        add_diode "antenna_[$quadrant getName]_$count" $net $x $y
        incr count
      }
    }
  }
}
utl::info FLW 980 "$count antenna diodes at the quadrant pins and the gates they drive"

global_connect
detailed_placement
check_placement -verbose
