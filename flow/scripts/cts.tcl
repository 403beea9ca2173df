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

# Give the clock gates the tree's flavour. The wrapper instantiates the RVT cell, whose simulation model the kit ships, and its SLVT twin has the same footprint.
regexp {_ASAP7_75t_[A-Z]+$} $clock_root_buffer clock_suffix
set gate_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICG\w+)_ASAP7_75t_[A-Z]+$} $master -> gate_base]} {
    replace_cell [get_cells [$inst getName]] $gate_base$clock_suffix
    incr gate_count
  }
}
if {$gate_count > 0} {
  puts "Clock tree: $gate_count clock gates now $gate_base$clock_suffix"
}

# Split each gate that clocks more than gate_flop_limit flops, or flops spread wider than gate_group_span (half-perimeter, um), into clones, one per group of neighbouring flops. Each gate then drives its flops directly, because a subtree below a gate adds two or three buffer levels that the builder copies onto every other branch to balance them.
proc split_flops {pins limit span} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $limit && ([llength $pins] < 2 || $width + $height <= $span)} {
    return [list $pins]
  }
  set keyed {}
  foreach pin $pins x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $pin]
  }
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half [expr {([llength $sorted] + 1) / 2}]
  return [concat [split_flops [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_flops [lrange $sorted $half end] $limit $span]]
}

proc move_to_centre {inst pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $inst setPlacementStatus PLACED
}

# Take a gate's test enable from the scan enable branch of its own flops. On the gate's first net, the clones spread over the whole group kept their SE pins over the slew limit, which repair did not mend.
proc take_local_scan_enable {gate flop_pins} {
  set local_net [[[[lindex $flop_pins 0] getInst] findITerm SE] getNet]
  set test_enable [$gate findITerm SE]
  $test_enable disconnect
  $test_enable connect $local_net
}

# Leave each gate to drive its own flops where the level limits the flops on a gate
set gated_nets {}
if {[info exists gate_flop_limit]} {
  set gate_span [ord::microns_to_dbu $gate_group_span]
  set clone_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
      continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    set flop_pins {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend flop_pins $iterm
      }
    }
    lappend gated_nets [$gated_net getName]
    set groups [split_flops $flop_pins $gate_flop_limit $gate_span]
    if {[llength $groups] == 1} {
      continue
    }
    move_to_centre $inst [lindex $groups 0]
    take_local_scan_enable $inst [lindex $groups 0]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set clone [odb::dbInst_create $block $master "[$inst getName]_clone_$index"]
      foreach pin {CLK ENA} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      take_local_scan_enable $clone $group
      set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $clone_net
      }
      move_to_centre $clone $group
      lappend gated_nets [$clone_net getName]
      incr clone_count
    }
  }
  puts "Clock tree: $clone_count gate clones, at most $gate_flop_limit flops on each gate, spread over at most $gate_group_span um"

  # Buffer the enables and the scan enable that now reach the clones, then legalize. The resizer leaves a net under case analysis unbuffered, so the scan enable is released while it works.
  detailed_placement
  estimate_parasitics -placement
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  estimate_parasitics -placement
}

# Split the sinks into the level's clock regions, and take the hardened blocks' clock pins off for the trunk
set clock_net_options {}
if {[info exists clock_regions]} {
  source flow/scripts/clock_trunk.tcl
  set block_clock_pins {}
  foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      lappend block_clock_pins $iterm
    }
  }
  foreach iterm $block_clock_pins {
    $iterm disconnect
  }
  set region_buffers [split_clock_regions $clock_net $clock_regions]
  lappend clock_net_options -clk_nets [join [lmap buffer $region_buffers {[output_net $buffer] getName}] " "]
}

# Build the tree from the written clock cells. The builder takes its dummy loads from any usable inverter, so every other cell is barred while it runs.
# Leaves and clusters follow the level's settings where it gives them, and the builder's own choice elsewhere.
set tree_cells [concat $clock_buffers $clock_inverters $clock_root_buffer]
set names_before {}
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
set_dont_use *
unset_dont_use $tree_cells
if {[llength $gated_nets] > 0} {
  set_cts_config -skip_nets [join $gated_nets " "]
}
set cluster_options {}
if {[info exists leaf_buffer]} {
  lappend cluster_options -sink_clustering_buffer $leaf_buffer$clock_suffix
}
foreach {setting option} {
  register_cluster_size     -sink_clustering_size
  register_cluster_diameter -sink_clustering_max_diameter
  gate_cluster_size         -macro_clustering_size
  gate_cluster_diameter     -macro_clustering_max_diameter
} {
  if {[info exists $setting]} {
    lappend cluster_options $option [set $setting]
  }
}
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  {*}$cluster_options \
  {*}$clock_net_options \
  -repair_clock_nets
unset_dont_use *
apply_settings

# Hang each register file on the register tree beside its nearest flop, through a BUFx12 of its own beside the leaf buffer. The pins take 25 fF each, which would slow a shared leaf beyond the clock slew limit.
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
  insert_buffer -buffer_cell $clock_root_buffer \
    -load_pins [lmap iterm $pins {sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"}] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name clkbuf_macro_$macro_index -net_name clknet_macro_$macro_index
  puts [format "Clock tree: %s on %s beside %s, %.1f um from %s" [$inst getName] clkbuf_macro_$macro_index \
    [$leaf_driver getName] [ord::dbu_to_microns $nearest_distance] [[$nearest getInst] getName]]
  incr macro_index
}

# Join the regions and the blocks to the clock pin
if {[info exists clock_regions]} {
  set_dont_use *
  unset_dont_use $tree_cells
  build_clock_trunk $clock_net $region_buffers $block_clock_pins $clock_trunk_spacing
  foreach {pattern count} [expr {[info exists clock_delayed_sinks] ? $clock_delayed_sinks : {}}] {
    delay_clock_sinks $pattern $count
  }
  unset_dont_use *
  apply_settings
  detailed_placement
}

# Place the buffers on the clk port's net beside the pin where the level asks for it. The port's weak driver then sees a short wire, and a BUFx12 drives the run to the middle of the tree.
if {[info exists clock_root_at_pin] && $clock_root_at_pin} {
  set pin_box [lindex [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set root_y [expr {min(max($root_y, [$core yMin]), [$core yMax] - [ord::microns_to_dbu 1.5])}]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
      [$iterm getInst] setLocation $root_x $root_y
      puts "Clock tree: [[$iterm getInst] getName] placed beside the $clock_port pin"
    }
  }
  detailed_placement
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
