# Clock insertion, skew and crossing skew in the session of flat_timing.tcl

# the specification's clock targets (ns)
set insertion_limit 5.1
set skew_limit 0.6
set crossing_limit 0.3
set master clk_tdc
set divided {clk_rd* clk_arr*}
set clock_failures $unread

# early and late arrival of the clock's active edge at a pin, in ns
proc clock_arrivals {pin edge} {
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> clock clock_mark]} continue
        if {$clock_mark ne $mark} continue
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
        if {[dict exists $found $clock $side]} {
          set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
        }
        dict set found $clock $side $time
      }
      $paths finish
    }
  }
  return $found
}

# sinks: flip-flops and memories, by the edge that clocks them
set sinks {}
set sink_of {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set arrivals [clock_arrivals $pin $edge]
      if {![dict exists $arrivals $name]} continue
      set label [get_full_name $pin]
      dict set sinks $name $label [dict get $arrivals $name]
      dict lappend sink_of $name,[get_full_name [$pin instance]] $label
    }
  }
}

set table [open $out.sinks.csv w]
puts $table "clock,pin,early_ns,late_ns"
dict for {name pins} $sinks {
  dict for {label times} $pins {
    puts $table [format "%s,%s,%.4f,%.4f" $name $label [dict get $times min] [dict get $times max]]
  }
}
close $table

# insertion and skew of each domain
puts [format "%-10s %7s %10s %10s %8s %8s  %s" clock sinks "early min" "late max" "skew" "limits" result]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $sinks $name]} {
    set sources [get_full_name [get_property $clock sources]]
    if {[llength [get_ports -quiet -filter "direction == output" $sources]]} {
      puts [format "%-10s %7s  forwarded at %s" $name - $sources]
    } else {
      puts [format "%-10s %7d  reaches no register" $name 0]
      lappend clock_failures "$name reaches no register"
    }
    continue
  }
  set early {}
  set late {}
  dict for {label times} [dict get $sinks $name] {
    lappend early [dict get $times min]
    lappend late [dict get $times max]
  }
  set insertion [tcl::mathfunc::max {*}$late]
  set skew [expr {max($insertion - [tcl::mathfunc::min {*}$late],
                      [tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early])}]
  set result PASS
  if {$insertion > $insertion_limit} {
    set result FAIL
    lappend clock_failures "$name insertion"
  }
  if {$skew > $skew_limit} {
    set result FAIL
    lappend clock_failures "$name skew"
  }
  puts [format "%-10s %7d %10.3f %10.3f %8.3f %3.1f %3.1f  %s" $name [llength $late] \
    [tcl::mathfunc::min {*}$early] $insertion $skew $insertion_limit $skew_limit $result]
}

# Crossing registers are the ends of timing paths between clk_tdc and a
# divided clock. Their clock pins are compared late to late and early to
# early, so the derates do not count as skew.
set table [open $out.crossings.csv w]
puts $table "launch_clock,capture_clock,launch_pin,capture_pin,late_difference_ns,early_difference_ns"
set path_limit 1000
foreach clock [get_clocks -quiet $divided] {
  set name [get_name $clock]
  set pairs 0
  foreach {from to} [list $master $name $name $master] {
    set worst {0.0 - -}
    set seen {}
    set counts {}
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                   -group_path_count 1000000 -endpoint_path_count $path_limit -unique_paths_to_endpoint] {
      if {![$end is_check]} continue
      set endpoint [get_property $end endpoint]
      dict incr counts [get_full_name $endpoint]
      set launch_instance [get_full_name [[get_property $end startpoint] instance]]
      set capture_instance [get_full_name [$endpoint instance]]
      if {![dict exists $sink_of $from,$launch_instance] || ![dict exists $sink_of $to,$capture_instance]} continue
      foreach launch [dict get $sink_of $from,$launch_instance] {
        foreach capture [dict get $sink_of $to,$capture_instance] {
          if {[dict exists $seen $launch,$capture]} continue
          dict set seen $launch,$capture 1
          set first [dict get $sinks $from $launch]
          set second [dict get $sinks $to $capture]
          set late [expr {[dict get $first max] - [dict get $second max]}]
          set early [expr {[dict get $first min] - [dict get $second min]}]
          puts $table [format "%s,%s,%s,%s,%.4f,%.4f" $from $to $launch $capture $late $early]
          set difference [expr {max(abs($late), abs($early))}]
          if {$difference > [lindex $worst 0]} {
            set worst [list $difference $launch $capture]
          }
        }
      }
    }
    dict for {endpoint count} $counts {
      if {$count >= $path_limit} {
        puts "  $endpoint ends $count paths from $from, so some launch registers may be missing"
        lappend clock_failures "$from to $to paths cut off"
      }
    }
    incr pairs [dict size $seen]
    if {![dict size $seen]} {
      puts [format "%-19s  no register pairs" "$from to $to"]
      continue
    }
    lassign $worst difference launch capture
    set result PASS
    if {$difference > $crossing_limit} {
      set result FAIL
      lappend clock_failures "$from to $to crossing skew"
    }
    puts [format "%-19s %5d pairs, worst %6.3f ns (limit %3.1f) %s, %s to %s" "$from to $to" \
      [dict size $seen] $difference $crossing_limit $result $launch $capture]
  }
  if {!$pairs} {
    lappend clock_failures "no registers cross between $master and $name"
  }
}
close $table

if {[llength $clock_failures]} {
  puts "clock report: FAIL ([join $clock_failures {, }])"
} else {
  puts "clock report: PASS"
}
