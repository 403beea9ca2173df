# Layout stream
source flow/scripts/load.tcl
source $tech_dir/layout_files.tcl

# Merge the cells, and the blocks' own streams that make names, into the final DEF
set block_gds [expr {[info exists ::env(BLOCK_GDS)] ? $::env(BLOCK_GDS) : ""}]
exec klayout -zz \
  -rd tech_file=$klayout_tech \
  -rd def_file=$build_dir/final.def \
  -rd gds_file=$build_dir/final.gds \
  -rd design=$design_name \
  -rd lef_files=[join [concat $tech_lef $cell_lefs $macro_lefs]] \
  -rd gds_files=[join [concat $cell_gds $block_gds]] \
  -rd empty_cells=$gds_empty_cells \
  -r flow/scripts/gds.py >@ stdout 2>@ stderr
