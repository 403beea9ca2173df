# Detailed route
source flow/scripts/load.tcl
source flow/scripts/checks.tcl
set clock_tree_built 1
read_checkpoint guides {slow fast}
if {![grt::have_routes]} {
  flow_fail "guides.odb holds no global route"
}

# Fill the rows before routing, because decap cells placed after it can break spacing to the wires. The placer matches each gap to the flavour beside it, so it needs the fillers of every flavour.
source $tech_dir/layout_files.tcl
filler_placement $row_fill_cells
global_connect
check_placement -verbose

# Route on the level's signal layers, which set_routing_layers gives the router, with M1 for pin access
set route_passes {}
if {[info exists route_end_iteration] && $route_end_iteration ne ""} {
  set route_passes [list -droute_end_iter $route_end_iteration]
  puts "Route: at most $route_end_iteration passes"
}
set route_arguments [list \
  -output_drc $build_dir/reports/route_drc.rpt \
  -drc_report_iter_step 1 \
  -verbose 1 \
  {*}$route_passes]
detailed_route {*}$route_arguments

# Repair antennas with diodes and route again, a few rounds at most
for {set round 1} {$round <= 3} {incr round} {
  set antenna_nets [check_antennas -report_file $build_dir/reports/antennas_route_$round.txt]
  puts "Antennas: $antenna_nets nets in violation after detailed route, round $round"
  if {$antenna_nets == 0} {
    break
  }
  remove_fillers
  repair_antennas -iterations 5
  filler_placement $row_fill_cells
  global_connect
  check_placement -verbose
  detailed_route {*}$route_arguments
}

# Count what the router left
set violations 0
if {[file exists $build_dir/reports/route_drc.rpt]} {
  set file [open $build_dir/reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "Route: $violations violations left by the router"

write_checkpoint routed

# Extract the routed wires for the repair stage, after the checkpoint, because extraction drops the router's patches
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/routed.spef
puts "Wrote $build_dir/routed.spef"
