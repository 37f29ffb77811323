# Timing ECO on the routed quadrant, against the sign-off parasitics
# The repair sees the extracted slow and fast parasitics, mends setup and
# hold, and reroutes only the nets it touched.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set spef $::env(ECO_SPEF_DIR)

# the sign-off corners, with their parasitics
# The top's layout keeps slashes in its flat names, so its SPEF names another
# hierarchy divider, which is set while the files are read.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set divider /
set file [open $spef/slow_1p08V_125C.spef]
while {[gets $file line] >= 0 && ![string match {\*D_NET*} $line]} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line match divider]} {
    break
  }
}
close $file
sta::set_path_divider $divider
read_spef -corner slow $spef/slow_1p08V_125C.spef
read_spef -corner fast $spef/fast_1p32V_m40C.spef
sta::set_path_divider /
report_worst_slack -max
report_worst_slack -min
report_tns

# placement and wiring before the repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
# A net that the repair creates has no parasitics in this session, so setup
# is mended by sizing and pin swaps alone, which keep every net. The first
# ECO let repair_design and rebuffering add nets, and strung weak fanout
# buffers on lane select nets that then missed setup by 2.2 ns. Hold buffers
# sit beside their loads, where the missing wire matters little.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.03 -verbose
detailed_placement
check_placement -verbose

# Every net on a new, resized or moved cell loses its wires, so the router
# takes it up again. Other nets keep theirs.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 950 "ECO: [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Rerouted long nets can break the antenna rule again. Diodes go in and the
# router takes those nets up again, for up to three rounds.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
