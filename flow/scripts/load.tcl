# Stage set-up

set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
set tech_dir $::env(TECH_DIR)
source $tech_dir/tech.tcl
source $tech_dir/stage_margins.tcl
source flow/$level/config.tcl
file mkdir $build_dir/reports

# Pin the threads, from the environment or else the level's setting
if {[info exists ::env(FLOW_THREADS)] && $::env(FLOW_THREADS) ne ""} {
  set thread_count $::env(FLOW_THREADS)
}
set_thread_count $thread_count
suppress_message STA 1212

# Read the technology and the slow corner
proc read_technology {} {
  read_lef $::tech_lef
  foreach file [concat $::cell_lefs $::macro_lefs] {
    read_lef $file
  }
  foreach file $::liberty(slow) {
    read_liberty $file
  }
}

# Apply the stage settings that a database does not keep
proc apply_settings {} {
  source $::tech_dir/layer_rc.tcl
  set_dont_use [concat $::dont_use_cells $::hold_cells $::repair_only_cells]
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
  }
}

# Read a checkpoint at the slow corner, or at several. Stages after the tree set ::clock_tree_built first, so that the constraints count the port budgets from the propagated clock.
proc read_checkpoint {name {corners slow}} {
  set ::checkpoint_corners $corners
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file $::liberty($corner) {
        read_liberty -corner $corner $file
      }
    }
  } else {
    foreach file $::liberty($corners) {
      read_liberty $file
    }
  }
  read_db $::build_dir/$name.odb
  read_sdc $::sdc_func
  apply_settings
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc write_checkpoint {name} {
  write_db $::build_dir/$name.odb
  write_verilog $::build_dir/$name.v
  puts "Wrote $::build_dir/$name.odb"
}

proc report_stage {stage} {
  set report $::build_dir/reports/$stage.txt
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
    set summary [format "%s: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps (corners %s, propagated clocks), %d slew and %d capacitance violations" \
      $stage $worst $total $hold_worst $hold_total [join $::checkpoint_corners " and "] $slew $capacitance]
  } else {
    set summary [format "%s: WNS %.1f ps, TNS %.1f ps (slow corner, ideal clocks), %d slew and %d capacitance violations" \
      $stage $worst $total $slew $capacitance]
  }
  set file [open $report w]
  foreach channel [list stdout $file] {
    puts $channel $summary
  }
  close $file
  report_checks -path_delay max -group_path_count 50 -format end -digits 1 >> $report
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    report_checks -path_delay min -group_path_count 50 -format end -digits 1 >> $report
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
  }
  report_design_area >> $report
}

# Repair setup to a margin, with the repair-only flavour allowed and its share held to the limit
proc repair_setup {margin} {
  unset_dont_use $::repair_only_cells
  repair_timing -setup -setup_margin $margin -repair_tns 100
  set_dont_use $::repair_only_cells
  global_connect

  set cell_count 0
  set repair_only_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cell_count
    if {[lsearch -exact $::repair_only_cells [$master getName]] >= 0} {
      incr repair_only_count
    }
  }
  set share [expr {100.0 * $repair_only_count / $cell_count}]
  puts [format "SLVT: %d of %d cells, %.1f%% (limit %d%%)" $repair_only_count $cell_count $share $::repair_only_limit_pct]
  if {$share > $::repair_only_limit_pct} {
    puts "FLOW FAIL: SLVT share over the limit"
    exit 1
  }
}
