# Slice pin sides

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the free span between the macro columns, and the free west edge above them
set inner_left $core_left
set inner_right $core_right
set west_top_of_macros $core_left
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  set top [ord::dbu_to_microns [$box yMax]]
  if {$left - $core_left < $core_right - $right} {
    set inner_left [expr {max($inner_left, $right + $macro_channel)}]
    set west_top_of_macros [expr {max($west_top_of_macros, $top)}]
  } else {
    set inner_right [expr {min($inner_right, $left - $macro_channel)}]
  }
}

# Cluster link on the south edge, between the macro columns
set_io_pin_constraint -pin_names [port_names {cl_*}] -region [format "bottom:%.3f-%.3f" $inner_left $inner_right]

# Top link on the north edge, between the macro columns
set_io_pin_constraint -pin_names [port_names {tl_*}] -region [format "top:%.3f-%.3f" $inner_left $inner_right]

# Scan, reset, configuration and events on the west edge, north of the macros
set west_bottom [expr {$west_top_of_macros + $macro_channel}]
set_io_pin_constraint -pin_names [port_names {scan_* rst_n cfg_* evt_*}] -region [format "left:%.3f-%.3f" $west_bottom [expr {$core_top - 1.0}]]
