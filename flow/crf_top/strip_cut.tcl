# Crossbar strip cut

source flow/scripts/load.tcl
read_checkpoint global_route

# Find the strip, from the top of the slices to the top of the core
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

# Count the nets whose horizontal route guides cross the centre line inside the strip
array set crossing {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[[$guide getLayer] getDirection] ne "HORIZONTAL"} {
      continue
    }
    if {[$box xMin] <= $centre_x && [$box xMax] > $centre_x && [$box yMin] >= $strip_bottom && [$box yMax] <= $strip_top} {
      set crossing([[$guide getLayer] getName],[$net getName]) 1
    }
  }
}
if {[array size crossing] == 0} {
  puts "FLOW FAIL: no route guides cross the strip centre"
  exit 1
}

# Report the wires against the tracks on each horizontal layer
set strip_height [ord::dbu_to_microns [expr {$strip_top - $strip_bottom}]]
set report [open $build_dir/reports/strip_cut.txt w]
set total 0
set total_tracks 0
foreach layer {M2 M4 M6} {
  set wires [llength [array names crossing $layer,*]]
  set tracks 0
  foreach y [[$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]] getGridY] {
    if {$y >= $strip_bottom && $y < $strip_top} {
      incr tracks
    }
  }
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
