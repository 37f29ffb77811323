# Antenna diodes at the pins of hardened blocks
# Of a hardened block (an SRAM in the quadrant, a quadrant in the top) the
# router's antenna check sees only what the block's LEF states, not the
# metal and gates inside it. A wire into a block input, or from a block
# output to a gate, can then break the kit's antenna rule in the GDS while
# check_antennas passes, and a new route moves such faults to other nets.
# block_pin_diodes puts an sg13g2_antennanp beside each signal input of
# every block, and beside each gate that a block output drives, wherever
# the net has no diode within reach of that pin yet. It runs again after
# each repair that adds gates, and only new places get a diode. The caller
# connects the supplies and legalizes the new cells.

# um from a pin within which a diode on its net counts as beside it: for a
# block input, past the 12 um that the quadrant's banks keep free of cells
# along their pin edge; for a gate, what legalizing moves a new cell
set ::diode_input_reach_um 40.0
set ::diode_gate_reach_um 15.0

proc diode_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# true when a diode on NET stands within reach of X, Y (database units)
proc diode_beside {net x y reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
    lassign [diode_center $inst] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# a point just outside BOX from the pin at X, Y, past its nearest edge and
# past any placement blockage that covers the point there
proc outside_block {block box x y} {
  set gap [[$block getTech] getDbUnitsPerMicron]
  set edges [list \
    [list [expr {$x - [$box xMin]}] -1 0] [list [expr {[$box xMax] - $x}] 1 0] \
    [list [expr {$y - [$box yMin]}] 0 -1] [list [expr {[$box yMax] - $y}] 0 1]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance sx sy
  if {$sx < 0} {set x [expr {[$box xMin] - $gap}]}
  if {$sx > 0} {set x [expr {[$box xMax] + $gap}]}
  if {$sy < 0} {set y [expr {[$box yMin] - $gap}]}
  if {$sy > 0} {set y [expr {[$box yMax] + $gap}]}
  set moved 1
  while {$moved} {
    set moved 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {$x < [$area xMin] || $x > [$area xMax] || $y < [$area yMin] || $y > [$area yMax]} continue
      if {$sx < 0} {set x [expr {[$area xMin] - $gap}]}
      if {$sx > 0} {set x [expr {[$area xMax] + $gap}]}
      if {$sy < 0} {set y [expr {[$area yMin] - $gap}]}
      if {$sy > 0} {set y [expr {[$area yMax] + $gap}]}
      set moved 1
    }
  }
  list $x $y
}

proc add_block_diode {block master net x y} {
  set index [incr ::block_diode_index]
  while {[$block findInst diode_block_$index] ne "NULL"} {
    set index [incr ::block_diode_index]
  }
  set inst [odb::dbInst_create $block $master diode_block_$index]
  set core [$block getCoreArea]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

# Adds the missing diodes and returns how many went beside block inputs and
# beside gates.
proc block_pin_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    utl::error FLW 985 "no sg13g2_antennanp in the libraries"
  }
  if {![info exists ::block_diode_index]} {
    set ::block_diode_index 0
  }
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set input_reach [expr {round($::diode_input_reach_um * $dbu)}]
  set gate_reach [expr {round($::diode_gate_reach_um * $dbu)}]
  set inputs 0
  set gates 0
  set blocks 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr blocks
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          utl::error FLW 986 "[$inst getName]/[[$iterm getMTerm] getName] has no pin shape"
        }
        if {[diode_beside $net $x $y $input_reach]} continue
        lassign [outside_block $block $box $x $y] x y
        add_block_diode $block $master $net $x $y
        incr inputs
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set gate [$load getInst]
          set gate_master [$gate getMaster]
          if {![$load isInputSignal] || [$gate_master isBlock] ||
              [$gate_master getType] eq "CORE_ANTENNACELL"} continue
          lassign [$load getAvgXY] found x y
          if {!$found} {
            lassign [diode_center $gate] x y
          }
          if {[diode_beside $net $x $y $gate_reach]} continue
          add_block_diode $block $master $net $x $y
          incr gates
        }
      }
    }
  }
  utl::info FLW 984 "antenna diodes added at $blocks hardened blocks: $inputs beside block inputs, $gates beside gates that the blocks drive"
  list $inputs $gates
}
