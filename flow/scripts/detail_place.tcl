# Detailed placement
source flow/scripts/load.tcl
source flow/scripts/checks.tcl
read_checkpoint repair

# Legalize, where a level allows it with a wider reach, because the resizer may put a buffer over a hardened block, far from any row
set legalize_args {}
if {[info exists legalize_displacement]} {
  set legalize_args [list -max_displacement $legalize_displacement]
}
detailed_placement {*}$legalize_args
estimate_parasitics -placement

# Recover what legalization cost, and legalize the changes
repair_setup $setup_margin(place)
repair_design
global_connect
detailed_placement {*}$legalize_args
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

check_macros
check_supplies 1

# Count the utilization as sign-off does, cells, taps and macros over the core, and again over the area that hardened blocks leave
set block [ord::get_db_block]
set used 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  set used [expr {$used + $area}]
  if {[[$inst getMaster] getName] in $hardened_blocks} {
    set block_area [expr {$block_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization_report [format "Utilization: %.1f%% of a %.2f x %.2f um core" \
  [expr {100.0 * $used / $core_area}] [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
if {$block_area > 0} {
  append utilization_report [format ", %.1f%% of the area beside the hardened blocks" [expr {100.0 * ($used - $block_area) / ($core_area - $block_area)}]]
}
puts $utilization_report

report_stage placed
write_checkpoint placed
