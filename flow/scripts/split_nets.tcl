# Split long nets of new buffers
# LABEL starts the log lines, PREFIX names the new buffers and nets, and the slew reports go to reports/REPORT_*.
# The caller notes every cell that it had before its repair in the global array master_before.
proc split_long_nets {label prefix report_name} {
  upvar #0 master_before master_before
  set block [ord::get_db_block]

  # Split each net that still misses its slew limit halfway between its driver and the centre of its loads, and each net of a buffer that this ECO added whose farthest load lies beyond the hop limit
  # The repair leaves a net as it is where its estimate says that the driver is strong enough, though extraction reads the long wire over the limit. A buffer halfway quarters each half's wire delay.
  # In r34 the repair spaced its new BUFx16f repeaters up to 168 um apart on the table's mean signal resistance, and the router laid one such hop 200 um long, 90% on M2 and M3, at 383 ps of slew against 320. Slew grows about with the square of the length, so a hop of 120 um keeps about half of that margin.
  set hop_limit [ord::microns_to_dbu 120.0]

  # Judge each new buffer's net by its estimated slew as well. In r34 a BUFx24 that this ECO added drove a scan enable to 17 loads up to 112 um away, within the hop limit and within the repair's margin of 10% on the estimate (288 ps), and extraction read 373 ps there, 1.3 times as much. A new net whose estimate exceeds the limit divided by 1.3 is split.
  report_check_types -max_slew -digits 3 > $::build_dir/reports/${report_name}_slew_limit.txt
  set slew_limit ""
  set file [open $::build_dir/reports/${report_name}_slew_limit.txt]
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
  puts [format "$label: nets of new buffers split above %.1f ps of estimated slew (limit %.1f ps divided by 1.3) or beyond %.0f um" $new_net_slew_ceiling $slew_limit [ord::dbu_to_microns $hop_limit]]
  set split_nets 0
  for {set round 1} {$round <= 3} {incr round} {
    set report $::build_dir/reports/${report_name}_slew.txt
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
      set cell [[[$driver getInst] getMaster] getName]
      if {![string match BUF* $cell] || [string match *_SL $cell]} {
        set cell BUFx12f_ASAP7_75t_R
      }
      incr split_nets
      insert_buffer -buffer_cell $cell -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${prefix}_slew_$split_nets -net_name ${prefix}_slew_net_$split_nets
    }
    puts "$label: round $round split [llength $nets] nets, [expr {[llength $nets] - $long_hops}] over their slew limit and $long_hops nets of new buffers over [ord::dbu_to_microns $hop_limit] um or their estimated slew ceiling"
  }
  return $split_nets
}
