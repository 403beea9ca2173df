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

# Keep cells out of the slices and their halos
foreach inst $slices {
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu $slice_halo]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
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
