# Trial copy of clock_post.tcl for QUADRANT_CLOCK_BALANCE=1 (trial q-cts-5,
# runs/clock-4.rst): long leaves split without a stage, then
# clock_balance.tcl, then the same timing repair. Until the trial tree is
# taken into the flow, the bank-pin and repair parts repeat clock_post.tcl.
# Bank clock pins onto the register tree, then timing repair with the tree
source [file join [file dirname [info script]] ../lib/checks.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A leaf of the register tree drives registers and reaches the port through
# buffers alone, so it carries the ungated clock.
proc drives_register {net} {
  foreach iterm [$net getITerms] {
    if {[regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc ungated_leaf {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set sinks [llength [$net getITerms]]
  if {$sinks < 9 && [drives_register $net] && [ungated_leaf $net]} {
    lassign [$inst getLocation] x y
    lappend leaves [list $net $x $y]
  }
}

# Each pin goes to the nearest leaf with room under the fanout limit of 8.
foreach entry $::bank_clock_pins {
  lassign $entry inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [$iterm getAvgXY] found px py
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    if {[llength [$net getITerms]] > 8} continue
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 941 "no register-tree leaf left for $inst_name/$pin"
  }
  $iterm connect $best
  utl::info FLW 942 [format "%s/%s on %s, %.1f um from its buffer" $inst_name $pin [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# long leaves
# A leaf whose sinks spread over more than split_span um of half perimeter
# (a zone's registers near their read muxes, or a bank pin) breaks the clock
# slew limit at its far end. Its sinks are halved along the longer side, and
# a copy of the leaf buffer on the same input drives the second half, each
# buffer at its half's centre. The split adds no stage: a buffer below the
# leaf made half the quadrant's registers 0.15 ns later than the rest
# (signoff-5 read again, runs/clock-4.rst).
source [file join [file dirname [info script]] ../lib/balance.tcl]
set split_span 200.0
set splits 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set sinks {}
      break
    }
    lappend sinks $iterm
  }
  if {[llength $sinks] < 2} continue
  lassign [load_places $sinks] places width height
  if {($width + $height) / double($dbu) <= $split_span} continue
  incr splits
  split_loads $inst $sinks clkbuf_split_$splits clknet_split_$splits
}
utl::info FLW 943 "$splits long clock leaves split by a copy of their buffer"

source [file join [file dirname [info script]] clock_balance.tcl]

# timing repair against port budgets that now follow the tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

check_placement -verbose
check_constrained
global_connect
check_supplies
report_clock_skew
report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min
