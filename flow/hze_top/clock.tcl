# Top clock structure: clk_tdc trunk, H-tree to the root gates, hub tap
source [file join [file dirname [info script]] ../lib/checks.tcl]
source [file join [file dirname [info script]] cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set buffer [$db findMaster sg13g2_buf_8]
set row_height 3.78

# A fixed clock buffer at x, y (um) that takes over the loads on load_net
# from its new output net
proc clock_buffer {name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  place_cell $inst $x $y
  [$inst findITerm A] connect $input_net
  # A net named as its driver reads as that cell's pin in a SPEF node name.
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# A chain of clock buffers evenly spaced from x1 to x2 along row y, driven
# by net; returns the net at its far end
proc clock_chain {prefix x1 x2 y stages net} {
  for {set i 1} {$i <= $stages} {incr i} {
    set x [expr {$x1 + ($x2 - $x1) * $i / double($stages + 1)}]
    set net [clock_buffer ${prefix}_$i $x $y $net]
  }
  return $net
}

# geometry
# The H-tree root sits at the mean x of the quadrant clock pins, so the two
# halves are mirror images. The trunk and the hub-to-fork branches stand in
# the middle row of the strip, and the fork-to-gate branches two rows lower,
# where they would otherwise overlap. Stages are about 700 um apart.
set quadrants [lsort -dictionary [lmap inst [macro_insts] {$inst getName}]]
set gates {}
set pins_x {}
foreach name $quadrants {
  set q [string index $name end]
  lappend gates [$block findInst "u_hub/g_root\\\[$q\\\].u_root_gate/u_cell"]
  lappend pins_x [expr {[lindex [[[$block findInst $name] findITerm clk] getAvgXY] 1] / double($dbu)}]
}
set hub [expr {([lindex $pins_x 0] + [lindex $pins_x 3]) / 2.0}]
set west_fork [expr {([lindex $pins_x 0] + [lindex $pins_x 1]) / 2.0}]
set east_fork [expr {([lindex $pins_x 2] + [lindex $pins_x 3]) / 2.0}]
set quadrant_top [expr {[[[$block findInst [lindex $quadrants 0]] getBBox] yMax] / double($dbu)}]
set strip_south [expr {$quadrant_top + 2 * $row_height}]
set north [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set middle [expr {$strip_south + int(($north - $strip_south) / $row_height / 2) * $row_height}]
set spacing 700.0

# loads of the mux output
set mux [$block findInst u_hub/u_tdc_mux/u_cell]
set root_net [[$mux findITerm X] getNet]
set loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm getInst] ne $mux} {
    lappend loads $iterm
    $iterm disconnect
  }
}

# trunk from the test clock mux at the west end to the hub
set mux_x [expr {[lindex [$mux getLocation] 0] / double($dbu)}]
set stages [expr {int(round(($hub - $mux_x) / $spacing)) - 1}]
set trunk [clock_chain clock_trunk $mux_x $hub $middle $stages $root_net]
set tree_root [clock_buffer clock_tree_root $hub $middle $trunk]
utl::info FLW 970 [format "clk_tdc trunk: %d buffers over %.0f um to the hub at x = %.2f um" \
  [expr {$stages + 1}] [expr {$hub - $mux_x}] $hub]

# H-tree
# The hub splits west and east to the forks between quadrants 0 and 1 and
# between 2 and 3, and each fork to its two root gates. Every path from the
# hub to a root gate has the same length and the same buffers.
set stages [expr {int(round(($hub - $west_fork) / $spacing))}]
set west_end [clock_chain clock_tree_west $hub $west_fork $middle $stages $tree_root]
set east_end [clock_chain clock_tree_east $hub $east_fork $middle $stages $tree_root]
set west_end [clock_buffer clock_tree_west_fork $west_fork $middle $west_end]
set east_end [clock_buffer clock_tree_east_fork $east_fork $middle $east_end]
set leaf_stages [expr {max(1, int(round(($west_fork - [lindex $pins_x 0]) / $spacing)))}]
foreach q {0 1 2 3} fork [list $west_fork $west_fork $east_fork $east_fork] \
        start [list $west_end $west_end $east_end $east_end] {
  set gate [lindex $gates $q]
  set gate_x [expr {[lindex [$gate getLocation] 0] / double($dbu)}]
  set leaf [clock_chain clock_tree_leaf$q $fork $gate_x [expr {$middle - 2 * $row_height}] $leaf_stages $start]
  [$gate findITerm CLK] connect $leaf
}
utl::info FLW 971 [format "H-tree: %d buffers to each fork, %d from each fork to its root gate" \
  [expr {$stages + 1}] $leaf_stages]

# hub tap
# The top's own clk_tdc loads hang from a tap at the hub behind as many
# buffers as an H-tree path has, so that they see about the insertion of a
# root gate's input. TAP_EXTRA_STAGES adds buffers for the wire delay of the
# H-tree, which the short tap chain lacks.
set gate_pins [lmap gate $gates {$gate findITerm CLK}]
set tap_stages [expr {$stages + 1 + $leaf_stages + $::env(TAP_EXTRA_STAGES)}]
set tap [clock_chain clock_hub_tap [expr {$hub + 5.0}] [expr {$hub + 5.0 + 12.0 * $tap_stages}] \
  [expr {$middle + $row_height}] $tap_stages $tree_root]
foreach iterm $loads {
  if {$iterm ni $gate_pins} {
    $iterm connect $tap
  }
}
utl::info FLW 972 "hub tap: $tap_stages buffers, [llength [$tap getITerms]] pins"

# The tree builder works only on the nets below the structure: the hub tap,
# each clock gate's output and the clk_ring root. Its settings are repeated
# here, because CTS_ARGS replaces them. The net names go as one plain string,
# since the builder does not read braces around escaped names.
set ring_root [[[$block findInst u_hub/u_ring_mux/u_cell] findITerm X] getNet]
set tap_nets [list [$tap getName] [$ring_root getName]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend tap_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -clk_nets [join $tap_nets " "]]
utl::info FLW 973 "tree builder on [llength $tap_nets] nets"
