# Pin placement

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Set the sides of the level's pins
source flow/$level/pins.tcl

# Put the clock in the middle of the north edge
set pin_core [[ord::get_db_block] getCoreArea]
set pin_die [[ord::get_db_block] getDieArea]
set clock_x [expr {0.048 * round(([ord::dbu_to_microns [$pin_core xMin]] + [ord::dbu_to_microns [$pin_core xMax]]) / 2 / 0.048) + 0.012}]
place_pin -pin_name $clock_port -layer $pin_layer_vertical -location [list $clock_x [ord::dbu_to_microns [$pin_die yMax]]] \
  -pin_size {0.024 0.192} -force_to_die_boundary

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
