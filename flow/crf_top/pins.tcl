# Top pin placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Put each cluster pin right under the slice pin that it feeds
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                [lmap name [get_cells -quiet $slice_pattern] {$block findInst [get_full_name $name]}]] {
  regexp {(\d+)$} [$inst getName] -> slice_number
  lassign [$inst getLocation] origin_x origin_y
  foreach mterm [[$inst getMaster] getMTerms] {
    set pin_name [$mterm getName]
    if {![string match cl_* $pin_name]} {
      continue
    }
    set box [[lindex [$mterm getMPins] 0] getBBox]
    set x [ord::dbu_to_microns [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name cl${slice_number}_[string range $pin_name 3 end] -layer $pin_layer_vertical \
      -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
  }
  set slice_box($slice_number) [$inst getBBox]
}

# Coprocessor port P on the north edge above slice P
foreach slice_number [lsort [array names slice_box]] {
  set left [ord::dbu_to_microns [$slice_box($slice_number) xMin]]
  set right [ord::dbu_to_microns [$slice_box($slice_number) xMax]]
  set_io_pin_constraint -pin_names [port_names cp${slice_number}_*] -region [format "top:%.3f-%.3f" $left $right]
}

# Bus, reset and scan on the west edge
set_io_pin_constraint -pin_names [port_names {ahb_* rst_n scan_*}] -region [format "left:%.3f-%.3f" [expr {$core_bottom + 1.0}] [expr {$core_top - 1.0}]]

# Clock in the middle of the north edge
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set clock_x [expr {0.048 * round(($core_left + $core_right) / 2 / 0.048) + 0.012}]
place_pin -pin_name $clock_port -layer $pin_layer_vertical -location [list $clock_x $die_top] -pin_size {0.024 0.192} -force_to_die_boundary

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
