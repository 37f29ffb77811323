# Leaves of a clock tree and their latest sinks, for the latency balance of
# the quadrant's trial tree (flow/hze_quadrant/clock_balance.tcl, with
# QUADRANT_CLOCK_BALANCE=1). A leaf is a clock buffer that drives sinks
# alone; the delay cells in front of a leaf are named clkdly_*.

proc clock_loads {net} {
  lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }
}

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc is_clock_cell {inst} {
  regexp {^sg13g2_(buf|dlygate|slgcp|inv)} [[$inst getMaster] getName]
}

# The loads of a clock buffer halved along their longer side: the buffer
# keeps the first half, and a copy of it on the same input, named NAME with
# the output net NET_NAME, drives the second. Each sits at its half's
# centre. No stage is added. Returns the copy.
# the loads with their places, and the width and height (DBU) that they span
proc load_places {loads} {
  set places [lmap iterm $loads {
    lassign [$iterm getAvgXY] found x y
    list $iterm $x $y
  }]
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  list $places [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# A buffer at the centre of the loads, each given as {iterm x y}; with an
# OUTPUT net, the loads move onto it.
proc hang_loads {buffer entries output} {
  set x 0
  set y 0
  foreach entry $entries {
    lassign $entry iterm px py
    if {$output ne ""} {
      $iterm disconnect
      $iterm connect $output
    }
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  $buffer setLocation [expr {$x / [llength $entries]}] [expr {$y / [llength $entries]}]
  $buffer setPlacementStatus PLACED
}

proc split_loads {buffer loads name net_name} {
  set block [ord::get_db_block]
  lassign [load_places $loads] places width height
  set ordered [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $places]
  set half [expr {[llength $ordered] / 2}]
  set copy [odb::dbInst_create $block [$buffer getMaster] $name]
  set output [odb::dbNet_create $block $net_name]
  $output setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm X] connect $output
  hang_loads $buffer [lrange $ordered 0 [expr {$half - 1}]] {}
  hang_loads $copy [lrange $ordered $half end] $output
  return $copy
}

# the leaf buffer of each sink, and the latest arrival of each leaf's sinks
set ::leaf_only {}
proc leaf_arrivals {} {
  set latest {}
  foreach pin [all_registers -clock clk_tdc -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
    set leaf [$driver getInst]
    if {![dict exists $::leaf_only $leaf]} {
      # A buffer that drives other clock cells besides sinks is no leaf: a
      # delay in front of it would move its whole subtree.
      set only 1
      foreach load [clock_loads [$driver getNet]] {
        if {[is_clock_cell [$load getInst]]} {
          set only 0
        }
      }
      dict set ::leaf_only $leaf $only
    }
    if {![dict get $::leaf_only $leaf]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $latest $leaf] || $arrival > [dict get $latest $leaf]} {
      dict set latest $leaf $arrival
    }
  }
  return $latest
}

proc spread_line {label} {
  set times [lsort -real [lmap pin [all_registers -clock clk_tdc -edge_triggered -clock_pins] {
    get_property $pin arrival_max_rise
  }]]
  set n [llength $times]
  utl::info FLW 946 [format "%s: %d sinks from %.3f to %.3f ns (%.3f), 1st to 99th percentile %.3f ns" \
    $label $n [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}] \
    [expr {[lindex $times [expr {$n * 99 / 100}]] - [lindex $times [expr {$n / 100}]]}]]
}
