# Sizing ECO on the final extraction, where setup still misses
# The Vt swaps end where every cell of a failing path is already SLVT. On the top of r45 with repeater swaps (r44's route), one path from u_atomic.take_ready to a spare clock gate kept -1.0 ps with no cell left to swap; its slowest stage was a BUFx2 driving 21.9 fF. This stage sizes cells up on such paths, lays their nets again and extracts; the final swaps then read the result back.
source flow/scripts/load.tcl
source flow/scripts/checks.tcl
source flow/scripts/net_names.tcl
source flow/scripts/long_net_rc.tcl
source $tech_dir/layout_files.tcl
set clock_tree_built 1
read_checkpoint final {slow fast}
foreach corner $checkpoint_corners {
  read_spef -corner $corner $build_dir/final.spef
}
report_stage final_sizing_before

set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst >= $setup_margin(route)} {
  puts [format "Final sizing: setup met (WNS %.1f ps), no cell sized" $worst]
  exit 0
}

# Paths are sized to this much above the route's margin, since the nets of a sized cell are estimated from placement until the next extraction, and the route can take more than the estimate
set sizing_margin [expr {$setup_margin(route) + 20.0}]

set block [ord::get_db_block]
remove_fillers
global_route -start_incremental

# Note each routed cell's master and place, and each routed net's pins, to find what the sizing changes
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

# Size up only: no buffer, clone, pin swap, removal or flavour change, so that the cells and nets stay those of the route
est::set_parasitics_src placement
set_long_net_rc "Final sizing"
repair_timing -setup -setup_margin $sizing_margin -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp \
  -skip_vt_swap -skip_crit_vt_swap -skip_size_down
set resized 0
foreach inst [$block getInsts] {
  if {[info exists master_before([$inst getName])] && $master_before([$inst getName]) ne [[$inst getMaster] getName]} {
    incr resized
    puts "Final sizing: [$inst getName] $master_before([$inst getName]) to [[$inst getMaster] getName]"
  }
}

# Repair hold to the route margin on paths that the larger cells made faster
set cells_before [llength [$block getInsts]]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin(route) -repair_tns 100
set_dont_use $hold_cells
set hold_cells_added [expr {[llength [$block getInsts]] - $cells_before}]
puts [format "Final sizing: %d cells sized up to %.1f ps of setup margin, %d delay cells for hold, WNS %.1f ps on the estimate" \
  $resized $sizing_margin $hold_cells_added [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Legalize the sized cells around the routed ones, which stay in place
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
global_connect
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Take out the wires of every net whose pins changed or whose cells moved or changed size, and route them again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && ($master_before($name) ne [[$inst getMaster] getName] || $place_before($name) ne [$inst getLocation])} {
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
# The resizer takes out the wires of the nets of a cell that it sizes, so most changed nets have none left here; the router lays every net without a wire
set wires 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "Final sizing: [dict size $changed] changed nets to route again, $wires of them with wires taken out here"
global_route -end_incremental
filler_placement $row_fill_cells
global_connect
check_placement -verbose

file delete -force {*}[glob -nocomplain $build_dir/reports/final_sizing_drc.rpt*]
set routed [catch {
  detailed_route \
    -output_drc $build_dir/reports/final_sizing_drc.rpt \
    -drc_report_iter_step 1 \
    -verbose 1
} message]
if {$routed != 0} {
  flow_fail "the router stopped: $message"
}
set violations 0
if {[file exists $build_dir/reports/final_sizing_drc.rpt]} {
  set file [open $build_dir/reports/final_sizing_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "Route: $violations violations left by the router after the sizing"
set antenna_nets [check_antennas -report_file $build_dir/reports/antennas_final_sizing.txt]
if {$antenna_nets > 0} {
  flow_fail "$antenna_nets nets break the antenna rules after the sizing"
}

# Write the final database and hand-off files again, then extract; the final swaps time them in a session of their own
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
puts "Wrote $build_dir/final.spef"
