# Top timing of one mode at one corner, and its size
# Run by flow/top.mk with REPORT_ODB, REPORT_SPEF, REPORT_DIR, REPORT_MODE
# and REPORT_CORNER set.
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set out $::env(REPORT_DIR)
set libs [dict create \
  slow sg13g2_stdcell_slow_1p08V_125C \
  fast sg13g2_stdcell_fast_1p32V_m40C]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[dict get $libs $corner].lib
read_liberty $::env(QUADRANT_VIEWS)/hze_quadrant_$corner.lib
read_db $::env(REPORT_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[file exists $::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated"
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/hze_top.$mode.sdc
set_propagated_clock [all_clocks]

set summary [open $out/timing_${mode}_$corner.txt w]
puts $summary [format "%s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns (%s parasitics)" \
  $mode $corner [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min] $parasitics]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/timing_${mode}_$corner.electrical.rpt
set violations [regexp -all {VIOLATED} [read [set file [open $out/timing_${mode}_$corner.electrical.rpt]]]]
close $file
puts $summary "$mode $corner electrical: $violations slew, capacitance and fanout violations"
close $summary
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $out/timing_${mode}_$corner.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end \
  > $out/timing_${mode}_$corner.hold.rpt
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 > $out/timing_${mode}_$corner.paths.rpt
report_clock_skew > $out/timing_${mode}_$corner.skew.rpt

# size, once
if {$mode eq "func" && $corner eq "slow"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts {logic 0 buffer 0 clock 0 tie 0 macro 0}
  set areas {logic 0.0 buffer 0.0 clock 0.0 tie 0.0 macro 0.0}
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isFiller]} continue
    set kind [expr {[$master isBlock] ? "macro" : [regexp {^sg13g2_(buf|dlygate)} $name] ? "buffer" :
                    [regexp {^sg13g2_tie} $name] ? "tie" : "logic"}]
    if {$kind eq "buffer" && [string match clkbuf* [$inst getName]]} {
      set kind clock
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match sg13g2_sdf* $name]} {
      incr flops
    }
  }
  set die [$block getDieArea]
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  set cells 0.0
  dict for {kind area} $areas {
    if {$kind ne "macro"} {
      set cells [expr {$cells + $area}]
    }
  }
  set size [open $out/size.txt w]
  puts $size [format "die %.2f x %.2f um, strip rows %.0f um2" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $rows]
  dict for {kind count} $counts {
    puts $size [format "%-7s %6d cells %10.0f um2" $kind $count [dict get $areas $kind]]
  }
  puts $size "scan flops $flops"
  puts $size [format "utilization %.1f%% (standard cells over the strip's rows)" [expr {100.0 * $cells / $rows}]]
  close $size
}
