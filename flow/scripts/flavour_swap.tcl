# Threshold-voltage swaps

# Swap cells on paths under the margin to the fastest flavour of the same footprint, round by round, and return the swaps as pairs of instance and master
# The flavours of a cell share its size and pins, so a swap moves no cell and no wire, and the extracted parasitics stay valid. Flops, clock cells and delay cells keep their flavour; repeaters of every size may swap. On the top of r45 (r44 taken through its final ECO), four BUFx16f repeaters on the worst path had kept RVT, and their swap took that path from -75.0 to -1.0 ps on the same extraction. A cell is swapped only where its output keeps hold_guard ps of hold slack, well above the few picoseconds that a swap takes off a path at FF, so that the swaps need no hold repair and no route. On the top of r23 one round of 1,364 swaps took setup from -64.5 to +0.9 ps and left hold at +4.4 ps.
proc swap_failing_paths {label margin hold_guard} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swaps {}
  for {set round 0} {$round < 10} {incr round} {
    set candidates {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      set name [$inst getName]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
        continue
      }
      if {[regexp {^(SDF|DFF|DHL|DLL|ICG|HB)} $master] || [string match clkbuf* $name]} {
        continue
      }
      set faster ${stem}SL
      if {[$db findMaster $faster] eq "NULL" || [lsearch -exact $::dont_use_cells $faster] >= 0} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output eq "NULL"} {
        continue
      }
      set pin [sta::find_pin "$name/[[$output getMTerm] getName]"]
      set setup_slack [get_property $pin slack_max]
      if {$setup_slack eq "INF" || $setup_slack >= $margin} {
        continue
      }
      set hold_slack [get_property $pin slack_min]
      if {$hold_slack eq "INF" || $hold_slack < $hold_guard} {
        continue
      }
      lappend candidates $inst $faster
    }
    if {[llength $candidates] == 0} {
      break
    }
    foreach {inst faster} $candidates {
      $inst swapMaster [$db findMaster $faster]
      lappend swaps [$inst getName] $faster
    }
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "%s: round %d, %d cells swapped, WNS %.1f ps, hold WNS %.1f ps" $label $round [expr {[llength $candidates] / 2}] $worst $hold_worst]
  }

  # Hold the SLVT share to its limit
  set cell_count 0
  set fast_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cell_count
    if {[lsearch -exact $::repair_only_cells [$master getName]] >= 0} {
      incr fast_count
    }
  }
  set share [expr {100.0 * $fast_count / $cell_count}]
  puts [format "SLVT: %d of %d cells, %.1f%% (limit %d%%)" $fast_count $cell_count $share $::repair_only_limit_pct]
  if {$share > $::repair_only_limit_pct} {
    flow_fail "SLVT share over the limit"
  }
  return $swaps
}
