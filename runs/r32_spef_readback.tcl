# Resizer on a read-back estimate

source flow/scripts/load.tcl
set clock_tree_built 1
read_checkpoint cts slow
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {![info exists route_options]} {
  set route_options {}
}
global_route -congestion_iterations $route_iterations {*}$route_options
set spef $build_dir/readback.spef
estimate_parasitics -global_routing -spef_file $spef

# Print the wire capacitance and pins of the two nets
proc show {label} {
  foreach name {net5242 net5234} {
    report_net -digits 3 $name > $::build_dir/net.txt
    set file [open $::build_dir/net.txt]
    set text [read $file]
    close $file
    regexp {Wire capacitance: ([0-9.]+)} $text -> wire
    puts "$label: $name wire $wire fF, [llength [get_pins -of_objects [get_nets $name]]] pins"
  }
}
show "estimated"

# Raise one net five times, beyond its slew limit, and another by half, inside it
if {$::env(EXP_READ)} {
  exec python3 runs/r32_scale_nets.py $spef $build_dir/scaled.spef net5242 5 net5234 1.5
  read_spef $build_dir/scaled.spef
  show "read back"
}

repair_design -slew_margin 20 -cap_margin 20
show "after repair_design"
repair_timing -setup -setup_margin 30 -repair_tns 100
show "after repair_timing"
