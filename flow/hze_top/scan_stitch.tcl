# Top scan chains, stitched by placement before the pins are placed
source [file join [file dirname [info script]] ../lib/scan.tcl]
source [file join [file dirname [info script]] ../lib/checks.tcl]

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
