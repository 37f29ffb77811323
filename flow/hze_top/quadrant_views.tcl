# Abstract LEF and timing view of the quadrant, one corner per session
# Run by flow/top.mk with VIEW_CORNER, VIEW_DIR, QUADRANT_ODB and PROJECT_DIR.
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set libs [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $libs $corner] cells sram_corner
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
read_db $::env(QUADRANT_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The top drives and loads the quadrant's pins with real cells, so the view is
# written without the SDC's port driver, which would add its delay to every arc.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(PROJECT_DIR)/constraints/hze_quadrant.func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# Scan ports keep their arcs, so that the top's shift mode can time the
# chains through the quadrants.
unset_case_analysis [get_ports {scan_en test_mode}]
set_clock_latency -source 0 [all_clocks]
estimate_parasitics -placement
set view $out/hze_quadrant_$corner.lib
write_timing_model -library_name hze_quadrant_$corner $view

# The placed quadrant has no clock tree yet, so its clock pin carries every
# flop's clock input (5.2 pF). Until the routed views come, the view gives
# the pin the input of one sg13g2_buf_16, the root of the quadrant's tree.
set file [open $view]
set text [read $file]
close $file
regsub {(pin\("clk"\) \{\s*direction : input;\s*clock : true;\s*capacitance : )[0-9.]+} $text {\10.0159} text
set file [open $view w]
puts -nonewline $file $text
close $file

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/hze_quadrant.lef
}
