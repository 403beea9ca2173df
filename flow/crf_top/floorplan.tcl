# Top floorplan
source flow/scripts/load.tcl
source flow/scripts/checks.tcl
set_thread_count $thread_count

# Read the netlist with the slice views
read_technology
read_verilog $build_dir/synth.v
link_design $design_name
read_sdc $sdc_func
apply_settings
check_sdc_matches $sdc_func

# Take out the mapper's buffers and swap in scan flops before the area is counted
remove_buffers
source flow/scripts/scan_replace.tcl

# Find the slices and the atomic unit's register files
set block [ord::get_db_block]
set slices {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] eq $slice_master} {
    lappend slices $inst
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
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

# Size the outline
# The height is the port buffer band, the slices and the crossbar strip. The width keeps the aspect ratio, and what the slice row leaves of it is the west area.
set site_width 0.054
set row_height 0.270
set x_grid 1.728
set y_grid 4.32
set slice_y [expr {$y_grid * ceil(($core_margin + $port_band_height) / $y_grid)}]
set core_height [expr {$row_height * ceil(($slice_y - $core_margin + $slice_height + $slice_halo + $strip_height) / $row_height)}]
set slice_pitch [expr {$x_grid * ceil(($slice_width + $slice_gap) / $x_grid)}]
set slice_row_width [expr {3 * $slice_pitch + $slice_width}]
set west_width [expr {$aspect_ratio * $core_height - $slice_row_width}]
if {$west_width < $west_minimum} {
  set west_width $west_minimum
}
set first_slice_x [expr {$x_grid * round(($core_margin + $west_width) / $x_grid)}]
set slice_x {}
for {set index 0} {$index < 4} {incr index} {
  lappend slice_x [expr {$first_slice_x + $index * $slice_pitch}]
}
set west_width [expr {$first_slice_x - $core_margin}]
set core_width [expr {$site_width * ceil(($first_slice_x + $slice_row_width - $core_margin) / $site_width)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set slice_area [expr {4 * ($slice_width + 2 * $slice_halo) * ($slice_height + 2 * $slice_halo)}]
set free_area [expr {$core_width * $core_height - $slice_area - $macro_area}]
set utilization [expr {$cell_area * (1.0 + $placed_area_growth) / $free_area}]
set outline_report [format "cells %.0f um2, macros %.0f um2, slices %.2f x %.2f um, west %.2f um, strip %.2f um, core %.2f x %.2f um (%.2f:1), die %.2f x %.2f um, cells over the free area %.0f%%" \
  $cell_area $macro_area $slice_width $slice_height $west_width $strip_height $core_width $core_height \
  [expr {$core_width / $core_height}] $die_width $die_height [expr {100 * $utilization}]]
puts "Outline: $outline_report"
set file [open $build_dir/reports/outline.txt w]
puts $file $outline_report
close $file
if {$utilization > $utilization_limit} {
  flow_fail "the top's cells take [format %.0f [expr {100 * $utilization}]]% of the free area"
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the slices and the register files, and set the keep-outs
source flow/crf_top/macros.tcl

# Cut rows around the slices and macros, and place taps and end caps
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_channel \
  -halo_width_y $macro_row_gap

# Spread the tie cells
repair_tie_fanout -separation 5 [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
repair_tie_fanout -separation 5 [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Buffer the scan enable by hand, because buffer_ports skips an input under case analysis
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[$block findBTerm scan_en] getNet] getName] -buffer_name scan_enable_buffer -net_name scan_enable

# Place the pins
source flow/crf_top/pins.tcl

# Check that a buffer stands at every port that reaches logic
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] eq $clock_port || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  set cell_pins 0
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      incr cell_pins
    }
  }
  if {$cell_pins == 0 && [llength [$net getITerms]] > 0} {
    lappend unbuffered [$bterm getName]
  }
}
if {[llength $unbuffered] > 0} {
  flow_fail "[llength $unbuffered] ports without a buffer, among them [lrange $unbuffered 0 4]"
}
puts "Check: every port that reaches logic has a buffer"

write_checkpoint floorplan
