# Top scan chains, stitched by placement before the pins are placed
source [file join [file dirname [info script]] ../lib/scan.tcl]
source [file join [file dirname [info script]] ../lib/checks.tcl]

# Splits flops into equal strips from west to east, one for each chain
proc scan_strips {flops chains} {
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $x $inst]
  }
  set located [lsort -integer -index 0 $located]
  set total [llength $located]
  set strips {}
  for {set k 0} {$k < $chains} {incr k} {
    set first [expr {$k * $total / $chains}]
    set last [expr {($k + 1) * $total / $chains - 1}]
    lappend strips [lmap entry [lrange $located $first $last] {lindex $entry 1}]
  }
  return $strips
}

# Orders one strip in lanes no wider than lane_width um. A segment must not
# end on a synchronizer's first stage, whose output may go only to its second
# stage, so the last flop that is none moves to the end.
proc scan_segment {strip lane_width} {
  if {[llength $strip] == 0} {
    return {}
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x_west [lindex [[lindex $strip 0] getLocation] 0]
  set x_east [lindex [[lindex $strip end] getLocation] 0]
  set lanes [expr {2 * max(1, round(($x_east - $x_west) / double($dbu) / $lane_width / 2))}]
  set chain [scan_order $strip $lanes]
  if {[string match *first_stage* [[lindex $chain end] getName]]} {
    for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
      if {![string match *first_stage* [[lindex $chain $i] getName]]} {
        set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
        break
      }
    }
  }
  return $chain
}

# Feeds each flop's SCD from the net before it and returns the last Q net
proc scan_link {chain previous} {
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  return $previous
}

# Hangs scan_out[k] on a net in place of the RTL's tie
proc scan_drive_port {k net} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$k\]"]
  set tied [$port getNet]
  $port disconnect
  set loads [$tied getITerms]
  if {[llength $loads] == 1 && [llength [$tied getBTerms]] == 0} {
    set driver [[lindex $loads 0] getInst]
    if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied
    }
  }
  $port connect $net
}

# The RTL feeds scan_in[k] straight into u_quad0, chains the quadrants west
# to east and ties scan_out low. Chain k keeps that path and goes on from
# u_quad3 through the top's own flops to scan_out[k], so the quadrants' scan
# inputs stay on the ports as in the RTL.
#
# The top's flops follow the clock's branches from late to early, so that
# shift paths run from a later branch into an earlier one and need no lockup
# latch: first the flops on the quadrants' root gates, then those on the hub's
# tap and its gates. The ring node has an early branch of its own from the
# west, and its flops all go on chain 0 ahead of the hub's, since in func
# scan_out is timed on clk_tdc. That one hop from the ring into the hub's
# branch is left to hold repair.
set block [ord::get_db_block]
set chains 8
set lane_width 20.0
set last_quadrant [$block findInst u_quad3]

# Walks from a flop's clock pin up through gates and buffers to the root
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return hub
    }
    set source [$driver getInst]
    set name [$source getName]
    if {[string match u_hub/g_root* $name]} {
      return quadrant
    }
    if {[string match u_hub/u_ring_mux* $name]} {
      return ring
    }
    if {[string match u_hub/u_tdc_mux* $name]} {
      return hub
    }
    set next "NULL"
    foreach pin {CLK A} {
      set input [$source findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return hub
}

set branches [dict create quadrant {} hub {} ring {}]
foreach inst [scan_flops] {
  dict lappend branches [clock_branch $inst] $inst
}
set quadrant_strips [scan_strips [dict get $branches quadrant] $chains]
set hub_strips [scan_strips [dict get $branches hub] $chains]
set ring_segment [scan_segment [dict get $branches ring] $lane_width]

for {set k 0} {$k < $chains} {incr k} {
  set chain [scan_segment [lindex $quadrant_strips $k] $lane_width]
  if {$k == 0} {
    set chain [concat $chain $ring_segment]
  }
  set chain [concat $chain [scan_segment [lindex $hub_strips $k] $lane_width]]

  set quadrant_out [$last_quadrant findITerm "scan_out\[$k\]"]
  set net [$quadrant_out getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_quadrant_out\[$k\]"]
    $quadrant_out connect $net
  }
  scan_drive_port $k [scan_link $chain $net]
  utl::info FLW 960 "scan chain $k: u_quad0 to u_quad3, then [llength $chain] top flops"
}
