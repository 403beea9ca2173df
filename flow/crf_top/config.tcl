# Top settings

set design_name crf_top
set design_json designs/crf_top.json
set sdc_func constraints/crf_top/func.sdc
set sdc_shift constraints/crf_top/shift.sdc
set clock_port clk
set clock_period 1111
set thread_count 11

# Slice views
# The slice is read as a hardened block. Its views come from its placed database, or from the provisional outline and budgets until that exists.
set slice_master crf_slice
set hardened_blocks [list $slice_master]
set slice_pattern {u_slice[0-3]}
set slice_view_dir $build_dir/views
set slice_lef $slice_view_dir/crf_slice.lef
foreach corner {slow typical fast} {
  set slice_liberty($corner) $slice_view_dir/crf_slice_$corner.lib
}
lappend macro_lefs $slice_lef
foreach corner {slow typical fast} {
  lappend liberty($corner) $slice_liberty($corner)
}

# Synthesis
set synthesis_flatten 1

# Outline
# The height is the cluster port buffer band, the slices and the crossbar strip. The width keeps the aspect ratio, and what the slice row leaves of it is the west area, which must hold at least the register slave and the atomic unit.
set aspect_ratio 2.5
set port_band_height 3.24
set strip_height 50.0
set slice_gap 10.0
set west_minimum 80.0
set core_margin 1.08
set placed_area_growth 0.10
set utilization_limit 0.70

# Atomic unit macros
set macro_master fakeregfile_64x64
set macro_patterns(address_table) {*u_atomic*u_order*}
set macro_patterns(store_low)     {*u_atomic*u_store_low*}
set macro_patterns(store_high)    {*u_atomic*u_store_high*}
set macro_spacing 6.0

# Keep-outs around the slices and macros
set slice_halo 1.08
set macro_channel 1.08
set macro_row_gap 1.08

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
# M1 and M2 rails with M5 and M6 straps feed the cells beside the slices. The M8 and M9 mesh carries the supply over the whole top, and joins the slices' M6 block pins through M7.
# Each slice draws 45 mW through its 28 M6 pin pairs, and most of its drop lies along those pins between the M7 straps that cross them: with the straps at 10.8 um the slices saw 2.40% (r23), and 0.41% with the M6 resistance taken out. The M7 straps therefore run at the M6 pitch, 5.4 um, and the M8 and M9 mesh at twice its first density. M7 carries 4% of the top's global route and M8 and M9 carry no signals.
set grid_straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300}
  M6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
  M7 {-width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0}
  M8 {-width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0}
  M9 {-width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0}
}
set grid_pin_layer M9
set grid_connections {{M1 M2} {M2 M5} {M5 M6} {M6 M7} {M7 M8} {M8 M9}}

# Space the M6 to M7 and M8 to M9 vias wider than pdngen would, for the via spacing rules
set cut_pitch(M6,M7) {0.34 0.08}
set cut_pitch(M8,M9) {0.114 0.114}

# Slice grid halo
# Cut the core grid half a row inside the slices' placement halo, so that no rail of the kept rows lies on the cut. The slice's height puts both edges of the placement halo on a VSS rail, where the M5 straps ended on the rail's centre line with no room for a via, and the rail reached the straps only in the channels (2.262% on VSS above slice 0, r28).
set slice_grid_halo 0.945

# Each macro grid: name, masters, halo (um), its own straps and the layers that it joins. The first joins the slices' M6 block pins to the M7 straps that cross them. The register files get M5 straps of their own, as in the slice, because the core grid's stop at them, and a halo of one row gap, so that the rows beside them keep the core straps.
set macro_grids [list \
  slices $slice_master $slice_grid_halo {} {{M6 M7}} \
  macros fakeregfile_64x64 $macro_row_gap {M5 {-width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.300}} {{M4 M5} {M5 M6}} \
]

# Placement
set place_density 0.60

# Buffer nets longer than this (um) at the placement repair
# An ASAP7 wire of 400 um has about 300 ps of RC delay of its own. A scan input ran 450 um from the west edge to slice 3 on one buffer, 967 ps into the slice's input hold cell in flat timing (r23), which the slice's timing model does not show.
set max_wire_length 200
set place_io_overflow 0.3
set tap_distance 25

# Let the legalizer move a repair buffer up to 150 um, from over a slice to the nearest row
set legalize_displacement {150 150}

# Scan
# The top's own flops go on chains 160 to 215. The slices' chains run straight from port to slice.
set scan_chain_first 160
set scan_chain_count 56
set scan_chain_limit 300

# Buffer the scan enable by tiles of about this size (um) before placement with timing and routability, because it reaches about 15,000 flops, clock gates and slices
set scan_enable_tile 20.0

# Clock tree
# The same tree as in the slice: each gate drives its own flops, at most 16 within 60 um, and BUFx12 leaves with clusters of up to 20 flops within 30 um and up to 16 gates within 30 um.
# Clusters of 30 flops within 40 um left 7 clock pins at 60.5 ps of slew at TT against 60 ps (r23). The slice's clusters keep its clock pins near 55 ps at TT.
set gate_flop_limit 16
set gate_group_span 60.0
set leaf_buffer BUFx12
set register_cluster_size 20
set register_cluster_diameter 30
set gate_cluster_size 16
set gate_cluster_diameter 30
set clock_root_at_pin 1

# Clock regions (um) for the tree builder: the strip in four and the west area in two. A trunk of repeaters at most this far apart joins each to the clock pin, as it does the slices' clock pins.
set clock_regions {
  {0 152 127 205} {127 152 254 205} {254 152 381 205} {381 152 509 205}
  {0 76 103 152} {0 0 103 76}
}
set clock_trunk_spacing 60.0


# Global route
# M2 loses about half of its tracks to pin access beside the M1 rails. The clock net is left out until it has a tree.
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set route_skip_fanout 1000
set route_iterations 30

# Split every scan enable net with more than this many pins into groups of neighbours, each on a buffer of its own, as in the slice
set route_scan_enable_limit 24
set route_scan_enable_buffer BUFx4_ASAP7_75t_L

# Choose each net's layers by its resistance and its slack. Without it the router sent some long critical nets of the strip two to six times their length across M2 and M3.
set route_options {-resistance_aware}
