# Slice macro placement

# Find the four register files by their place in the RTL hierarchy
set block [ord::get_db_block]
foreach role {key_table store_low store_high reorder_data} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
      continue
    }
    foreach pattern $macro_patterns($role) {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  if {[llength $found] != 1} {
    error "expected one $macro_master for $role ($macro_patterns($role)), found [llength $found]"
  }
  set macro($role) [lindex $found 0]
}

# Stand the macros against the long edges. Their pins lie on the west edge of the LEF, so the west column is mirrored (MY) to face the core.
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set macro_width [ord::dbu_to_microns [[$macro(key_table) getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[$macro(key_table) getMaster] getHeight]]
set west_x $core_left
set east_x [expr {$core_left + 0.054 * floor(($core_right - $macro_width - $core_left) / 0.054)}]

# Put the key table at the south end beside the request input, and the reorder data opposite it beside retirement
set south_y $core_bottom

# Centre the two store macros between the key table and the issue stage at the north end, a channel clear of the south macros at least
set middle_y [expr {$core_bottom + 0.27 * round(($core_top - $core_bottom - $macro_height) / 2 / 0.27)}]
set middle_y [expr {max($middle_y, $south_y + $macro_height + $macro_channel + 2 * $macro_row_gap)}]

place_macro -macro_name [$macro(key_table) getName] -location [list $west_x $south_y] -orientation MY
place_macro -macro_name [$macro(store_low) getName] -location [list $west_x $middle_y] -orientation MY
place_macro -macro_name [$macro(reorder_data) getName] -location [list $east_x $south_y] -orientation R0
place_macro -macro_name [$macro(store_high) getName] -location [list $east_x $middle_y] -orientation R0

foreach role {key_table store_low store_high reorder_data} {
  $macro($role) setPlacementStatus FIRM
  set box [$macro($role) getBBox]
  puts [format "Macro %-13s %-40s at (%.3f, %.3f) %s" $role [$macro($role) getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$macro($role) getOrient]]
}
