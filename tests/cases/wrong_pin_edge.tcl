# Cluster pin on the wrong edge

set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/crf_slice"}]
read_db $build_dir/placed.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# Move one cluster request pin from the south edge to the north edge
set middle [expr {[ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]] + 1.212}]
place_pin -pin_name cl_req_valid -layer M5 -location [list $middle [ord::dbu_to_microns [$die yMax]]] -pin_size {0.024 0.192} -force_to_die_boundary

file mkdir $build_dir/cases
write_db $build_dir/cases/wrong_pin_edge.odb
puts "Wrote $build_dir/cases/wrong_pin_edge.odb with cl_req_valid on the north edge"
