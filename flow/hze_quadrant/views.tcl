# Quadrant timing view for one corner, and the abstract LEF
# Each corner gets a session of its own: with several loaded, the fast view
# takes the slow clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
}
lassign [dict get $corners $corner] cells bank

read_db $::env(VIEW_ODB)
read_liberty $platform/lib/$cells.lib
read_liberty ${sram}_$bank.lib
read_spef $::env(VIEW_SPEF)

# The view's arcs would carry the port's driving cell into every delay, so
# the SDC is read with set_driving_cell as a no-op.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# write_timing_model counts source latency into the arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name hze_quadrant_$corner $out/hze_quadrant_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/hze_quadrant.lef
}
