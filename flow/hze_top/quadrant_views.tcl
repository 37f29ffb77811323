# Abstract LEF and timing view of the quadrant, one corner per session,
# from its placed or clock-tree database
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
set block [ord::get_db_block]
set tree [expr {[$block findInst clkbuf_0_clk] ne "NULL"}]

# The top drives and loads the quadrant's pins with real cells, so the view is
# written without the SDC's port driver, which would add its delay to every arc.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_DIR)/constraints/hze_quadrant.func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# Scan ports keep their arcs, so that the top's shift mode can time the
# chains through the quadrants.
unset_case_analysis [get_ports {scan_en test_mode}]
set_clock_latency -source 0 [all_clocks]
if {$tree} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
set view $out/hze_quadrant_$corner.lib
write_timing_model -library_name hze_quadrant_$corner $view

# Before its clock tree the quadrant's clock pin carries every flop's clock
# input (5.2 pF), so the view then gives the pin the input of one
# sg13g2_buf_16, the root of the tree.
if {!$tree} {
  set file [open $view]
  set text [read $file]
  close $file
  regsub {(pin\("clk"\) \{\s*direction : input;\s*clock : true;\s*capacitance : )[0-9.]+} $text {\10.0159} text
  set file [open $view w]
  puts -nonewline $file $text
  close $file
}

# The routed quadrant obstructs every layer up to TopMetal1. Before routing
# only the rails and straps are drawn, so each of those layers gets the
# cover that the routed view will have, and the top routes around it alike.
if {$corner eq "slow"} {
  set lef $out/hze_quadrant.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set text [read $file]
  close $file
  set rects [regexp -all -inline {RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} \
    [string range $text [string first "  OBS" $text] end]]
  set box {1e9 1e9 -1e9 -1e9}
  foreach {match x1 y1 x2 y2} $rects {
    set box [list [expr {min([lindex $box 0], $x1)}] [expr {min([lindex $box 1], $y1)}] \
      [expr {max([lindex $box 2], $x2)}] [expr {max([lindex $box 3], $y2)}]]
  }
  set cover "  OBS\n"
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    append cover "    LAYER $layer ;\n     RECT  [join $box { }] ;\n"
  }
  append cover "  END\n"
  regsub {  OBS\n.*?  END\n} $text $cover text
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
}
