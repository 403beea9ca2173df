# Wire estimate for the nets that a repair on the routed database adds or changes

# Long nets that a repair after routing adds are laid by the router mostly on M2 and M3, about 1.24 times as long as their Steiner tree (r30; in r34 one 168 um span was routed 200 um long, 90% on M2 and M3).
# The table's mean signal wire (0.0239 kohm/um) holds 0.78 times the resistance of those two layers, so the repair that estimated new nets with it spaced buffers up to 195 um apart, and their far loads reached 321 to 373 ps of slew against 320 (r34).
# This sets the signal wire to the mean of M2 and M3 in this block's table, their capacitance at the table's stated crowding, both per micron of Steiner length, so multiplied by the route's length factor.
set long_net_layers {M2 M3}
set long_net_route_factor 1.24

proc set_long_net_rc {label} {
  source $::tech_dir/layer_rc.tcl
  foreach name {rc_layer_resistance rc_base_capacitance rc_crowding_capacitance rc_default_crowding} {
    if {![info exists $name]} {
      flow_fail "the layer RC holds no $name, which the long-net estimate needs"
    }
  }
  set resistance 0.0
  set capacitance 0.0
  foreach layer $::long_net_layers {
    if {![dict exists $rc_layer_resistance $layer] || ![dict exists $rc_base_capacitance $layer] || ![dict exists $rc_crowding_capacitance $layer]} {
      flow_fail "the layer RC has no fitted values for $layer"
    }
    set resistance [expr {$resistance + [dict get $rc_layer_resistance $layer]}]
    set capacitance [expr {$capacitance + [dict get $rc_base_capacitance $layer] + [dict get $rc_crowding_capacitance $layer] * $rc_default_crowding}]
  }
  set count [llength $::long_net_layers]
  set resistance [expr {$::long_net_route_factor * $resistance / $count}]
  set capacitance [expr {$::long_net_route_factor * $capacitance / $count}]
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance
  puts [format "%s: new and changed nets estimated at %.5f kohm/um and %.4f fF/um of Steiner length (%s at crowding %.2f, times %.2f)" \
    $label $resistance $capacitance [join $::long_net_layers /] $rc_default_crowding $::long_net_route_factor]
}
