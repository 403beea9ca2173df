# Provisional slice views

# The slice is laid out by its own floorplan and pin scripts on an empty netlist of its ports, with the outline that its cell estimate gives. Its timing view holds the slice's port budgets, so the top sees the same split of each cycle that the slice is built to.
source flow/scripts/load.tcl
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Slice size estimate, with scan, clock and repair cells counted
set estimated_cells 21000
set estimated_cell_area 0.20

# Port budgets of the slice
# Each figure is the share of the cycle left inside the slice after the budget outside and the setup uncertainty.
set budget_period 1111
set budget_uncertainty 30
set budget_outside(cluster) 490
set budget_outside(top) 555
set budget_outside(control) 555
set budget_outside(scan) 555
set port_groups(cluster) {cl_req_valid cl_req_data cl_rsp_credit cl_req_credit cl_rsp_valid cl_rsp_group cl_rsp_data}
set port_groups(top) {tl_req_credit tl_atomic_credit tl_rsp_valid tl_rsp_id tl_rsp_data tl_req_valid tl_req_id tl_req_data}
set port_groups(control) {rst_n cfg_quiesce evt_accept evt_retire evt_park evt_stall evt_rsp_error evt_idle}
set port_groups(scan) {scan_in scan_out}

# Output drive and input load of the slice's port buffers
set output_delay_per_ff 2.0
set output_slew 20.0
set output_slew_per_ff 4.0
set input_capacitance 1.0
set reference_load 5.0

# Read the technology and the slice's ports
read_technology
read_verilog $build_dir/${design_name}_ports.v
link_design $design_name

# Size the outline as the slice floorplan does, from an estimate that counts the growth already
set macro_width [ord::dbu_to_microns [[[ord::get_db] findMaster $macro_master] getWidth]]
set macro_height [ord::dbu_to_microns [[[ord::get_db] findMaster $macro_master] getHeight]]
set macro_area [expr {4 * $macro_width * $macro_height}]
set cell_area [expr {$estimated_cells * $estimated_cell_area / (1.0 + $placed_area_growth)}]
set site_width 0.054
set row_height 0.270
source flow/crf_slice/outline.tcl
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Slice estimate: %d cells, core %.2f x %.2f um, die %.2f x %.2f um" $estimated_cells $core_width $core_height $die_width $die_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Stand in the four register files under the names that the slice floorplan looks for
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $macro_master]
foreach role {key_table store_low store_high reorder_data} {
  odb::dbInst_create $block $master [string map {* {}} $macro_patterns($role)]
}
source flow/crf_slice/floorplan.tcl
source flow/scripts/pins.tcl

# Build the slice's grid, which ends in block pins on its top strap layer
source flow/scripts/grid.tcl

# Write the abstract
write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
write_db $view_dir/$design_name.odb
puts "Wrote $view_dir/$design_name.lef"

# Write the budget timing view for each corner
proc port_budget {name} {
  foreach group [array names ::port_groups] {
    if {[lsearch -exact $::port_groups($group) $name] >= 0} {
      return [expr {$::budget_period - $::budget_outside($group) - $::budget_uncertainty}]
    }
  }
  return ""
}

set corner_conditions(slow)    {0.63 100}
set corner_conditions(typical) {0.70 25}
set corner_conditions(fast)    {0.77 0}
set load_index {1 5 20 80}
set load_text [join $load_index {, }]
set die_area [expr {$die_width * $die_height}]

foreach corner {slow typical fast} {
  lassign $corner_conditions($corner) voltage temperature
  set file [open $view_dir/${design_name}_$corner.lib w]
  puts $file "library (${design_name}_$corner) \{"
  puts $file "  comment : \"port budgets of the slice, provisional\";"
  puts $file "  delay_model : table_lookup;"
  puts $file "  bus_naming_style : \"%s\[%d\]\";"
  puts $file "  time_unit : \"1ps\";"
  puts $file "  voltage_unit : \"1V\";"
  puts $file "  current_unit : \"1mA\";"
  puts $file "  pulling_resistance_unit : \"1kohm\";"
  puts $file "  leakage_power_unit : \"1nW\";"
  puts $file "  capacitive_load_unit (1,ff);"
  puts $file "  nom_process : 1;"
  puts $file "  nom_voltage : $voltage;"
  puts $file "  nom_temperature : $temperature;"
  puts $file "  voltage_map (VDD, $voltage);"
  puts $file "  voltage_map (VSS, 0);"
  foreach key {input_threshold_pct_rise input_threshold_pct_fall output_threshold_pct_rise output_threshold_pct_fall} {
    puts $file "  $key : 50;"
  }
  foreach key {slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall} {
    puts $file "  $key : 10;"
  }
  foreach key {slew_upper_threshold_pct_rise slew_upper_threshold_pct_fall} {
    puts $file "  $key : 90;"
  }
  puts $file "  lu_table_template (output_load) \{"
  puts $file "    variable_1 : total_output_net_capacitance;"
  puts $file "    index_1 (\"$load_text\");"
  puts $file "  \}"

  # Declare one bus type for each width
  set widths {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      if {![info exists width($base)] || $bit + 1 > $width($base)} {
        set width($base) [expr {$bit + 1}]
      }
    } else {
      set width($name) 0
    }
    set direction($name) [get_property $port direction]
  }
  foreach base [array names width] {
    if {$width($base) > 0 && [lsearch -exact $widths $width($base)] < 0} {
      lappend widths $width($base)
    }
  }
  foreach bits [lsort -integer $widths] {
    puts $file "  type (bus_$bits) \{"
    puts $file "    base_type : array;"
    puts $file "    data_type : bit;"
    puts $file "    bit_width : $bits;"
    puts $file "    bit_from : [incr bits -1];"
    puts $file "    bit_to : 0;"
    puts $file "    downto : true;"
    puts $file "  \}"
  }

  puts $file "  cell ($design_name) \{"
  puts $file "    area : [format %.3f $die_area];"
  puts $file "    interface_timing : true;"
  puts $file "    dont_use : true;"
  puts $file "    dont_touch : true;"
  puts $file "    pg_pin (VDD) \{ voltage_name : VDD; pg_type : primary_power; \}"
  puts $file "    pg_pin (VSS) \{ voltage_name : VSS; pg_type : primary_ground; \}"
  foreach base [lsort [array names width]] {
    if {$width($base) > 0} {
      set direction_of_port $direction($base\[0\])
      puts $file "    bus ($base) \{"
      puts $file "      bus_type : bus_$width($base);"
    } else {
      set direction_of_port $direction($base)
      puts $file "    pin ($base) \{"
    }
    puts $file "      direction : $direction_of_port;"
    if {$base eq $clock_port} {
      puts $file "      clock : true;"
      puts $file "      capacitance : $input_capacitance;"
      puts $file "    \}"
      continue
    }
    set budget [port_budget $base]
    if {$direction_of_port eq "input"} {
      puts $file "      capacitance : $input_capacitance;"
      if {$budget ne ""} {
        foreach {kind value} [list setup_rising $budget hold_rising 0] {
          puts $file "      timing () \{"
          puts $file "        related_pin : \"$clock_port\";"
          puts $file "        timing_type : $kind;"
          puts $file "        rise_constraint (scalar) \{ values (\"$value\"); \}"
          puts $file "        fall_constraint (scalar) \{ values (\"$value\"); \}"
          puts $file "      \}"
        }
      }
    } elseif {$budget ne ""} {
      set delays {}
      set slews {}
      foreach load $load_index {
        lappend delays [format %.1f [expr {$budget + $output_delay_per_ff * ($load - $reference_load)}]]
        lappend slews [format %.1f [expr {$output_slew + $output_slew_per_ff * $load}]]
      }
      set delay_text [join $delays {, }]
      set slew_text [join $slews {, }]
      puts $file "      timing () \{"
      puts $file "        related_pin : \"$clock_port\";"
      puts $file "        timing_type : rising_edge;"
      foreach table {cell_rise cell_fall} {
        puts $file "        $table (output_load) \{ index_1 (\"$load_text\"); values (\"$delay_text\"); \}"
      }
      foreach table {rise_transition fall_transition} {
        puts $file "        $table (output_load) \{ index_1 (\"$load_text\"); values (\"$slew_text\"); \}"
      }
      puts $file "      \}"
    }
    puts $file "    \}"
  }
  puts $file "  \}"
  puts $file "\}"
  close $file
  puts "Wrote $view_dir/${design_name}_$corner.lib"
}
