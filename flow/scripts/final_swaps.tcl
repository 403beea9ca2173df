# Final threshold-voltage swaps
source flow/scripts/load.tcl
source flow/scripts/checks.tcl
source flow/scripts/flavour_swap.tcl
set clock_tree_built 1
read_checkpoint final {slow fast}

# Time both corners on the final extraction
# This session extracts nothing, so the database that it writes keeps the router's patches.
foreach corner $checkpoint_corners {
  read_spef -corner $corner $build_dir/final.spef
}
report_stage final_swaps_before

# Swap cells on paths that the last route left under the route's setup margin
# The ECO of a level estimates the nets that it changes before it routes them, and the route can take more than the estimate. On the top of r34 the final ECO expected +13.9 ps and its route left -12.6 ps.
set swaps [swap_failing_paths "Final swaps" $setup_margin(route) 20.0]
puts "Final swaps: [expr {[llength $swaps] / 2}] cells swapped on the final extraction"

# Write the database and the hand-off files again where anything changed
if {[llength $swaps] > 0} {
  write_db $build_dir/final.odb
  write_verilog $build_dir/final.v
  write_def $build_dir/final.def
  puts "Wrote $build_dir/final.odb, final.v and final.def"
}

source flow/scripts/clock_report.tcl
report_stage final
