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

# Guide the request crossbar's cells to their places in the strip
# Each guide is a fence: its cells stay inside and every other cell stays out. Synthesis flattens the top, so only registers and clock gates keep their module's name, and the logic between them follows by its wires. The guides leave the rows right above each slice, a band across the middle of the strip and the gaps between columns free for that logic and for repair buffers.
# The slices' halos are kept by the rows that tapcell cuts around them, not by placement blockages, because the global placer subtracts every blockage from each fence's area and then diverges (GPL-0304).
# PORT_MAP stands with the request allocator, so that its wires pull the opcode lookups toward the allocator and not toward the west area.
# The response stages are left to the placer. Fenced under their pins, with the response registers above their slices, the response match crossed the strip twice in one cycle (-830 ps at global placement).
set strip_bottom [expr {$slice_y + $slice_height + $slice_halo}]
set strip_top [expr {$core_bottom + $core_height}]
set strip_centre [expr {[lindex $slice_x 1] + $slice_width + $slice_gap / 2}]
set guides {}
for {set index 0} {$index < 4} {incr index} {
  set left [lindex $slice_x $index]
  set right [expr {$left + $slice_width}]
  lappend guides u_xbar_in$index [list u_xbar_in$index.*] \
    [expr {$left + 1.0}] [expr {$strip_bottom + 3.0}] [expr {$right - 1.0}] [expr {$strip_bottom + 16.0}]
  lappend guides u_xbar_out$index [list u_xbar_out$index.*] \
    [expr {$left + 1.0}] [expr {$strip_top - 6.0}] [expr {$right - 1.0}] $strip_top
}
lappend guides u_xbar_alloc {u_xbar_alloc.* u_regs.port_map\\[*} \
  [expr {$strip_centre - 10.0}] [expr {$strip_bottom + 18.0}] [expr {$strip_centre + 10.0}] [expr {$strip_bottom + 30.5}]

# Fence each guide's cells, found by name
foreach {name patterns x_min y_min x_max y_max} $guides {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region \
    [ord::microns_to_dbu [expr {$site_width * round($x_min / $site_width)}]] [ord::microns_to_dbu [expr {$row_height * round(($y_min - $core_bottom) / $row_height) + $core_bottom}]] \
    [ord::microns_to_dbu [expr {$site_width * round($x_max / $site_width)}]] [ord::microns_to_dbu [expr {$row_height * round(($y_max - $core_bottom) / $row_height) + $core_bottom}]]
  set group [odb::dbGroup_create $region $name]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr count
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        break
      }
    }
  }
  if {$count == 0} {
    error "no cells match the guide $name"
  }
  puts [format "Guide %-12s %5d cells, %6.1f um2 in (%.2f, %.2f) to (%.2f, %.2f), %.0f%% full" $name $count $area \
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
