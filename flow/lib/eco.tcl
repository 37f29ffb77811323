# Timing ECO on the routed quadrant, against the sign-off parasitics
# The repair sees the extracted slow and fast parasitics, mends setup and
# hold, and reroutes only the nets it touched.
set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set spef $::env(ECO_SPEF_DIR)

# The tree builder escapes the slashes in the names of the buffers and nets
# that it makes from a flat name, and sign-off's SPEF names them plain, as
# its own copy of the layout does. Read as they stood, 1,000 and more
# clock-tree pins of the quadrant found no parasitics, and round 2 of q-eco-5
# met hold at +0.030 ns on a descriptor register that sign-off, with the
# capture clock's wires, found 0.022 ns short. The names are made plain
# before the SPEF is read, and stay so in the database.
set block [ord::get_db_block]
foreach one [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$one getName] / plain]} {
    $one rename $plain
  }
}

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

# Clock nets over the fanout limit of the cell library
# Below a short tap the tree builder puts no buffer at the inner branch
# points, so the roots of the quadrant's history_clk trees drove all 16 of
# their leaf buffers (signoff-2). The driving buffer is cloned: the loads are
# halved along the net's longer side, and the copy, on the same input, drives
# the second half. No stage is added, so the loads keep their insertion.
set fanout_limit 8
set rewired {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set root [$driver getInst]
  set master [$root getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} continue
  set loads [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  if {[llength $loads] <= $fanout_limit} continue
  set places [lmap iterm $loads {
    lassign [$iterm getAvgXY] found x y
    list $iterm $x $y
  }]
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set ordered [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $places]
  set half [expr {[llength $ordered] / 2}]
  set index [llength $rewired]
  set clone [odb::dbInst_create $block $master clkbuf_eco_clone_$index]
  set output [odb::dbNet_create $block clknet_eco_clone_$index]
  $output setSigType CLOCK
  set input [[$root findITerm A] getNet]
  [$clone findITerm A] connect $input
  [$clone findITerm X] connect $output
  foreach group [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]] \
    inst [list $root $clone] {
    set x 0
    set y 0
    foreach entry $group {
      lassign $entry iterm px py
      if {$inst eq $clone} {
        $iterm disconnect
        $iterm connect $output
      }
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $inst setPlacementStatus PLACED
  }
  lappend rewired $net $output $input
}
utl::info FLW 977 "[expr {[llength $rewired] / 3}] clock buffers cloned under nets over a fanout of $fanout_limit"

# Slew and load over the library's limits
# At LANE_FIFO_DEPTH 16 the extracted wires on the enables of some fine
# clock gates, and on two placement buffers, ran past the slew and load
# limits that placement had met on its estimate (signoff-6, first run). The
# driver of each such net is sized up, a step a round, so that every net
# stays as routed and keeps its parasitics.
# The timer prints a pin as INSTANCE/PIN with its brackets plain, while the
# database keeps the brackets of a flat instance name escaped
# (g_bank\[0\].u_pipeline.u_sram/u_macro), so a pin that is not found as
# printed is looked up again with its instance part escaped.
proc db_iterm {block name} {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    set cut [string last / $name]
    set instance [string map {[ \\[ ] \\]} [string range $name 0 [expr {$cut - 1}]]]
    set inst [$block findInst $instance]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    }
  }
  return $iterm
}

proc over_limit_drivers {block} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set drivers {}
  foreach line [split $report "\n"] {
    if {![string match "*(VIOLATED)" $line]} continue
    set iterm [db_iterm $block [lindex $line 0]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
  return [dict values $drivers]
}

set sized 0
for {set round 0} {$round < 3} {incr round} {
  set stronger {}
  foreach inst [over_limit_drivers $block] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_)(\d+)$} $name match stem strength]} continue
    set master [[ord::get_db] findMaster $stem[expr {2 * $strength}]]
    if {$master ne "NULL"} {
      lappend stronger $inst $master
    }
  }
  if {$stronger eq {}} break
  foreach {inst master} $stronger {
    $inst swapMaster $master
    incr sized
  }
}
utl::info FLW 978 "$sized driver sizings for slew and load over the limits"
report_check_types -max_slew -max_capacitance -violators
# A net that the repair creates has no parasitics in this session, so setup
# is mended by sizing and pin swaps alone, which keep every net. The first
# ECO let repair_design and rebuffering add nets, and strung weak fanout
# buffers on lane select nets that then missed setup by 2.2 ns. Hold buffers
# sit beside their loads, where the missing wire matters little.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.03 -verbose
# A buffer that the repair put on a hardened block's output is a gate that
# the block drives, and gets a diode beside it.
source [file join $eco_dir diodes.tcl]
# A block input whose net already has a diode within 100 um gets no other
# one here. The diodes put in before global routing were legalized up to
# 80 um from their pins, and with them the antenna check of release-5's
# GDS found no bank net over the limit. A diode added in an ECO round is
# legalized as far away and lengthens the net: g_bank[0]'s B_DIN[23] had
# three more, 79 to 154 um from its pin, and a slew of 0.655 ns against the
# SRAM's 0.595 ns in release-5. A net that the hold repair splits off at a
# block input has none and gets one.
set ::diode_input_reach_um 100.0
block_pin_diodes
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
foreach net $rewired {
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 950 "ECO: [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Rerouted long nets can break the antenna rule again. Diodes or jumpers go
# in and the router takes those nets up again, for up to three rounds.
# check_antennas and repair_antennas count a gate's metal from the routed
# wires and leave out the Metal1 of the cell's own pin, which the kit's rule
# read on the GDS counts: u_descriptors/place25413/A came to 199.46 against
# 200 in check_antennas and to 200.18 on the GDS of release-5's quadrant.
# On a routed database repair_antennas' -ratio_margin adds nothing (no net
# found at 50 on that quadrant). So for this repair alone every layer's
# cumulative area limit is set 10% below the kit's, and the kit's limits
# are put back before the last check and before the database is written.
set tech [[ord::get_db] getTech]
set kit_car {}
foreach layer [$tech getLayers] {
  if {![$layer hasDefaultAntennaRule]} continue
  set rule [$layer getDefaultAntennaRule]
  if {[$rule getCAR] > 0} {
    dict set kit_car [$layer getName] [$rule getCAR]
    $rule setCAR [expr {0.9 * [$rule getCAR]}]
  }
}
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
utl::info FLW 961 "antenna nets over 90% of the kit's cumulative limits after the repair: [check_antennas]"
dict for {name car} $kit_car {
  [[$tech findLayer $name] getDefaultAntennaRule] setCAR $car
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
