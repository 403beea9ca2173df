# Block views for the level above
source flow/scripts/load.tcl
if {[info exists ::env(FLOW_THREADS)] && $::env(FLOW_THREADS) ne ""} {
  set_thread_count $::env(FLOW_THREADS)
}
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
file mkdir $view_dir

# Load one corner only, because with several loaded every view gets the slow corner's clock to output
foreach file $liberty($corner) {
  read_liberty $file
}
read_db $build_dir/$stage.odb

# Charge the budgeted insertion delay until the block has its own clock tree, which then drives the clock port's net alone
set block [ord::get_db_block]
set tree_cells [concat $clock_buffers $clock_inverters $clock_root_buffer]
set clock_tree_built 1
foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
  if {[lsearch -exact $tree_cells [[[$iterm getInst] getMaster] getName]] < 0} {
    set clock_tree_built 0
  }
}

# Read the constraints without a driving cell on the clock port, which the timing model would otherwise count into every arc
rename ::set_driving_cell ::constraint_set_driving_cell
proc ::set_driving_cell {args} {
  set ports [lindex $args end]
  set kept {}
  foreach port $ports {
    if {[get_full_name $port] ne $::clock_port} {
      lappend kept $port
    }
  }
  if {[llength $kept] > 0} {
    ::constraint_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}
read_sdc $sdc_func
rename ::set_driving_cell {}
rename ::constraint_set_driving_cell ::set_driving_cell
apply_settings

# Time the final database on its extracted wires, and earlier ones on the placement estimate
if {$clock_tree_built} {
  set_propagated_clock [get_clocks $clock_port]
} else {
  set insertion_budget $::env(VIEW_INSERTION)
  set_clock_latency $insertion_budget [get_clocks $clock_port]
  puts "Abstract: no clock tree yet, $insertion_budget ps of insertion delay charged"
}
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
} else {
  estimate_parasitics -placement
}

# Write the timing model of this corner, and the abstract once
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $view_dir/${design_name}_$corner.lib
puts "Abstract: wrote $view_dir/${design_name}_$corner.lib from $stage.odb"

# Give the model's pins the cells' slew limit
# The writer gives the block's input pins no max_transition, so the level above never checked their slew. In r39 the top drove a slice's reset input at 780 ps, and the slice's first cell there, a hold buffer, took 653 ps in flat timing against 149 ps in the slice's own timing, a flat setup miss of 114.6 ps that the model did not show.
report_check_types -max_slew -digits 3 > $view_dir/${design_name}_${corner}_slew.txt
set slew_limit ""
set file [open $view_dir/${design_name}_${corner}_slew.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+} $line -> limit]} {
    set slew_limit $limit
    break
  }
}
close $file
file delete $view_dir/${design_name}_${corner}_slew.txt
if {$slew_limit eq "" || $slew_limit <= 0} {
  puts "Abstract: no slew limit read from the block's slew report"
  exit 1
}
set file [open $view_dir/${design_name}_$corner.lib]
set text [read $file]
close $file
set inputs [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : $slew_limit;" text]
if {$inputs == 0} {
  puts "Abstract: no input pin in $view_dir/${design_name}_$corner.lib"
  exit 1
}
set file [open $view_dir/${design_name}_$corner.lib w]
puts -nonewline $file $text
close $file
puts "Abstract: $inputs input pins and buses of $view_dir/${design_name}_$corner.lib limited to $slew_limit of slew, the block's own cell limit"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef

  # Widen each routing layer's obstruction to the whole outline
  # The writer covers only the occupied area, which left a strip of 1.05 um open along the east edge, and the top's router ended an M6 wire there on the obstruction's edge, a short (r23).
  set file [open $view_dir/$design_name.lef]
  set text [read $file]
  close $file
  regexp {SIZE ([0-9.]+) BY ([0-9.]+)} $text -> width height
  set text [regsub -all {(LAYER M[1-9] ;\n\s+RECT)\s+0 0 [0-9.]+ [0-9.]+ ;} $text "\\1  0 0 $width $height ;"]
  set file [open $view_dir/$design_name.lef w]
  puts -nonewline $file $text
  close $file
  puts "Abstract: wrote $view_dir/$design_name.lef, routing obstructions over the whole $width x $height um outline"
}
