# Top floorplan: scan flops, quadrants in a row, keep-outs, unit fences
source [file join [file dirname [info script]] ../lib/checks.tcl]
source [file join [file dirname [info script]] ../lib/scan.tcl]

# constraints as written, every name matched
read_sdc_strict $::env(FLOW_SDC_FILE)

scan_replace scan_en

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west [expr {[$core xMin] / double($dbu)}]
set east [expr {[$core xMax] / double($dbu)}]
set south [expr {[$core yMin] / double($dbu)}]
set north [expr {[$core yMax] / double($dbu)}]
set row_height 3.78

# quadrants
# u_quad0 to u_quad3 stand west to east on the south edge of the core, with
# channels of 62 sites between them.
set channel 29.76
set quadrants [lsort -dictionary [lmap inst [macro_insts] {$inst getName}]]
foreach name $quadrants {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set index [lsearch -exact $quadrants $name]
  set x [expr {$west + $index * ($width + $channel)}]
  place_macro -macro_name $name -location [list $x $south] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
set quadrant_top [expr {$south + $height}]

# The strip starts two rows above the quadrants, which leaves the quadrant
# pins room to escape upwards. pdn_check.tcl removes the rows below it.
set strip_south [expr {$quadrant_top + 2 * $row_height}]
utl::info FLW 940 [format "strip of %d rows from y = %.2f to %.2f um" \
  [expr {round(($north - $strip_south) / $row_height)}] $strip_south $north]

# Instances whose path starts with one of the prefixes
proc insts_under {prefixes {except {}}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} continue
    set skip 0
    foreach pattern $except {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} continue
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Exclusive region holding the instances, over the box x1 y1 x2 y2 (um)
proc fence {name box insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  utl::info FLW 941 [format "%s: %d cells between x = %.1f and %.1f um" $name [llength $insts] \
    [lindex $box 0] [lindex $box 2]]
}

# unit fences
# Ingest and stream slices sit above each quadrant's pin gap, with its root
# gate, and the ring node at the west end beside the ring pins. Everything
# else on clk_tdc and its divided clocks takes the centre around the hub, so
# that the hub tap and the clk_rd and clk_arr trees stay short. With the
# register file at the west end and the packer at the east end, those trees
# spanned 4 mm each way and clk_rd reached its registers 5.25 ns after the
# pin, above the 5.1 ns limit. The merge's load and done terms are also
# combinational in the hub's phase and the sequencer's state.
set gap_margin 20.0
foreach name $quadrants {
  set q [string index $name end]
  set quadrant [$block findInst $name]
  set pins_x {}
  foreach iterm [$quadrant getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lappend pins_x [lindex [$iterm getAvgXY] 1]
  }
  set pins_x [lsort -integer $pins_x]
  set x1 [expr {[lindex $pins_x 0] / double($dbu) - $gap_margin}]
  set x2 [expr {[lindex $pins_x end] / double($dbu) + $gap_margin}]
  fence strip$q [list $x1 $strip_south $x2 $north] [insts_under [list "g_strip\\\[$q\\\]." "u_hub/g_root\\\[$q\\\]."]]
}
set end_width 450.0
fence west [list $west $strip_south [expr {$west + $end_width}] $north] [insts_under {u_ring_node/}]
set centre [expr {($west + $east) / 2}]
set centre_width 1000.0
fence centre [list [expr {$centre - $centre_width / 2}] $strip_south \
  [expr {$centre + $centre_width / 2}] $north] \
  [insts_under {u_hub/ u_sequencer/ u_window_port/ u_config_stage/ u_result_merge/ u_register_file/
    u_output_packer/} {u_hub/g_root* u_hub/u_tdc_mux/* u_hub/u_ring_mux/*}]

check_macros
check_constrained
