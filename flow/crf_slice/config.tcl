# Slice settings

set design_name crf_slice
set design_json designs/crf_slice.json
set sdc_func constraints/crf_slice/func.sdc
set sdc_shift constraints/crf_slice/shift.sdc
set clock_port clk
set clock_period 1111
set thread_count 8
set hardened_blocks {}

# Synthesis
set synthesis_flatten 1

# Outline
# Tree, buffering and repair cells add about a tenth to the scan netlist's area
set target_utilization 0.54
set aspect_ratio 1.6
set placed_area_growth 0.10
set core_margin 1.08

# Macros
set macro_master fakeregfile_128x64
set macro_patterns(key_table)    {*u_order_table.* *key_table*}
set macro_patterns(store_low)    {*store_low*}
set macro_patterns(store_high)   {*store_high*}
set macro_patterns(reorder_data) {*u_rob.* *reorder*}
set macro_channel 3.0
set macro_row_gap 1.08

# Routing layers
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
# Straps end on M6 with block pins there, for the top's M8 and M9 mesh to join
set grid_pin_layer M6
set grid_straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300}
  M6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
}
set grid_connections {{M1 M2} {M2 M5} {M5 M6}}

# Each macro grid: name, masters, halo (um), its own straps and the layers that it joins
# The core grid's M5 straps stop at each register file and its grid halo, so the halo is kept to the row gap: a wider halo left the row above each east macro on its M2 rails alone, 1.1% to 1.3% of drop there. Each register file's own M5 straps join its M4 pins to the M6 straps that cross it.
set macro_grids {
  macros fakeregfile_128x64 1.08 {M5 {-width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.300}} {{M4 M5} {M5 M6}}
}

# Placement
set place_density 0.62
set place_io_overflow 0.1
set tap_distance 25

# Scan
set scan_chain_count 40
set scan_chain_limit 300
set scan_chain_first 0

# Buffer the scan enable by tiles of about this size (um) before placement, as at the top. Left to the resizer, one 89-pin net on a BUFx24 kept five clock gate SE pins over their slew limit.
set scan_enable_tile 20.0

# At global route, split every scan enable net with more than this many pins into groups of neighbours, each on a buffer of its own
set route_scan_enable_limit 24
set route_scan_enable_buffer BUFx4_ASAP7_75t_L

# Clock tree
# Each gate drives its own flops, and a gate with more than 16, or with flops spread over more than 60 um of half-perimeter, is split into clones over groups of neighbours.
# A clone over 8 flops in two clumps 64 um apart, and one over 16 flops spread over 83 um, reached 62 and 77 ps of clock slew at the slow corner after the tree, and 69 ps at TT after extraction against 60 ps (r33). The spread of the other gates' flops ends near 59 um, at 52 ps. Leaves are BUFx12, with clusters of up to 20 flops within 30 um and up to 16 gates within 30 um.
# The smaller register clusters give the register tree a third level in place of a delay buffer, which keeps its routed wires short.
set gate_flop_limit 16
set gate_group_span 60.0
set leaf_buffer BUFx12
set register_cluster_size 20
set register_cluster_diameter 30
set gate_cluster_size 16
set gate_cluster_diameter 30
set clock_root_at_pin 1

# Global route
# M2 loses about half of its tracks to pin access beside the M1 rails. Keeping more of M2 and M3 (0.65 and 0.5) moved demand up to M4 to M6 but did not speed the detailed router's first pass, so these stay.
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}
set route_skip_fanout 1000
set route_iterations 30
