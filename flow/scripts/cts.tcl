# Clock tree synthesis
source flow/scripts/load.tcl
source flow/scripts/checks.tcl
read_checkpoint placed {slow fast}
estimate_parasitics -placement

set block [ord::get_db_block]
set clock_net [[$block findBTerm $clock_port] getNet]

# Take the register files off the clock. The tree builder would give them a macro tree of their own, clocked well apart from their flops.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      dict lappend macro_pins $inst $iterm
      $iterm disconnect
    }
  }
}
puts "Clock tree: [dict size $macro_pins] register files taken off $clock_port"

# Keep the flops on the root net, to find the register tree near each macro afterwards
set root_flops {}
foreach iterm [$clock_net getITerms] {
  if {[lsearch -exact $scan_twins [[[$iterm getInst] getMaster] getName]] >= 0} {
    lappend root_flops $iterm
  }
}

# Build the tree from the written clock cells. The builder takes its dummy loads from any usable inverter, so every other cell is barred while it runs.
set tree_cells [concat $clock_buffers $clock_inverters $clock_root_buffer]
set_dont_use *
unset_dont_use $tree_cells
set names_before {}
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets
unset_dont_use *
apply_settings

# Hang each register file on the register tree beside its nearest flop, through a buffer of its own beside the leaf buffer. The pins take 25 fF each, which would slow a shared leaf beyond the clock slew limit.
set macro_index 0
dict for {inst pins} $macro_pins {
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set nearest {}
  set nearest_distance 1e18
  foreach flop_pin $root_flops {
    lassign [$flop_pin getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $flop_pin
      set nearest_distance $distance
    }
  }
  set leaf_driver [[[$nearest getNet] getFirstOutput] getInst]
  set parent_net [[$leaf_driver findITerm A] getNet]
  foreach iterm $pins {
    $iterm connect $parent_net
  }
  insert_buffer -buffer_cell [lindex $clock_buffers 1] \
    -load_pins [lmap iterm $pins {sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"}] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name clkbuf_macro_$macro_index -net_name clknet_macro_$macro_index
  puts [format "Clock tree: %s on %s beside %s, %.1f um from %s" [$inst getName] clkbuf_macro_$macro_index \
    [$leaf_driver getName] [ord::dbu_to_microns $nearest_distance] [[$nearest getInst] getName]]
  incr macro_index
}

# Check that the tree holds only the written clock cells
array set added {}
foreach inst [$block getInsts] {
  if {[dict exists $names_before [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ni $tree_cells} {
    flow_fail "the tree holds [$inst getName], a $master"
  }
  incr added($master)
}
foreach master [lsort [array names added]] {
  puts "Clock tree: $added($master) $master"
}

# Count the port budgets from the built tree
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -include_internal_latency -digits 1 > $build_dir/reports/cts_latency_before_repair.txt
report_stage cts_tree

# Repair setup, then hold with the delay cells
repair_setup $setup_margin(cts)
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin(cts) -repair_tns 100
set_dont_use $hold_cells
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

source flow/scripts/clock_report.tcl
report_stage cts
write_checkpoint cts
