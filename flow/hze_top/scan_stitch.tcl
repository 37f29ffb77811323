# Top scan chains, stitched by placement before the pins are placed
source [file join [file dirname [info script]] ../lib/scan.tcl]
source [file join [file dirname [info script]] ../lib/checks.tcl]

# Removes a cell left without loads, and the tie or buffer behind it
proc remove_unloaded {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || [llength $drivers] != 1} return
    set driver [lindex $drivers 0]
    if {![regexp {^sg13g2_(buf|tie)} [[$driver getMaster] getName]]} return
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# The RTL feeds scan_in[k] straight into u_quad0, chains the quadrants west
# to east and ties scan_out low. Chain k is rebuilt as scan_in[k], the top's
# own segment k, then u_quad0 to u_quad3, then scan_out[k]. Segment k takes
# the k-th eighth of the top's scan flops from the west.
set block [ord::get_db_block]
set chains 8
set lane_width 20.0
set first_quadrant [$block findInst u_quad0]
set last_quadrant [$block findInst u_quad3]
set dbu [$block getDbUnitsPerMicron]

set flops {}
foreach inst [scan_flops] {
  lassign [$inst getLocation] x y
  lappend flops [list $x $inst]
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]

for {set k 0} {$k < $chains} {incr k} {
  set first [expr {$k * $total / $chains}]
  set last [expr {($k + 1) * $total / $chains - 1}]
  set strip [lmap entry [lrange $flops $first $last] {lindex $entry 1}]
  lassign [[lindex $strip 0] getLocation] x_west
  lassign [[lindex $strip end] getLocation] x_east
  set lanes [expr {2 * max(1, round(($x_east - $x_west) / double($dbu) / $lane_width / 2))}]
  set chain [scan_order $strip $lanes]

  # A synchronizer's first stage must never drive the quadrant's scan input.
  if {[string match *first_stage* [[lindex $chain end] getName]]} {
    set chain [linsert [lrange $chain 0 end-2] end [lindex $chain end] [lindex $chain end-1]]
  }

  set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # segment into u_quad0
  set quadrant_in [$first_quadrant findITerm "scan_in\[$k\]"]
  $quadrant_in disconnect
  $quadrant_in connect $previous

  # u_quad3 out to the port, in place of the tie
  set port [$block findBTerm "scan_out\[$k\]"]
  set tied [$port getNet]
  $port disconnect
  remove_unloaded $tied
  set quadrant_out [$last_quadrant findITerm "scan_out\[$k\]"]
  set net [$quadrant_out getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain_out\[$k\]"]
    $quadrant_out connect $net
  }
  $port connect $net
  utl::info FLW 960 "scan chain $k: [llength $chain] top flops in $lanes lanes, then u_quad0 to u_quad3"
}
