# Global route after the clock tree
source flow/scripts/load.tcl
source flow/scripts/checks.tcl
set clock_tree_built 1
read_checkpoint cts {slow fast}

# Estimate every net at its own crowding and time on that
# The estimator has one capacitance for each layer, while coupling follows how many wires share a net's gcells. The route is estimated with every fitted layer at a low and at a high crowding of the block's table, each net is blended between the two at its own crowding, and the result is read back for each corner. The plain table estimate is kept beside it. The resizer keeps the read values on nets that it leaves alone and estimates the nets that it changes with the plain table.
proc estimate_crowded {name} {
  source $::tech_dir/layer_rc.tcl
  set prefix $::build_dir/$name
  write_global_route_segments $prefix.segments
  foreach {label crowding} [list low $rc_low_crowding high $rc_high_crowding] {
    foreach layer $rc_fitted_layers {
      set capacitance [expr {[dict get $rc_base_capacitance $layer] + [dict get $rc_crowding_capacitance $layer] * $crowding}]
      set_layer_rc -layer $layer -resistance [dict get $rc_layer_resistance $layer] -capacitance $capacitance
    }
    estimate_parasitics -global_routing -spef_file ${prefix}_$label.spef
  }
  source $::tech_dir/layer_rc.tcl
  estimate_parasitics -global_routing -spef_file ${prefix}_plain.spef

  # The estimator writes a file for each corner when several are loaded
  set corners $::checkpoint_corners
  set suffixes [expr {[llength $corners] > 1 ? [lmap corner $corners {string cat _ $corner}] : {{}}}]
  set example ""
  foreach corner $corners suffix $suffixes {
    set summary [exec python3 flow/scripts/crowding.py --segments $prefix.segments \
      --low ${prefix}_low$suffix.spef --high ${prefix}_high$suffix.spef \
      --low-crowding $rc_low_crowding --high-crowding $rc_high_crowding --default-crowding $rc_default_crowding \
      --out $prefix$suffix.spef --crowding $prefix.crowding]
    puts $summary
    file delete ${prefix}_low$suffix.spef ${prefix}_high$suffix.spef
    if {$example eq ""} {
      regexp {example (\S+) at} $summary -> example
      set before [wire_capacitance $example]
    }
    if {[llength $corners] > 1} {
      read_spef -corner $corner $prefix$suffix.spef
    } else {
      read_spef $prefix$suffix.spef
    }
  }
  file delete $prefix.segments

  # Show one net's wire capacitance as the timer reads it, before and after
  puts "Crowding: $example wire capacitance $before fF in the table estimate, [wire_capacitance $example] fF as read back"
}

proc wire_capacitance {name} {
  set report $::build_dir/reports/net.txt
  report_net -digits 3 $name > $report
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp {Wire capacitance: ([0-9.]+)} $text -> capacitance]} {
    puts "FLOW FAIL: no wire capacitance for net $name"
    exit 1
  }
  return $capacitance
}

# Keep a share of each layer's tracks for pin access and detailed routing
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Split a set of load pins into groups of neighbours, halving along the longer side of their box
proc split_loads {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach pin $pins x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $pin]
  }
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half [expr {([llength $sorted] + 1) / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_loads [lrange $sorted $half end] $limit]]
}

# Give each group of neighbouring scan enable pins a buffer of its own where a net drives more than the level's limit. Extraction put the far pins of 80 to 100 pin nets, each driven by a BUFx24 over about 18 um, up to 18% over the slew limit where the global route estimate had met it. The wire's resistance sets that slew, so a stronger driver does not help.
# The split runs ahead of the global route, because at the top the incremental route after it left nets whose routes missed pins, and the repair stopped with RSZ-0074. The resizer places each new buffer legally with the detailed placer, whose grid exists only once it has run in the session, so it runs first.
set block [ord::get_db_block]
detailed_placement
set leaf_count 0
set split_count 0
foreach net [$block getNets] {
  set enable_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} {
      lappend enable_pins $iterm
    }
  }
  if {[llength $enable_pins] <= $route_scan_enable_limit} {
    continue
  }
  incr split_count
  foreach group [split_loads $enable_pins $route_scan_enable_limit] {
    set pins {}
    set x_sum 0
    set y_sum 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      incr x_sum $x
      incr y_sum $y
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/SE"]
    }
    set count [llength $group]
    set location [list [ord::dbu_to_microns [expr {$x_sum / $count}]] [ord::dbu_to_microns [expr {$y_sum / $count}]]]
    insert_buffer -buffer_cell $route_scan_enable_buffer -load_pins $pins -location $location \
      -buffer_name scan_enable_leaf_$leaf_count -net_name scan_enable_leaf_net_$leaf_count
    incr leaf_count
  }
}
puts "Scan enable: $split_count nets over $route_scan_enable_limit pins split over $leaf_count leaf buffers"

# Route every net, the clock tree included, with the level's timing options
if {![info exists route_options]} {
  set route_options {}
}
global_route \
  -congestion_report_file $build_dir/reports/congestion_guides.rpt \
  -congestion_iterations $route_iterations \
  -verbose \
  {*}$route_options
estimate_crowded guides_before_repair
report_stage guides_before_repair


# Repair on the routed wires, then legalize and route the changed nets again. The scan enable is released from its case analysis while slew and capacitance are repaired, because the resizer leaves such a net unbuffered.
# Slew and capacitance are repaired to 20% inside their limits, because extraction after detailed routing put scan enable pins up to 11% over a limit that the global route estimate met.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_setup $setup_margin(global_route)
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin(global_route) -repair_tns 100
set_dont_use $hold_cells
global_connect
# Route every net again after the repair, not incrementally. At the top the incremental route wound a 140 um two-pin net through the strip in 665 guide boxes, and setup fell from -3.4 to -234.9 ps (r21).
detailed_placement
global_route \
  -congestion_report_file $build_dir/reports/congestion_guides_repaired.rpt \
  -congestion_iterations $route_iterations \
  {*}$route_options
check_placement -verbose

# Repair antennas where the technology's rules find any
set antenna_nets [check_antennas -report_file $build_dir/reports/antennas_guides.txt]
puts "Antennas: $antenna_nets nets in violation at global route"
if {$antenna_nets > 0} {
  repair_antennas -iterations 5
  check_placement -verbose
}
estimate_crowded guides

source flow/scripts/clock_report.tcl
report_stage guides
write_checkpoint guides
