# Final database and hand-off files
source flow/scripts/load.tcl
source flow/scripts/checks.tcl
source $tech_dir/layout_files.tcl
set clock_tree_built 1
read_checkpoint repaired {slow fast}

# Give every signal net that shares its name with an instance a name of its own
# A parasitics file names a net's inner nodes NET:N, which a reader takes for a pin of the instance of that name. At the top, 267 scan enable leaf buffers and their nets shared names, and their parasitics did not load (r23).
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$block findInst [$net getName]] ne "NULL"} {
    set name "[$net getName]_net"
    while {[$block findNet $name] ne "NULL"} {
      append name _
    }
    $net rename $name
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from the instances of the same name"

# Write the database and the DEF before extraction, which drops the router's patches
global_connect
check_supplies 1
write_db $build_dir/final.odb
write_verilog $build_dir/final.v
write_def $build_dir/final.def
write_sdc -no_timestamp $build_dir/final.sdc
puts "Wrote $build_dir/final.odb, final.v, final.def and final.sdc"

# Extract the wires once, because the kit has one set of rules, and time both corners on them
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
foreach corner $checkpoint_corners {
  read_spef -corner $corner $build_dir/final.spef
}
puts "Wrote $build_dir/final.spef"

source flow/scripts/clock_report.tcl
report_stage final
