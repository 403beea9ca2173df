# Top detailed placement
source flow/scripts/load.tcl
source flow/scripts/checks.tcl
set_thread_count $thread_count
read_checkpoint repair

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

check_macros
check_supplies 1

# Count the utilization as sign-off does, cells, taps and macros over the core, and again over the area that the slices leave
set block [ord::get_db_block]
set used 0.0
set slice_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  set used [expr {$used + $area}]
  if {[[$inst getMaster] getName] eq $slice_master} {
    set slice_area [expr {$slice_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
set top_utilization [expr {100.0 * ($used - $slice_area) / ($core_area - $slice_area)}]
puts [format "Utilization: %.1f%% of a %.2f x %.2f um core, %.1f%% of the area beside the slices" \
  $utilization [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $top_utilization]

report_stage placed
write_checkpoint placed
