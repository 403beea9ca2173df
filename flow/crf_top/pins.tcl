# Top pin sides

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Put each cluster pin right under the slice pin that it feeds
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master && [string match $slice_pattern [$inst getName]]} {
    lappend slices $inst
  }
}
if {[llength $slices] != 4} {
  error "expected four slices matching $slice_pattern, found [llength $slices]"
}
foreach inst $slices {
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
