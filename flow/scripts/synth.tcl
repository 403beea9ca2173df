# Synthesis
yosys -import

set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
source $::env(TECH_DIR)/tech.tcl
source $::env(TECH_DIR)/stage_margins.tcl
source flow/$level/config.tcl
file mkdir $build_dir/reports

# Take the source list from the design description, unless one is given
if {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
  set patterns $::env(RTL_FILES)
} else {
  set channel [open $design_json]
  set description [read $channel]
  close $channel
  regexp {"files"\s*:\s*\[([^\]]*)\]} $description -> file_list
  set patterns [lmap pattern [regexp -all -inline {"[^"]+"} $file_list] {string trim $pattern {"}}]
}
set rtl_files {}
foreach pattern $patterns {
  lappend rtl_files {*}[lsort [glob -nocomplain $pattern]]
}
if {[llength $rtl_files] == 0} {
  error "no RTL files found for $level"
}

# Read each hardened block as its ports alone, so that this level depends neither on its inner modules nor on its parameters
set kit_liberty $liberty(slow)
foreach block $hardened_blocks {
  set block_file [lsearch -inline -glob $rtl_files */$block.sv]
  if {$block_file eq ""} {
    error "no RTL file for $block"
  }
  read_verilog -sv -lib $block_file
  write_verilog -noattr -blackboxes $build_dir/${block}_ports.v
  design -reset
  set rtl_files [lsearch -all -inline -not -glob $rtl_files [file dirname $block_file]/*]
  lappend rtl_files $build_dir/${block}_ports.v
  set kit_liberty [lsearch -all -inline -not -glob $kit_liberty */$block*]
}
puts "Reading [llength $rtl_files] RTL files"

# Read kit cells and macros as black boxes
foreach file $kit_liberty {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

# Elaborate
set black_boxes {}
foreach module [concat $hardened_blocks $typical_only_macros] {
  lappend black_boxes --blackboxed-module $module
}
read_slang -D SYNTHESIS --ignore-assertions --top $design_name {*}$black_boxes {*}$rtl_files

# Drop initial values, which no kit flop can hold and which the reset sets anyway
setattr -unset init
hierarchy -check -top $design_name

# Generic synthesis without the built-in ABC pass
if {$synthesis_flatten} {
  synth -top $design_name -flatten -noabc
} else {
  synth -top $design_name -noabc
}
chformal -remove
delete t:\$print

# Keep register names on the flops
yosys rename -wire
opt -purge

# Map flops without DFFHQx4 or any flop that lacks a scan twin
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

# Load each mapped output with about four gate inputs (fF)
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

# Report cells and area, hardened blocks counted apart
set stat_arguments {}
foreach file $kit_liberty {
  lappend stat_arguments -liberty $file
}
tee -o $build_dir/reports/synth_stat.txt stat {*}$stat_arguments
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
puts "SYNTHESIS DONE: $build_dir/synth.v"
