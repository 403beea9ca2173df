# Global placement
source flow/scripts/load.tcl
source flow/scripts/checks.tcl
read_checkpoint pdn

# Place without the pins, then place the pins against the cells
global_placement -skip_io -density $place_density -overflow $place_io_overflow
source flow/scripts/pins.tcl

# Buffer the scan enable by tiles, one buffer at the centre of each tile's loads. The resizer leaves this net alone under case analysis, and unbuffered it crowds the congestion estimate of a large level.
if {$scan_enable_tile > 0} {
  set block [ord::get_db_block]
  set tile [ord::microns_to_dbu $scan_enable_tile]
  set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
  if {[llength $port_loads] != 1} {
    flow_fail "scan_en drives [llength $port_loads] pins, not its one buffer"
  }
  set root_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
  array set tile_loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend tile_loads([expr {$x / $tile}],[expr {$y / $tile}]) [list $iterm $x $y]
    }
  }
  set index 0
  foreach key [lsort [array names tile_loads]] {
    set pins {}
    set x_sum 0
    set y_sum 0
    foreach load $tile_loads($key) {
      lassign $load iterm x y
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      incr x_sum $x
      incr y_sum $y
    }
    set count [llength $pins]
    set location [list [ord::dbu_to_microns [expr {$x_sum / $count}]] [ord::dbu_to_microns [expr {$y_sum / $count}]]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location $location \
      -buffer_name scan_enable_buffer_$index -net_name scan_enable_tile_$index
    incr index
  }
  puts "Scan enable: [llength [$root_net getITerms]] pins on the root, $index tile buffers"
}

# Place with timing and routability
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# Connect the supplies of the buffers that timing-driven placement added
global_connect

# Stop on what would make later stages meaningless
check_sdc_matches $sdc_func
check_constrained
check_macros
check_supplies

report_stage global_place
write_checkpoint global_place
