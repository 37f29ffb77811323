# Fanout, clock-gate loads and latency balance of the quadrant's trial
# tree, sourced by clock_post_balanced.tcl (QUADRANT_CLOCK_BALANCE=1) once
# the tree and its long-leaf splits are in.
#
# Read again with sign-off's extraction of signoff-5 (runs/clock-4.rst), the
# quadrant's registers spread 0.70 ns at slow. The causes met here:
# - sinks hung on inner nets of the tree come a stage early: they get a leaf
#   buffer of their own;
# - the ECO cloned a root buffer of over 8 loads onto the output of its
#   sg13g2_slgcp_1 gate, whose delay grew by 0.2 to 0.3 ns: clones are made
#   here, and every buffer that a gate drives sits beside the gate, so the
#   weak gate drives only short wires;
# - the tree builder leaves gated subtrees of unequal latency (0.48 ns at
#   this stage): delay cells go in front of the early leaf buffers, sized
#   against the timer, round by round.
# Trial q-cts-5 took the spread at this stage, with placement parasitics, to
# 0.155 ns; routed (q-route-5) it was 0.517 ns, so this tree is not taken
# into the flow.

# clock_post_balanced.tcl has sourced flow/lib/balance.tcl already.
set block [ord::get_db_block]

# Sinks on an inner net of the tree (beside buffers, gates or inverters)
# come one stage early. They get a leaf buffer of their own on that net.
set inner 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
  set cells 0
  set sinks {}
  foreach iterm [clock_loads $net] {
    if {[is_clock_cell [$iterm getInst]]} {
      incr cells
    } else {
      lappend sinks $iterm
    }
  }
  if {!$cells || ![llength $sinks]} continue
  incr inner
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_inner_$inner]
  set output [odb::dbNet_create $block clknet_inner_$inner]
  $output setSigType CLOCK
  [$leaf findITerm A] connect $net
  [$leaf findITerm X] connect $output
  hang_loads $leaf [lindex [load_places $sinks] 0] $output
}
utl::info FLW 939 "$inner inner clock nets give their sinks a leaf buffer"

# Clock buffers over the fanout limit of 8: the loads are halved along the
# net's longer side, and a copy of the buffer on the same input drives the
# second half. No stage is added. A copy adds a load to the net above, so
# the search repeats until no clock buffer is over the limit.
set fanout_limit 8
set clones 0
for {set round 0} {$round < 10} {incr round} {
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
    if {[llength [clock_loads $net]] > $fanout_limit} {
      lappend over $net
    }
  }
  if {![llength $over]} break
  foreach net $over {
    incr clones
    split_loads [[$net getFirstOutput] getInst] [clock_loads $net] clkbuf_clone_$clones clknet_clone_$clones
  }
}
set left 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {[llength [clock_loads $net]] > $fanout_limit} {
    incr left
  }
}
utl::info FLW 944 "$clones clock buffers copied under nets over a fanout of $fanout_limit; $left clock nets still over it"

# The buffers that a clock gate drives sit beside it. The legalizer below
# finds them room.
set gates 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  lassign [$inst getLocation] x y
  set offset 0
  foreach iterm [clock_loads $net] {
    set load [$iterm getInst]
    if {![is_buffer $load]} continue
    $load setLocation [expr {$x + $offset}] $y
    $load setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
  }
  incr gates
}
utl::info FLW 945 "buffers of $gates clock gates placed beside them"
detailed_placement

# Latency balance
# Delay cells go in front of a leaf buffer (one that drives sinks) whose
# latest sink is early against the target, the given quantile of all leaves'
# latest sinks less a margin. Each leaf gets the entry of the ladder below
# whose delay at slow, driving one sg13g2_buf_16 (read in the timer on a
# test netlist), is nearest to what it lacks; later rounds measure again and
# move each leaf that misses by more than the tolerance to the entry nearest
# to its own delay plus what it still lacks.
set ladder {
  {}
  {sg13g2_buf_8}
  {sg13g2_buf_4}
  {sg13g2_buf_2 sg13g2_buf_2}
  {sg13g2_dlygate4sd1_1}
  {sg13g2_dlygate4sd1_1 sg13g2_buf_4}
  {sg13g2_dlygate4sd2_1}
  {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1}
  {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
  {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1}
}
set ladder_delay {0.0 0.07 0.13 0.20 0.27 0.31 0.36 0.49 0.58 0.70}
set balance_quantile 0.995
set balance_margin 0.03
set balance_tolerance 0.04
set balance_rounds 4

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# the delay cells in front of a leaf, taken out; returns the leaf's net above
proc unchain {leaf} {
  set net [[$leaf findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {![string match clkdly_* [$cell getName]]} break
    set above [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $above
  }
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $net
  return $net
}

set ::delay_cells 0
proc chain {leaf masters} {
  set block [ord::get_db_block]
  set net [unchain $leaf]
  lassign [$leaf getLocation] x y
  foreach master $masters {
    incr ::delay_cells
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkdly_$::delay_cells]
    set output [odb::dbNet_create $block clknet_dly_$::delay_cells]
    $output setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set net $output
  }
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $net
}

estimate_parasitics -placement
spread_line "before balance"
set step {}
for {set round 0} {$round < $balance_rounds} {incr round} {
  set latest [leaf_arrivals]
  # The target is set once, on the tree as built: delay cells lighten the
  # nets above the leaves and move the rest a little.
  if {$round == 0} {
    set ends [lsort -real [dict values $latest]]
    set target [expr {[lindex $ends [expr {int([llength $ends] * $balance_quantile)}]] - $balance_margin}]
    utl::info FLW 949 "[dict size $latest] leaves; [llength [lsearch -all [dict values $::leaf_only] 0]] buffers that also drive sinks left alone"
  }
  set moved 0
  dict for {leaf arrival} $latest {
    set lack [expr {$target - $arrival}]
    set now [expr {[dict exists $step $leaf] ? [dict get $step $leaf] : 0}]
    if {abs($lack) < $balance_tolerance} continue
    set want [expr {[lindex $ladder_delay $now] + $lack}]
    set next 0
    foreach delay $ladder_delay index [lsearch -all $ladder_delay *] {
      if {abs($delay - $want) < abs([lindex $ladder_delay $next] - $want)} {
        set next $index
      }
    }
    if {$next == $now} continue
    chain $leaf [lindex $ladder $next]
    dict set step $leaf $next
    incr moved
  }
  estimate_parasitics -placement
  utl::info FLW 947 [format "balance round %d: target %.3f ns, %d leaves changed" $round $target $moved]
  spread_line "balance round $round"
  if {!$moved} break
}
set used 0
dict for {leaf index} $step {
  incr used [llength [lindex $ladder $index]]
}
utl::info FLW 948 "$used delay cells in front of [llength [lsearch -all -not [dict values $step] 0]] leaf buffers"
detailed_placement
