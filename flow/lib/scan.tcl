# Scan replacement and stitching on the database, for sg13g2 flops

# Each plain flop and its scan twin, which adds SCD and SCE
set ::scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Swaps every flop for its scan twin, with SCE on the enable port. SCD loops
# back from the flop's own Q until scan_stitch links the chains.
# swapMaster needs equal pin lists, so each twin is a new instance that takes
# over the old one's connections and name. This stands in for OpenROAD's
# scan_replace, which crashes on this kit once the power grid exists, and it
# runs before the grid all the same.
proc scan_replace {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master]} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $master]] "${name}.scan_twin"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    set q [$twin findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "${name}.scan_q"]
    }
    [$twin findITerm SCD] connect [$q getNet]
    [$twin findITerm SCE] connect $enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr count
  }
  utl::info FLW 910 "scan_replace: $count flops swapped for scan flops"
  return $count
}

proc scan_flops {} {
  set scan_masters [dict values $::scan_twins]
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
      lappend flops $inst
    }
  }
  return $flops
}

# Orders flops top down in the first lane, bottom up in the next, and so on.
# Each chain owns an upright strip of the placement with an even number of
# lanes, so it starts and ends at the north edge beside the scan pins.
proc scan_order {flops lanes} {
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $x $y $inst]
  }
  set located [lsort -integer -index 0 $located]
  set per_lane [expr {int(ceil([llength $located] / double($lanes)))}]
  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set column [lrange $located [expr {$lane * $per_lane}] [expr {($lane + 1) * $per_lane - 1}]]
    set direction [expr {$lane % 2 ? "-increasing" : "-decreasing"}]
    foreach entry [lsort -integer $direction -index 1 $column] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

# Splits flops into equal strips from west to east, one for each chain
proc scan_strips {flops chains} {
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $x $inst]
  }
  set located [lsort -integer -index 0 $located]
  set total [llength $located]
  set strips {}
  for {set k 0} {$k < $chains} {incr k} {
    set first [expr {$k * $total / $chains}]
    set last [expr {($k + 1) * $total / $chains - 1}]
    lappend strips [lmap entry [lrange $located $first $last] {lindex $entry 1}]
  }
  return $strips
}

# Orders one strip in lanes no wider than lane_width um. A segment must not
# end on a synchronizer's first stage, whose output may go only to its second
# stage, so the last flop that is none moves to the end.
proc scan_segment {strip lane_width} {
  if {[llength $strip] == 0} {
    return {}
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x_west [lindex [[lindex $strip 0] getLocation] 0]
  set x_east [lindex [[lindex $strip end] getLocation] 0]
  set lanes [expr {2 * max(1, round(($x_east - $x_west) / double($dbu) / $lane_width / 2))}]
  set chain [scan_order $strip $lanes]
  if {[string match *first_stage* [[lindex $chain end] getName]]} {
    for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
      if {![string match *first_stage* [[lindex $chain $i] getName]]} {
        set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
        break
      }
    }
  }
  return $chain
}

# Feeds each flop's SCD from the net before it and returns the last Q net
proc scan_link {chain previous} {
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  return $previous
}

# Hangs scan_out[k] on a net in place of the RTL's tie
proc scan_drive_port {k net} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$k\]"]
  set tied [$port getNet]
  $port disconnect
  set loads [$tied getITerms]
  if {[llength $loads] == 1 && [llength [$tied getBTerms]] == 0} {
    set driver [[lindex $loads 0] getInst]
    if {[[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied
    }
  }
  $port connect $net
}

# Links the scan flops into equal chains from scan_in[k] to scan_out[k].
# The lane width sets how far a shift path may run sideways.
proc scan_stitch {chains {lane_width 20.0}} {
  set block [ord::get_db_block]
  set strips [scan_strips [scan_flops] $chains]
  for {set k 0} {$k < $chains} {incr k} {
    set chain [scan_segment [lindex $strips $k] $lane_width]
    set scan_in [[$block findBTerm "scan_in\[$k\]"] getNet]
    scan_drive_port $k [scan_link $chain $scan_in]
    utl::info FLW 911 "scan chain $k: [llength $chain] flops"
  }
}
