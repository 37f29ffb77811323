# Flat timing of a hierarchy in one mode and corner, run by scripts/flat_sta.py
set design $::env(FLAT_DESIGN)
set out $::env(FLAT_OUT)

# libraries and netlists
foreach file $::env(FLAT_LIBERTY) {
  read_liberty $file
}
foreach file $::env(FLAT_NETLISTS) {
  read_verilog $file
}
link_design -no_black_boxes $design

# A block's SPEF is given as INSTANCES=FILE and read once for each instance.
set blocks {}
foreach entry $::env(FLAT_SPEFS) {
  if {[regexp {^([^=]+)=(.+)$} $entry -> pattern file]} {
    set instances [get_cells $pattern]
    if {![llength $instances]} {
      error "no instance matches $pattern"
    }
    foreach instance $instances {
      lappend blocks [get_full_name $instance] $file
    }
  } else {
    lappend blocks "" $entry
  }
}

proc read_parasitics {} {
  foreach {path file} $::blocks {
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
  }
}

# The SDC places its port delays at the mean clock arrival, so the
# parasitics come first. They are read once more afterwards, because the
# timer keeps the old load of a net whose set_load came after its SPEF.
read_parasitics
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# unannotated nets that have a load
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)} $line -> name]} continue
  set port [get_ports -quiet $name]
  set pin [expr {[llength $port] ? [sta::get_port_pin $port] : [get_pins $name]}]
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  if {[$edges has_next]} {
    lappend unannotated $name
  }
  $edges finish
}
puts [format "parasitics: %d loaded nets not annotated" [llength $unannotated]]
set unread {}
if {[llength $unannotated]} {
  puts "  first: [lrange $unannotated 0 4]"
  lappend unread "unannotated nets"
}
set failures $unread

# slack
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  puts [format "%-5s WNS %8.3f ns  TNS %10.3f ns" $check $worst $total]
  if {$worst < 0} {
    lappend failures "$check slack"
  }
  report_checks -path_delay $side -group_path_count 10 -format end >> $out.timing.rpt
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 >> $out.timing.rpt
}

# paths into and out of the blocks
# Every path through a leaf pin just past a block pin crosses the boundary,
# so we take the worst slack at those pins. A search filtered through all
# the block pins took far too long on the whole top.
set far {into {} "out of" {}}
foreach {path file} $blocks {
  if {$path eq ""} continue
  foreach pin [get_pins $path/*] {
    if {[get_property $pin direction] eq "input"} {
      set direction into
      set net [get_nets $path/[get_property $pin lib_pin_name]]
    } else {
      set direction "out of"
      set net [get_nets -of_objects $pin]
    }
    foreach leaf [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0 && direction == input"] {
      if {![llength [get_property $leaf clocks]]} {
        dict lappend far $direction $leaf
      }
    }
  }
}
foreach {check side} {setup max hold min} {
  dict for {direction pins} $far {
    if {![llength $pins]} continue
    set worst [lindex $pins 0]
    foreach pin $pins {
      if {[get_property $pin slack_$side] < [get_property $worst slack_$side]} {
        set worst $pin
      }
    }
    set end [lindex [find_timing_paths -through $worst -path_delay $side] 0]
    puts [format "%-5s %-6s blocks %8.3f ns  %s to %s" $check $direction [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    report_checks -through $worst -path_delay $side -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 >> $out.timing.rpt
  }
}

if {[llength $failures]} {
  puts "flat timing: FAIL ([join $failures {, }])"
} else {
  puts "flat timing: PASS"
}
