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

# Route on the level's signal layers, which the settings pass to the router, with M1 for pin access
# A level can bound the router's passes, and the violations that remain are then reported and left.
set route_passes {}
if {[info exists route_end_iteration] && $route_end_iteration ne ""} {
  set route_passes [list -droute_end_iter $route_end_iteration]
  puts "Route: at most $route_end_iteration passes"
}
detailed_route \
  -output_drc $build_dir/reports/route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1 \
  {*}$route_passes

# Count what the router left
set violations 0
if {[file exists $build_dir/reports/route_drc.rpt]} {
  set file [open $build_dir/reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "Route: $violations violations left by the router"

write_checkpoint routed
