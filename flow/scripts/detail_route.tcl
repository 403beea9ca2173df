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
detailed_route \
  -output_drc $build_dir/reports/route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

# Count what the router left
set violations 0
if {[file exists $build_dir/reports/route_drc.rpt]} {
  set file [open $build_dir/reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "Route: $violations violations left by the router"

write_checkpoint routed
