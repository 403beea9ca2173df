# Floorplan
source flow/scripts/load.tcl

# Read the netlist
read_technology
read_verilog $build_dir/synth.v
link_design $design_name
read_sdc $sdc_func
apply_settings
source flow/scripts/checks.tcl
check_sdc_matches $sdc_func

# Take out the mapper's buffers and swap in scan flops before the area is counted
remove_buffers
source flow/scripts/scan_replace.tcl

# Count the cell and macro area, and collect the hardened blocks
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] in $hardened_blocks} {
    lappend blocks $inst
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set blocks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $blocks]

# Size the core on the row grid
set site_width 0.054
set row_height 0.270
source flow/$level/outline.tcl
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
append outline_report [format ", die %.2f x %.2f um" $die_width $die_height]
puts "Outline: $outline_report"
set file [open $build_dir/reports/outline.txt w]
puts $file $outline_report
close $file

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the blocks and macros
source flow/$level/floorplan.tcl

# Cut the rows a channel away from the macros, and place taps and end caps
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_channel \
  -halo_width_y $macro_row_gap

# Spread the tie cells
repair_tie_fanout -separation 5 [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
repair_tie_fanout -separation 5 [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Buffer the scan enable by hand, because buffer_ports skips an input under case analysis
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[$block findBTerm scan_en] getNet] getName] -buffer_name scan_enable_buffer -net_name scan_enable

# Place the pins
source flow/scripts/pins.tcl

# Check that a buffer stands at every port that reaches logic
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] eq $clock_port || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  set cell_pins 0
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      incr cell_pins
    }
  }
  if {$cell_pins == 0 && [llength [$net getITerms]] > 0} {
    lappend unbuffered [$bterm getName]
  }
}
if {[llength $unbuffered] > 0} {
  flow_fail "[llength $unbuffered] ports without a buffer, among them [lrange $unbuffered 0 4]"
}
puts "Check: every port that reaches logic has a buffer"

write_checkpoint floorplan
