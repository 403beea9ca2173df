# Top slice and macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# Stand the slices in a row along the south edge, slice N above cluster N's pins
set slice_index 0
foreach inst $slices {
  set x [lindex $slice_x $slice_index]
  place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0
  $inst setPlacementStatus FIRM
  incr slice_index
}

# Find the atomic unit's three register files by their place in the RTL hierarchy
foreach role {address_table store_low store_high} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master && [string match $macro_patterns($role) [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $macro_master for $role ($macro_patterns($role)), found [llength $found]"
  }
  set macro($role) [lindex $found 0]
}

# Stand the register files in a row on the south edge of the west area, next to slice 0 and under the crossbar. Their pins lie on the west edge of the LEF, so each faces an open channel to its west.
set macro_width [ord::dbu_to_microns [[$macro(store_low) getMaster] getWidth]]
set east_limit [expr {[lindex $slice_x 0] - $slice_halo - $macro_spacing}]
set position 0
foreach role {store_high store_low address_table} {
  set x [expr {$site_width * floor(($east_limit - ($position + 1) * $macro_width - $position * $macro_spacing) / $site_width)}]
  place_macro -macro_name [$macro($role) getName] -location [list $x $core_bottom] -orientation R0
  $macro($role) setPlacementStatus FIRM
  incr position
}

# Guide the request lookups and the allocator into the strip
# Each input stage's copy of PORT_MAP is held above its slice's opcode pins, so that the lookup stays at the slice, and the allocator's registers are held at the middle of the strip. Left free, the copies stand beside the register slave and pull the lookups west. Nothing else is fenced, because fences around whole stages did not route.
# The slices' halos are kept by the rows that tapcell cuts around them, not by placement blockages, because the global placer subtracts every blockage from each fence's area and then diverges (GPL-0304).
set strip_bottom [expr {$slice_y + $slice_height + $slice_halo}]
set strip_centre [expr {[lindex $slice_x 1] + $slice_width + $slice_gap / 2}]
set guides {}
for {set index 0} {$index < 4} {incr index} {
  set left [lindex $slice_x $index]
  lappend guides u_xbar_in$index u_xbar_in$index.port_map_copy* \
    [expr {$left + 62.0}] [expr {$strip_bottom + 1.0}] [expr {$left + 88.0}] [expr {$strip_bottom + 5.0}]
}
lappend guides u_xbar_alloc u_xbar_alloc.* \
  [expr {$strip_centre - 8.0}] [expr {$strip_bottom + 20.0}] [expr {$strip_centre + 8.0}] [expr {$strip_bottom + 30.0}]

# Fence each guide's registers, found by name
foreach {name pattern x_min y_min x_max y_max} $guides {
  set x_min [expr {$site_width * round($x_min / $site_width)}]
  set x_max [expr {$site_width * round($x_max / $site_width)}]
  set y_min [expr {$row_height * round(($y_min - $core_bottom) / $row_height) + $core_bottom}]
  set y_max [expr {$row_height * round(($y_max - $core_bottom) / $row_height) + $core_bottom}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x_min] [ord::microns_to_dbu $y_min] \
    [ord::microns_to_dbu $x_max] [ord::microns_to_dbu $y_max]
  set group [odb::dbGroup_create $region $name]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
      incr count
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  if {$count == 0} {
    error "no cells match the guide $name"
  }
  puts [format "Guide %-12s %4d cells, %5.1f um2 in (%.2f, %.2f) to (%.2f, %.2f), %.0f%% full" $name $count $area \
    $x_min $y_min $x_max $y_max [expr {100.0 * $area / (($x_max - $x_min) * ($y_max - $y_min))}]]
}

# Report the placement
foreach inst $slices {
  set box [$inst getBBox]
  puts [format "Slice %-14s at (%.3f, %.3f) %s" [$inst getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
}
foreach role {address_table store_low store_high} {
  set box [$macro($role) getBBox]
  puts [format "Macro %-13s %-45s at (%.3f, %.3f) %s" $role [$macro($role) getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$macro($role) getOrient]]
}
