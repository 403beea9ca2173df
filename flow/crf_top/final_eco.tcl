# Clock and slew ECO on the final top
source flow/scripts/load.tcl
source flow/scripts/checks.tcl
source flow/scripts/net_names.tcl
source flow/scripts/flavour_swap.tcl
source $tech_dir/layout_files.tcl
set clock_tree_built 1
read_checkpoint final {slow fast}
foreach corner $checkpoint_corners {
  read_spef -corner $corner $build_dir/final.spef
}
report_stage final_eco_before

set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers
global_route -start_incremental

# Note each routed cell's master and place, and each routed net's pins, to find what the ECO changes
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
  set place_before([$inst getName]) [$inst getLocation]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set pins_before([$net getName]) [net_pins $net]
  }
}

# Clock arrival floor for the top's own registers
# The slices' latest flops arrive at 472.8 ps at SS in flat timing, and the top's register tree of region 5 (the atomic unit's order table) at 369.8 ps, 103.0 ps of skew against 100 (r30). The top's own timing on the slice's model gives its registers the same arrivals as flat timing, so a floor 95 ps below the slices' latest flop keeps the flat skew within 95 ps. In r39 that flop arrived at 477.3 ps.
set clock_arrival_floor 383.0

# Walk a clock subtree through its buffers and gates: the earliest and latest arrival and the worst edge at its registers and macros, and whether it reaches a slice
# The tree builder's dummy loads (clkload) sit on branch nets and count as no register.
proc subtree_arrivals {inst} {
  set earliest 1e9
  set latest -1e9
  set slew 0.0
  set slice 0
  set net [[$inst getFirstOutput] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    set master [$sink getMaster]
    if {[$master isBlock] && [$master getName] eq $::slice_master} {
      set slice 1
      continue
    }
    if {[string match clkbuf* [$sink getName]] || [string match ICG* [$master getName]]} {
      lassign [subtree_arrivals $sink] low high edge below
      set slice [expr {$slice || $below}]
    } elseif {![$iterm isClocked] && ![$master isBlock]} {
      continue
    } else {
      set pin [sta::find_pin "[$sink getName]/[[$iterm getMTerm] getName]"]
      set low [get_property $pin arrival_max_rise]
      set high $low
      set edge [get_property $pin slew_max]
    }
    set earliest [expr {min($earliest, $low)}]
    set latest [expr {max($latest, $high)}]
    set slew [expr {max($slew, $edge)}]
  }
  return [list $earliest $latest $slew $slice]
}

# Find the top's latest register and its worst register clock edge
set latest_top -1e9
set slew_ceiling 0.0
set subtrees {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set arrivals [subtree_arrivals $inst]
    dict set subtrees [$inst getName] $arrivals
    lassign $arrivals earliest latest slew
    set latest_top [expr {max($latest_top, $latest)}]
    set slew_ceiling [expr {max($slew_ceiling, $slew)}]
  }
}

# Find the largest subtrees that start before the floor and can be made later by the whole shortfall without passing the latest register
# Such a subtree is slowed at its root, so that its registers keep their skew to each other. A subtree that reaches a slice is left alone, because the slice's own tree follows its pin.
set early {}
dict for {name arrivals} $subtrees {
  lassign $arrivals earliest latest slew slice
  if {!$slice && $earliest < $clock_arrival_floor && $latest + $clock_arrival_floor - $earliest <= $latest_top} {
    dict set early $name $earliest
  }
}
set queue {}
foreach name [dict keys $early] {
  set driver [[[[$block findInst $name] findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![dict exists $early [[$driver getInst] getName]]} {
    lappend queue $name
  }
}

# Slow each such subtree by a smaller clock buffer at its root, the largest that reaches the floor
# Where the smallest is not enough, the root's early branches are slowed below it in turn. No register's clock edge may become slower than the worst one already in the tree.
set clock_sizes [lreverse $clock_buffers]
set resized 0
set roots $queue
while {[llength $queue] > 0} {
  set queue [lassign $queue name]
  set inst [$block findInst $name]
  set original [[$inst getMaster] getName]
  set start [lsearch -exact $clock_sizes $original]
  lassign [subtree_arrivals $inst] before
  if {$start < 0 || $before >= $clock_arrival_floor} {
    continue
  }
  set after $before
  foreach size [lrange $clock_sizes [expr {$start + 1}] end] {
    set kept [[$inst getMaster] getName]
    $inst swapMaster [$db findMaster $size]
    lassign [subtree_arrivals $inst] earliest latest slew
    if {$slew > $slew_ceiling} {
      $inst swapMaster [$db findMaster $kept]
      break
    }
    set after $earliest
    if {$after >= $clock_arrival_floor} {
      break
    }
  }
  if {[[$inst getMaster] getName] ne $original} {
    incr resized
    puts [format "Clock ECO: %s %s to %s, earliest register from %.1f to %.1f ps" $name $original [[$inst getMaster] getName] $before $after]
  }
  if {$after < $clock_arrival_floor} {
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      set sink [$iterm getInst]
      if {[$iterm isInputSignal] && [string match clkbuf* [$sink getName]]} {
        lappend queue [$sink getName]
      }
    }
  }
}

# Give each top register that still arrives before the floor on a branch net a clock buffer of its own
# The tree builder can leave a lone register on a net among leaf buffers, which no subtree root can slow. In r39 u_atomic.returned_index[4] arrived at 373.7 ps in flat timing on such a net, 103.6 ps before the slices' latest flop, and its clock pin had the top's worst clock edge (58.7 ps at TT against 60). The smallest clock buffer adds about 20 ps and gives the register a short net.
set lone_registers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  set branch 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    if {[string match clkbuf* [$sink getName]] || [string match ICG* [[$sink getMaster] getName]]} {
      set branch 1
    } elseif {[$iterm isClocked] && ![[$sink getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  if {!$branch} {
    continue
  }
  foreach iterm $registers {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set arrival [get_property [sta::find_pin $name] arrival_max_rise]
    if {$arrival >= $clock_arrival_floor} {
      continue
    }
    incr lone_registers
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins [list [sta::find_pin $name]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_eco_$lone_registers -net_name clknet_eco_$lone_registers
    puts [format "Clock ECO: %s on the branch net %s at %.1f ps, now %.1f ps behind its own %s" $name [$net getName] $arrival \
      [get_property [sta::find_pin $name] arrival_max_rise] [lindex $clock_buffers 0]]
  }
}

set earliest 1e9
set latest -1e9
foreach name $roots {
  lassign [subtree_arrivals [$block findInst $name]] low high
  set earliest [expr {min($earliest, $low)}]
  set latest [expr {max($latest, $high)}]
}
puts [format "Clock ECO: %d tree buffers resized under %d subtree roots (%s), their registers at %.1f to %.1f ps, and %d lone registers given a clock buffer (floor %.1f ps, latest register %.1f ps, clock edges at most %.1f ps)" \
  $resized [llength $roots] [join $roots] $earliest $latest $lone_registers $clock_arrival_floor $latest_top $slew_ceiling]

# Repair slew and capacitance on the extracted wires to 10% inside their limits, with the scan enable released
# The repair after routing split long nets for an estimate with the average layer's resistance and capacitance along their Steiner tree. The router then laid them about 1.24 times as long, 45% on M2 and M3, and 58 pins reached up to 0.496 ns of slew against 0.32 ns (r30). The nets that this ECO changes are estimated with the wire of long routed nets, as in the repair after routing (flow/scripts/long_net_rc.tcl); until r34 this ECO took 1.3 times the table's mean instead, which holds 5% less wire delay.
est::set_parasitics_src placement
source flow/scripts/long_net_rc.tcl
set_long_net_rc ECO
set cells_before [llength [$block getInsts]]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10

# Split each net that still misses its slew limit halfway between its driver and the centre of its loads, and each net of a buffer that this ECO added whose farthest load lies beyond the hop limit
# The repair leaves a net as it is where its estimate says that the driver is strong enough, though extraction reads the long wire over the limit. A buffer halfway quarters each half's wire delay.
# In r34 the repair spaced its new BUFx16f repeaters up to 168 um apart on the table's mean signal resistance, and the router laid one such hop 200 um long, 90% on M2 and M3, at 383 ps of slew against 320. Slew grows about with the square of the length, so a hop of 120 um keeps about half of that margin.
set hop_limit [ord::microns_to_dbu 120.0]

# Judge each new buffer's net by its estimated slew as well. In r34 a BUFx24 that this ECO added drove a scan enable to 17 loads up to 112 um away, within the hop limit and within the repair's margin of 10% on the estimate (288 ps), and extraction read 373 ps there, 1.3 times as much. A new net whose estimate exceeds the limit divided by 1.3 is split.
report_check_types -max_slew -digits 3 > $build_dir/reports/final_eco_slew_limit.txt
set slew_limit ""
set file [open $build_dir/reports/final_eco_slew_limit.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+} $line -> limit]} {
    set slew_limit $limit
    break
  }
}
close $file
if {$slew_limit eq "" || $slew_limit <= 0} {
  flow_fail "no slew limit read from the slew report"
}
set new_net_slew_ceiling [expr {$slew_limit / 1.3}]
puts [format "ECO: nets of new buffers split above %.1f ps of estimated slew (limit %.1f ps divided by 1.3) or beyond %.0f um" $new_net_slew_ceiling $slew_limit [ord::dbu_to_microns $hop_limit]]
set split_nets 0
for {set round 1} {$round <= 3} {incr round} {
  set report $build_dir/reports/final_eco_slew.txt
  report_check_types -max_slew -violators -digits 3 > $report
  set file [open $report]
  set nets {}
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> inst_name pin_name]} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      if {$inst eq "NULL"} {
        flow_fail "slew report names $inst_name, which is no instance"
      }
      set net [[$inst findITerm $pin_name] getNet]
      if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  close $file
  set long_hops 0
  foreach inst [$block getInsts] {
    if {[info exists master_before([$inst getName])] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set driver [$inst getFirstOutput]
    set net [$driver getNet]
    if {$net eq "NULL" || [lsearch -exact $nets $net] >= 0} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set farthest 0
    set worst_slew 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
        set slew [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {![string is double -strict $slew]} {
          flow_fail "no slew read at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: $slew"
        }
        set worst_slew [expr {max($worst_slew, $slew)}]
      }
    }
    if {$farthest > $hop_limit || $worst_slew > $new_net_slew_ceiling} {
      lappend nets $net
      incr long_hops
    }
  }
  if {[llength $nets] == 0} {
    break
  }
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set loads {}
    set load_x 0
    set load_y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set load_x [expr {$load_x + $x}]
        set load_y [expr {$load_y + $y}]
        lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set x [expr {int(($driver_x + $load_x / [llength $loads]) / 2)}]
    set y [expr {int(($driver_y + $load_y / [llength $loads]) / 2)}]
    # A buffer takes its driver's cell, in RVT where the driver is SLVT, since the swaps after the route give SLVT only where a path needs it. An SLVT driver smaller than BUFx16f gets a BUFx12f. The setup ECO can swap BUFx16f and BUFx24 repeaters to SLVT.
    set cell [[[$driver getInst] getMaster] getName]
    if {[regexp {^(BUFx16f|BUFx24)_ASAP7_75t_SL$} $cell -> size]} {
      set cell ${size}_ASAP7_75t_R
    } elseif {![string match BUF* $cell] || [string match *_SL $cell]} {
      set cell BUFx12f_ASAP7_75t_R
    }
    incr split_nets
    insert_buffer -buffer_cell $cell -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_slew_$split_nets -net_name eco_slew_net_$split_nets
  }
  puts "ECO: round $round split [llength $nets] nets, [expr {[llength $nets] - $long_hops}] over their slew limit and $long_hops nets of new buffers over [ord::dbu_to_microns $hop_limit] um or their estimated slew ceiling"
}
set_case_analysis 0 [get_ports scan_en]
set design_cells [expr {[llength [$block getInsts]] - $cells_before}]

# Repair hold to the route margin, for the registers that the clock ECO made later
set cells_before [llength [$block getInsts]]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin(route) -repair_tns 100
set_dont_use $hold_cells
set hold_cells_added [expr {[llength [$block getInsts]] - $cells_before}]
puts "ECO: $design_cells buffers for slew and capacitance and $hold_cells_added delay cells for hold added on the extracted wires"

# Swap cells on paths that the clock ECO or the new buffers took below the route's setup margin to their SLVT flavour, as the setup ECO does
set swaps [swap_failing_paths "ECO" $setup_margin(route) 20.0]
puts [format "ECO: %d cells swapped to SLVT for setup, WNS %.1f ps, hold WNS %.1f ps before the route" [expr {[llength $swaps] / 2}] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Legalize the new and resized cells around the routed ones, which stay in place
# A cell swapped to another flavour keeps its size and pins, so it counts as unchanged here and below.
proc cell_base {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && [cell_base $master_before($name)] eq [cell_base [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
global_connect
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "ECO: [llength $held] routed cells held in place, [expr {[llength [$block getInsts]] - [llength $held]}] new or resized cells legalized around them"

# Take out the wires of every net whose pins changed or whose cells moved or changed size, and route them again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && ([cell_base $master_before($name)] ne [cell_base [[$inst getMaster] getName]] || $place_before($name) ne [$inst getLocation])} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[info exists pins_before($name)] && $pins_before($name) ne [net_pins $net]} {
    dict set changed $name 1
  }
}
set wires 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "ECO: wires of $wires changed nets taken out to route again"
global_route -end_incremental
filler_placement $row_fill_cells
global_connect
check_placement -verbose

file delete -force {*}[glob -nocomplain $build_dir/reports/final_eco_drc.rpt*]
set routed [catch {
  detailed_route \
    -output_drc $build_dir/reports/final_eco_drc.rpt \
    -drc_report_iter_step 1 \
    -verbose 1
} message]
if {$routed != 0} {
  flow_fail "the router stopped: $message"
}
set violations 0
if {[file exists $build_dir/reports/final_eco_drc.rpt]} {
  set file [open $build_dir/reports/final_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "Route: $violations violations left by the router after the ECO"
set antenna_nets [check_antennas -report_file $build_dir/reports/antennas_final_eco.txt]
if {$antenna_nets > 0} {
  flow_fail "$antenna_nets nets break the antenna rules after the ECO"
}

# Write the final database and hand-off files again, then extract and time them
puts "final: [rename_nets_apart] nets renamed apart from the instances of the same name"
global_connect
check_supplies 1
write_db $build_dir/final.odb
write_verilog $build_dir/final.v
write_def $build_dir/final.def
write_sdc -no_timestamp $build_dir/final.sdc
puts "Wrote $build_dir/final.odb, final.v, final.def and final.sdc"

define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
foreach corner $checkpoint_corners {
  read_spef -corner $corner $build_dir/final.spef
}
puts "Wrote $build_dir/final.spef"

source flow/scripts/clock_report.tcl
report_stage final
