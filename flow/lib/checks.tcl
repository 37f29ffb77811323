# Flow checks that stop a stage

# Reads an SDC with every object query required to match. OpenSTA only warns
# about a name that matches nothing and drops the constraint, so each pattern
# of each query is tried on its own and an empty one is an error.
proc read_sdc_strict {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set options {}
      set patterns {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-filter -of_objects}} {
          lappend options $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {"-quiet" ni $options} {
        foreach pattern $patterns {
          if {[llength [::strict_QUERY -quiet {*}$options $pattern]] == 0} {
            error "QUERY $pattern matches nothing"
          }
        }
      }
      return [::strict_QUERY {*}$args]
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$failed} {
    utl::error FLW 901 "[file tail $file]: $message"
  }
}

# Every endpoint timed, every input and output with a delay, no loop
proc check_constrained {} {
  if {![check_setup -verbose]} {
    utl::error FLW 902 "check_setup found unconstrained or unclocked logic"
  }
}

proc macro_insts {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Macros fixed inside the core, on the manufacturing grid, apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [macro_insts]
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} continue
      set box2 [$other getBBox]
      if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] &&
          [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    utl::error FLW 903 "illegal macro placement: [join $faults {; }]"
  }
  utl::info FLW 904 "[llength $macros] macros fixed inside the core"
}

# Every supply pin on a supply net of its kind, and each supply net one grid.
# Before placement the grid is checked alone, since unplaced cells all sit at
# the origin.
proc check_supplies {{stage placed}} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
      } elseif {[$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
      }
    }
  }
  if {[llength $faults]} {
    utl::error FLW 905 "[llength $faults] supply pins off the grid, first: [lindex $faults 0]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      set options [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
      check_power_grid -net [$net getName] {*}$options \
        -error_file [file join $::env(REPORTS_DIR) grid_[$net getName].rpt]
    }
  }
}
