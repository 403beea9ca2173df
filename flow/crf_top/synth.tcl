# Top synthesis
yosys -import

set level crf_top
set build_dir $::env(FLOW_BUILD)
source $::env(TECH_DIR)/tech.tcl
source $::env(TECH_DIR)/stage_margins.tcl
source flow/$level/config.tcl
file mkdir $build_dir/reports

# Take the source list from the design description, unless one is given
if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
  set rtl_files {}
  foreach pattern $::env(RTL_FILES) {
    lappend rtl_files {*}[lsort [glob -nocomplain $pattern]]
  }
} else {
  set description [read [open $design_json]]
  regexp {"files"\s*:\s*\[([^\]]*)\]} $description -> file_list
  set rtl_files {}
  foreach pattern [regexp -all -inline {"[^"]+"} $file_list] {
    lappend rtl_files {*}[lsort [glob -nocomplain [string trim $pattern {"}]]]
  }
}
if {[llength $rtl_files] == 0} {
  error "no RTL files found for $level"
}
puts "Reading [llength $rtl_files] RTL files"

# Write the slice's ports for its provisional outline
set slice_file [lsearch -inline -glob $rtl_files */$slice_master.sv]
if {$slice_file eq ""} {
  error "no RTL file for $slice_master"
}
read_verilog -sv -lib $slice_file
write_verilog -noattr -blackboxes $build_dir/slice_ports.v
design -reset

# Read the slice as its ports alone, so that the top depends neither on the slice's inner modules nor on its parameters
set slice_directory [file dirname $slice_file]
set rtl_files [lsearch -all -inline -not -glob $rtl_files $slice_directory/*]
lappend rtl_files $build_dir/slice_ports.v

# Read the kit cells, leaving out the slice's own views
set kit_liberty [lsearch -all -inline -not -glob $liberty(slow) */$slice_master*]
foreach file $kit_liberty {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

# Elaborate with the slice and the register files as black boxes
set black_boxes [list --blackboxed-module $slice_master]
foreach macro $typical_only_macros {
  lappend black_boxes --blackboxed-module $macro
}
read_slang -D SYNTHESIS --ignore-assertions --top $design_name {*}$black_boxes {*}$rtl_files
setattr -unset init
hierarchy -check -top $design_name

# Generic synthesis, flat, without the built-in ABC pass
synth -top $design_name -flatten -noabc
chformal -remove
delete t:\$print

# Keep register names on the flops
yosys rename -wire
opt -purge

# Map flops to cells that have a scan twin
set dont_use_arguments {}
foreach cell [concat $dont_use_cells $hold_cells $repair_only_cells $synthesis_only_dont_use] {
  lappend dont_use_arguments -dont_use $cell
}
dfflibmap -liberty $flop_liberty {*}$dont_use_arguments
opt
setundef -zero

# Map logic for delay at the slow corner, LVT and RVT only
set abc_target [expr {$clock_period - $setup_margin(synthesis)}]
set constraints_file $build_dir/abc.constr
set channel [open $constraints_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
set liberty_arguments {}
foreach file $synthesis_liberty {
  lappend liberty_arguments -liberty $file
}
abc -script "+strash;dch;map -B 0.9 -D $abc_target;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  {*}$liberty_arguments {*}$dont_use_arguments -constr $constraints_file -D $abc_target

# Clean up for OpenROAD
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Report the top's own cells and area, the slices counted apart
set stat_arguments {}
foreach file $kit_liberty {
  lappend stat_arguments -liberty $file
}
tee -o $build_dir/reports/synth_stat.txt stat {*}$stat_arguments
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
puts "SYNTHESIS DONE: $build_dir/synth.v"
