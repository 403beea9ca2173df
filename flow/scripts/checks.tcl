# Flow checks

proc flow_fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# Read the constraints again, recording every object query that matches nothing
proc check_sdc_matches {sdc_file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::unmatched_queries {}
  foreach query $queries {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set result [::checked_QUERY {*}$args]
      if {[llength $result] == 0 && "-quiet" ni $args} {
        lappend ::unmatched_queries "QUERY $args"
      }
      return $result
    }]
  }
  read_sdc $sdc_file
  foreach query $queries {
    rename ::$query {}
    rename ::checked_$query ::$query
  }
  foreach query $::unmatched_queries {
    puts "Unmatched in $sdc_file: $query"
  }
  if {[llength $::unmatched_queries] > 0} {
    flow_fail "[llength $::unmatched_queries] constraint queries in $sdc_file match nothing"
  }
  puts "Check: every query in $sdc_file matches"
}

# Fail on any endpoint without a constraint
proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
  set text [sta::redirect_string_end]
  if {[string trim $text] ne ""} {
    puts $text
    flow_fail "check_setup reports unconstrained or unclocked logic"
  }
  puts "Check: every endpoint is constrained"
}

# Fail on a macro outside the core, off the grid, in a bad orientation or on top of another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set problems 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      puts "Macro $name is not placed"
      incr problems
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "Macro $name lies outside the core"
      incr problems
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      puts "Macro $name is off the manufacturing grid"
      incr problems
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      puts "Macro $name stands in orientation [$inst getOrient]"
      incr problems
    }
    foreach other $macros {
      if {[string compare [$other getName] $name] <= 0} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "Macro $name overlaps [$other getName]"
        incr problems
      }
    }
  }
  if {$problems > 0} {
    flow_fail "$problems macro placement problems"
  }
  puts "Check: [llength $macros] macros placed legally"
}

# Fail on a supply pin without a supply net, or a grid that does not hold together. Cells reach the rails only once legalized, so before that only the grid and macros count.
proc check_supplies {{cells_legal 0}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        if {$open < 10} {
          puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    flow_fail "$open supply pins are unconnected"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      set options [expr {$cells_legal ? {} : {-floorplanning}}]
      if {[catch {check_power_grid -net [$net getName] {*}$options} message]} {
        flow_fail "power grid of [$net getName]: $message"
      }
    }
  }
  puts "Check: every supply pin is on a connected grid"
}
