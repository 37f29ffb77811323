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
# slew limit at its far end. Its sinks are halved along the longer side and
# each half gets a buffer of its own at its centre.
set split_span 200.0
set long_leaves {}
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
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {($width + $height) / double($dbu) > $split_span} {
    lappend long_leaves [list $net $sinks [expr {$width >= $height ? 1 : 2}]]
  }
}

set splits 0
foreach leaf $long_leaves {
  lassign $leaf net sinks axis
  set ordered [lsort -integer -index $axis [lmap iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    list $iterm $x $y
  }]]
  set half [expr {[llength $ordered] / 2}]
  foreach group [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]] {
    incr splits
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_split_$splits]
    set output [odb::dbNet_create $block clknet_split_$splits]
    $output setSigType CLOCK
    set x 0
    set y 0
    foreach entry $group {
      lassign $entry iterm px py
      $iterm disconnect
      $iterm connect $output
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
  }
}
utl::info FLW 943 "[llength $long_leaves] long clock leaves split by $splits buffers"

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
