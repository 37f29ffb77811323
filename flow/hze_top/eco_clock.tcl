# Clock ECO on the routed top, ahead of the timing ECO
# The clk_rd gate takes its clock one hub-tap buffer earlier than the tree
# stage put it (DIVIDED_EARLY_STAGES), so that the packer's clk_rd flops,
# behind the gate and its tree, land with their clk_tdc partners at the
# crossings (runs top-q and top-p2). Only the gate's clock pin moves, and the router
# takes up only the two nets, so the rest of the routed top stays as it was.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set gate [$block findInst u_hub/u_rd_gate/u_cell]
if {$gate eq "NULL"} {
  error "no clk_rd gate u_hub/u_rd_gate/u_cell"
}
set pin [$gate findITerm CLK]
set old [$pin getNet]
if {$old eq "NULL" || ![regexp {^clock_hub_tap_(\d+)_out$} [$old getName] -> stage] || $stage < 2} {
  error "the clk_rd gate's clock is not on a hub-tap buffer's output"
}
set new [$block findNet clock_hub_tap_[expr {$stage - 1}]_out]
if {$new eq "NULL"} {
  error "no hub-tap net before [$old getName]"
}

remove_fillers
global_route -start_incremental
$pin disconnect
$pin connect $new
foreach net [list $old $new] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 990 "clk_rd gate clock moved from [$old getName] to [$new getName]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_clock_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_clock_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas

# The timing ECO that follows places the fillers again.
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
