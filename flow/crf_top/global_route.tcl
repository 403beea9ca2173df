# Top global route
source flow/scripts/load.tcl
set_thread_count $thread_count
read_checkpoint placed

# Route globally, reporting the overflow of each layer
global_route -congestion_report_file $build_dir/reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage global_route

# Count the horizontal wires across the centre of the crossbar strip against the tracks there
set block [ord::get_db_block]
set core [$block getCoreArea]
set strip_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
  }
}
set strip_top [$core yMax]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
array set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {[[$guide getLayer] getDirection] ne "HORIZONTAL"} {
      continue
    }
    if {[$box xMin] <= $centre_x && [$box xMax] > $centre_x && [$box yMin] >= $strip_bottom && [$box yMax] <= $strip_top} {
      set crossing($layer,[$net getName]) 1
    }
  }
}
set strip_height [ord::dbu_to_microns [expr {$strip_top - $strip_bottom}]]
set report [open $build_dir/reports/strip_cut.txt w]
set total 0
set total_tracks 0
foreach layer {M2 M4 M6} {
  set wires [llength [array names crossing $layer,*]]
  set pitch [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getPitchY]]
  set tracks [expr {int($strip_height / $pitch)}]
  incr total $wires
  incr total_tracks $tracks
  foreach channel [list stdout $report] {
    puts $channel [format "Strip: %s carries %4d wires across the centre on %4d tracks (%.0f%%)" $layer $wires $tracks [expr {100.0 * $wires / $tracks}]]
  }
}
foreach channel [list stdout $report] {
  puts $channel [format "Strip: %d wires across the centre of a %.2f um strip on %d tracks (%.0f%%)" $total $strip_height $total_tracks [expr {100.0 * $total / $total_tracks}]]
}
close $report

write_db $build_dir/global_route.odb
puts "Wrote $build_dir/global_route.odb"
