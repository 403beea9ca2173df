# Flat timing across the slices and the top

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set out $::env(CHECK_OUT)
set tech_dir $::env(CHECK_TECH)
set slice_copies {u_slice0 u_slice1 u_slice2 u_slice3}
foreach file [list $tech_dir/tech.tcl $::env(CHECK_TOP_NETLIST) $::env(CHECK_SLICE_NETLIST) \
    $::env(CHECK_TOP_SPEF) $::env(CHECK_SLICE_SPEF) constraints/crf_top/$mode.sdc] {
  if {![file exists $file]} {
    puts "FLAT FAIL: missing file $file"
    exit 1
  }
}
file mkdir $out
source $tech_dir/tech.tcl

# Read both levels at one corner
foreach file $liberty($corner) {
  read_liberty $file
}
read_verilog $::env(CHECK_SLICE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design crf_top
puts "Linked crf_top with the slice netlist, [llength [get_cells -hierarchical *]] instances"

# Read each level's parasitics, the slice's once for every copy
read_spef $::env(CHECK_TOP_SPEF)
foreach copy $slice_copies {
  read_spef -path $copy $::env(CHECK_SLICE_SPEF)
}
puts "Read the parasitics of the top and of $slice_copies"

# Read the mode's constraints with the clock tree built
set ::clock_tree_built 1
read_sdc constraints/crf_top/$mode.sdc
set_propagated_clock [all_clocks]

# Derate the slices' register files as the slice constraints do, because the top's constraints name only its own
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Count drivers whose nets the SPEF files left unannotated, and the loads of each
# A driver with no load has no wire to annotate, such as the tree builder's dummy loads and an unread input port.
report_parasitic_annotation > $out/annotation.txt
report_parasitic_annotation -report_unannotated > $out/annotation_list.txt
set list_file [open $out/annotation_list.txt]
set loads_file [open $out/annotation_loads.txt w]
set section none
foreach line [split [read $list_file] "\n"] {
  set name [string trim $line]
  if {[string match "Found * partially unannotated*" $name]} {
    set section partial
    continue
  } elseif {[string match "Found * unannotated*" $name]} {
    set section unannotated
    continue
  }
  if {$name eq "" || $section ne "unannotated"} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net {}
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set pin [get_ports -quiet $name]
    set net [get_nets -quiet $name]
  }
  set loads 0
  if {[llength $pin] == 1} {
    if {[llength $net] == 1} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
    }
  } else {
    set loads unknown
  }
  puts $loads_file "$name $loads"
}
close $list_file
close $loads_file

# Report setup and hold
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  puts [format "RESULT %s_wns_ps %.1f" $check $worst]
  puts [format "RESULT %s_tns_ps %.1f" $check $total]
  puts "RESULT ${check}_failing_endpoints $failing"
  report_checks -path_delay $side -group_path_count 50 -format end -digits 1 > $out/${check}_endpoints.txt
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $out/${check}_paths.txt
}

# Measure insertion delay to every flop and register file clock pin
if {$mode eq "func"} {
  set sinks [all_registers -edge_triggered -clock_pins]
  foreach pin [get_pins -hierarchical -quiet {*/rclk */wclk}] {
    lappend sinks $pin
  }
  set channel [open $out/insertion.txt w]
  set missing 0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      incr missing
      puts $channel "[get_full_name $pin] none"
    } else {
      puts $channel [format "%s %.1f" [get_full_name $pin] $arrival]
    }
  }
  close $channel
  puts "RESULT clock_sinks [llength $sinks]"
  puts "RESULT clock_sinks_without_arrival $missing"
}
puts "FLAT DONE $mode $corner"
