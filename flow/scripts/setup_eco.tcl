# Setup ECO by threshold-voltage swap
source flow/scripts/load.tcl
source flow/scripts/checks.tcl
source flow/scripts/flavour_swap.tcl
source $tech_dir/layout_files.tcl
set clock_tree_built 1
read_checkpoint repaired {slow fast}

# Name nets apart from instances, as the final stage does, so that every net's parasitics load
source flow/scripts/net_names.tcl
puts "Setup ECO: [rename_nets_apart] nets renamed apart from the instances of the same name"

# Extract the repaired routing and time both corners on it
# Extraction drops the router's patches from the database in memory, so this session writes no database. It writes the swaps, and the final stage makes them on the repaired database.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/setup_eco.spef
foreach corner $checkpoint_corners {
  read_spef -corner $corner $build_dir/setup_eco.spef
}
report_stage setup_eco_before

# Swap cells on failing paths to the fastest flavour of the same footprint
set swaps [swap_failing_paths "Setup ECO" $setup_margin(route) 20.0]
report_parasitic_annotation

# Write the swaps for the final stage
set file [open $build_dir/setup_eco_swaps.tcl w]
puts $file "# Threshold-voltage swaps of the setup ECO, written by flow/scripts/setup_eco.tcl"
foreach {name faster} $swaps {
  puts $file [list $name $faster]
}
close $file
puts "Setup ECO: [expr {[llength $swaps] / 2}] cells swapped in all, written to $build_dir/setup_eco_swaps.tcl"
report_stage setup_eco
