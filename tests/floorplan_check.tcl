# Slice floorplan and scan check

set level crf_slice
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/$level"}]
set database_file [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$build_dir/placed.odb"}]
source flow/$level/config.tcl

set utilization_tolerance 6.0
set aspect_tolerance 0.1
set failures 0

proc fail {message} {
  puts "  FAIL: $message"
  incr ::failures
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

if {![file exists $database_file]} {
  puts "FLOORPLAN CHECK FAIL: no database $database_file"
  exit 1
}
read_db $database_file
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "Checking $database_file"

# Settings
puts "Settings"
if {$target_utilization < 0.50 || $target_utilization > 0.58} {
  fail "target utilization $target_utilization is not about 54%"
}
if {abs($aspect_ratio - 1.6) > $aspect_tolerance} {
  fail "aspect ratio $aspect_ratio is not about 1.6"
}
if {$macro_channel < 3.0} {
  fail "macro channel of $macro_channel um is under 3 um"
}
if {$scan_chain_count != 40 || $scan_chain_limit > 300} {
  fail "scan set for $scan_chain_count chains of at most $scan_chain_limit"
}
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] lowest highest
  if {[layer_number $highest] > [layer_number M6]} {
    fail "routing layers $range reach above M6"
  }
}

# Outline and utilization
puts "Outline and utilization"
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_height / $core_width}]
if {abs($aspect - 1.6) > $aspect_tolerance} {
  fail [format "core %.2f x %.2f um is %.2f:1, not about 1.6:1 with the long edges west and east" $core_width $core_height $aspect]
}
set used 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set used [expr {$used + double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
puts [format "  core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height $utilization]
if {abs($utilization - 100.0 * $target_utilization) > $utilization_tolerance} {
  fail [format "utilization %.1f%% is more than %.0f points from %.0f%%" $utilization $utilization_tolerance [expr {100.0 * $target_utilization}]]
}

# Pin sides
puts "Pin sides"
proc side_of {bterm} {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  return inside
}
set expected_sides {
  cl_*     south
  tl_*     north
  clk      north
  scan_*   west
  cfg_*    west
  evt_*    west
  rst_n    west
}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $expected_sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set actual [side_of $bterm]
  if {$wanted eq ""} {
    fail "pin $name has no side in the plan"
  } elseif {$actual ne $wanted} {
    fail "pin $name is on the $actual edge, not the $wanted edge"
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [layer_number M6]} {
        fail "pin $name lies on [[$box getTechLayer] getName], above M6"
      }
    }
  }
  incr pin_count
}
puts "  $pin_count signal pins checked"

# Macro orientation, keep-outs and channels
puts "Macros"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set channel [ord::microns_to_dbu 3.0]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set facing_east [expr {([$box xMin] + [$box xMax]) / 2 < $core_middle}]

  # Every signal pin must lie on the edge that faces the core
  set facing_edge [expr {$facing_east ? [$box xMax] : [$box xMin]}]
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {abs(($facing_edge == [$box xMax] ? [$pin_box xMax] : [$pin_box xMin]) - $facing_edge) > 100} {
      fail "macro $name in [$macro getOrient] has pin [[$iterm getMTerm] getName] off the edge that faces the core"
      break
    }
  }

  # No cell but taps may stand in the channel in front of the pins
  if {$facing_east} {
    set keep_out [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
  } else {
    set keep_out [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
  }
  lassign $keep_out left bottom right top
  set intruders 0
  foreach inst [$block getInsts] {
    if {$inst eq $macro || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $right && [$cell xMax] > $left && [$cell yMin] < $top && [$cell yMax] > $bottom} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells stand within 3 um of the pin edge of macro $name"
  }

  # Other macros keep a channel too
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} {
      continue
    }
    set other_box [$other getBBox]
    set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    if {max($gap_x, $gap_y) < $channel} {
      fail [format "macros %s and %s are %.2f um apart" $name [$other getName] [microns [expr {max($gap_x, $gap_y)}]]]
    }
  }
  puts [format "  %-40s %-4s pins to the %s" $name [$macro getOrient] [expr {$facing_east ? "east" : "west"}]]
}
if {[llength $macros] != 4} {
  fail "[llength $macros] macros, not 4"
}

# Routing layers in the database
puts "Routing layers"
set top_level [layer_number M6]
if {[$block getMaxRoutingLayer] > $top_level} {
  fail "the database allows routing up to layer level [$block getMaxRoutingLayer], above M6"
}
set wired 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} {
          fail "supply net [$net getName] has a wire on [[$box getTechLayer] getName], above M6"
          break
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      if {[[$shape cget -layer] getRoutingLevel] > $top_level} {
        fail "signal net [$net getName] has a wire on [[$shape cget -layer] getName], above M6"
        break
      }
    }
  }
}
puts "  $wired routed signal nets checked"

# Scan chains, traced from each input port through buffers to the output port
puts "Scan chains"
proc next_links {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_links [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set chains 0
set longest 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  incr chains
  set length 0
  set links [next_links [$bterm getNet]]
  set end ""
  while {[llength $links] == 1 && [lindex $links 0 0] eq "flop"} {
    set flop [lindex $links 0 1]
    incr length
    if {$length > $scan_flops} {
      break
    }
    set links [next_links [[$flop findITerm QN] getNet]]
  }
  if {[llength $links] == 1 && [lindex $links 0 0] eq "port"} {
    set end [[lindex $links 0 1] getName]
  }
  if {$end eq ""} {
    fail "chain from [$bterm getName] breaks after $length flops"
  } elseif {$length > 300} {
    fail "chain from [$bterm getName] holds $length flops, over 300"
  }
  set longest [expr {max($longest, $length)}]
  incr chained $length
}
puts "  $chains chains, longest $longest flops, $chained of $scan_flops scan flops chained"
if {$chains != 40} {
  fail "$chains chains, not 40"
}
if {$chained != $scan_flops} {
  fail "[expr {$scan_flops - $chained}] scan flops are on no chain"
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL: $failures problems"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
