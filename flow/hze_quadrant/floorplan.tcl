# Quadrant floorplan: scan flops, banks on the north and south edges, keep-outs
source [file join [file dirname [info script]] ../lib/checks.tcl]
source [file join [file dirname [info script]] ../lib/scan.tcl]

proc report_logic {label} {
  set count 0
  set area 0.0
  set macro_area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {![regexp {^sg13g2_(buf|tie)} [$master getName]]} {
      incr count
      set area [expr {$area + $size}]
    }
  }
  utl::info FLW 920 [format "%s: %d logic cells, %.0f um2, macros %.0f um2" $label $count $area $macro_area]
  return [expr {$area + $macro_area}]
}

# constraints as written, every name matched
read_sdc_strict $::env(FLOW_SDC_FILE)

report_logic "synthesized"
scan_replace scan_en
set used [report_logic "scan-replaced"]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
utl::info FLW 921 [format "starting utilization %.1f%% of a %.2f x %.2f um core" \
  [expr {100.0 * $used / $core_area}] [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

# banks
# Banks 0 and 1 lie along the north edge with their pins facing south, banks
# 2 and 3 along the south edge, mirrored, with their pins facing north. All
# four sit flush with the core corners, so the logic band between them is
# whole and the north gap is left for the quadrant's pins.
set named [lmap inst [macro_insts] {list [$inst getName] $inst}]
set banks [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]
set west [expr {[$core xMin] / double($dbu)}]
set east [expr {[$core xMax] / double($dbu)}]
set south [expr {[$core yMin] / double($dbu)}]
set north [expr {[$core yMax] / double($dbu)}]
foreach inst $banks side {north north south south} edge {west east west east} {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {$edge eq "west" ? $west : $east - $width}]
  set y [expr {$side eq "south" ? $south : $north - $height}]
  set orientation [expr {$side eq "south" ? "MX" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# keep-outs
# 12 um along each bank's pin edge leaves room for its 300 pins to escape on
# Metal2 and Metal3. The other inner edge keeps 8 um.
set pin_keepout 12.0
set side_keepout 8.0
foreach inst $banks {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu) - $side_keepout}]
  set x2 [expr {[$box xMax] / double($dbu) + $side_keepout}]
  if {[$inst getOrient] eq "MX"} {
    set y1 [expr {[$box yMin] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu) + $pin_keepout}]
  } else {
    set y1 [expr {[$box yMin] / double($dbu) - $pin_keepout}]
    set y2 [expr {[$box yMax] / double($dbu)}]
  }
  create_blockage -region [list [expr {max($x1, $west)}] $y1 [expr {min($x2, $east)}] $y2]
}

check_macros
check_constrained
