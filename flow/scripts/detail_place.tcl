# Detailed placement
source flow/scripts/load.tcl
source flow/scripts/checks.tcl
read_checkpoint repair

detailed_placement
estimate_parasitics -placement

# Recover what legalization cost, and legalize the changes
repair_setup $setup_margin(place)
repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

check_macros
check_supplies 1

# Count the utilization as sign-off does, cells, taps and macros over the core
set block [ord::get_db_block]
set used 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set used [expr {$used + double([$box getDX]) * [$box getDY]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
puts [format "Utilization: %.1f%% of a %.2f x %.2f um core" $utilization [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]

report_stage placed
write_checkpoint placed
