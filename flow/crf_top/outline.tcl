# Top outline

# Check the four slices
set slices $blocks
if {[llength $slices] != 4} {
  error "expected four $slice_master instances, found [llength $slices]"
}
foreach inst $slices {
  if {![string match $slice_pattern [$inst getName]]} {
    error "slice instance [$inst getName] does not match $slice_pattern"
  }
}
set slice_width [ord::dbu_to_microns [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [ord::dbu_to_microns [[[lindex $slices 0] getMaster] getHeight]]

# Stack the port buffer band, the slices and the crossbar strip, and widen the west area to the aspect ratio
set x_grid 1.728
set y_grid 4.32
set slice_y [expr {$y_grid * ceil(($core_margin + $port_band_height) / $y_grid)}]
set core_height [expr {$row_height * ceil(($slice_y - $core_margin + $slice_height + $slice_halo + $strip_height) / $row_height)}]
set slice_pitch [expr {$x_grid * ceil(($slice_width + $slice_gap) / $x_grid)}]
set slice_row_width [expr {3 * $slice_pitch + $slice_width}]
set west_width [expr {max($west_minimum, $aspect_ratio * $core_height - $slice_row_width)}]
set first_slice_x [expr {$x_grid * round(($core_margin + $west_width) / $x_grid)}]
set slice_x {}
for {set index 0} {$index < 4} {incr index} {
  lappend slice_x [expr {$first_slice_x + $index * $slice_pitch}]
}
set west_width [expr {$first_slice_x - $core_margin}]
set core_width [expr {$site_width * ceil(($first_slice_x + $slice_row_width - $core_margin) / $site_width)}]

# Hold the top's own cells to the area that the slices leave
set slice_area [expr {4 * ($slice_width + 2 * $slice_halo) * ($slice_height + 2 * $slice_halo)}]
set free_area [expr {$core_width * $core_height - $slice_area - $macro_area}]
set utilization [expr {$cell_area * (1.0 + $placed_area_growth) / $free_area}]
set outline_report [format "cells %.0f um2, macros %.0f um2, slices %.2f x %.2f um, west %.2f um, strip %.2f um, core %.2f x %.2f um (%.2f:1), cells over the free area %.0f%%" \
  $cell_area $macro_area $slice_width $slice_height $west_width $strip_height $core_width $core_height \
  [expr {$core_width / $core_height}] [expr {100 * $utilization}]]
if {$utilization > $utilization_limit} {
  flow_fail "the top's cells take [format %.0f [expr {100 * $utilization}]]% of the free area"
}
