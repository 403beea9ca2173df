# Repair on extracted wires
source flow/scripts/load.tcl
source flow/scripts/checks.tcl
source $tech_dir/layout_files.tcl
set clock_tree_built 1
read_checkpoint routed {slow fast}
if {![grt::have_routes]} {
  flow_fail "routed.odb holds no global route"
}

# Time both corners on the routed database's own extraction
foreach corner $checkpoint_corners {
  read_spef -corner $corner $build_dir/routed.spef
}
report_stage repair_before

# Repair hold on the extracted wires, in the gaps that the fillers leave. The last repair before this one, at global route, reached its 6 ps on the route estimate, and extraction took up to 6 ps off scan links between leaves.
# Slew is not repaired here, because repair_design on the extracted wires found 2 of the 94 scan enable pins over the limit and changed nothing.
set block [ord::get_db_block]
remove_fillers
set cells_before [llength [$block getInsts]]
global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin(route) -repair_tns 100
set_dont_use $hold_cells
puts "Repair: [expr {[llength [$block getInsts]] - $cells_before}] cells added on the extracted wires"

# Legalize, fill the rows again and route the changed nets
global_connect
detailed_placement
global_route -end_incremental
filler_placement $row_fill_cells
global_connect
check_placement -verbose
detailed_route \
  -output_drc $build_dir/reports/repair_drc.rpt \
  -drc_report_iter_step 1 \
  -verbose 1

# Count what the router left, and stop on antennas, which no round repairs here
set violations 0
if {[file exists $build_dir/reports/repair_drc.rpt]} {
  set file [open $build_dir/reports/repair_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "Route: $violations violations left by the router after the repair"
set antenna_nets [check_antennas -report_file $build_dir/reports/antennas_repair.txt]
if {$antenna_nets > 0} {
  flow_fail "$antenna_nets nets break the antenna rules after the repair"
}

write_checkpoint repaired
