# Placed quadrant at the slow corner: timing per mode, size, picture
# Run by flow/Makefile once for each mode, with REPORT_ODB, REPORT_DIR and
# REPORT_MODE set.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty ${sram}_slow_1p08V_125C.lib
read_db $::env(REPORT_ODB)
source $platform/setRC.tcl
set out $::env(REPORT_DIR)
set mode $::env(REPORT_MODE)

# size
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts {logic 0 buffer 0 tie 0 macro 0}
set areas {logic 0.0 buffer 0.0 tie 0.0 macro 0.0}
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set kind [expr {[$master isBlock] ? "macro" : [regexp {^sg13g2_(buf|dlygate)} $name] ? "buffer" :
                  [regexp {^sg13g2_tie} $name] ? "tie" : "logic"}]
  if {[$master isFiller]} continue
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match sg13g2_sdf* $name]} {
    incr flops
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
dict for {kind area} $areas {
  set used [expr {$used + $area}]
}
set summary [open $out/place_$mode.txt w]
puts $summary [format "die %.2f x %.2f um, core %.2f x %.2f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
dict for {kind count} $counts {
  puts $summary [format "%-7s %6d cells %10.0f um2" $kind $count [dict get $areas $kind]]
}
puts $summary "scan flops $flops"
puts $summary [format "utilization %.1f%% (cells and macros over the core)" [expr {100.0 * $used / $core_area}]]

# timing
read_sdc $::env(PROJECT_DIR)/constraints/hze_quadrant.$mode.sdc
estimate_parasitics -placement
puts $summary [format "%s setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, before the clock tree" \
  $mode [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/place_$mode.electrical.rpt
set violations [regexp -all {VIOLATED} [read [set file [open $out/place_$mode.electrical.rpt]]]]
close $file
puts $summary "$mode electrical: $violations slew, capacitance and fanout violations"
close $summary
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $out/place_$mode.endpoints.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $out/place_$mode.paths.rpt
