# Bank clock pins onto the register tree, then timing repair with the tree
source [file join [file dirname [info script]] ../lib/checks.tcl]

set block [ord::get_db_block]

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
report_worst_slack -max
report_worst_slack -min
