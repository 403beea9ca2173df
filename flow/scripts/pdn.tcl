# Power grid
source flow/scripts/load.tcl
source flow/scripts/checks.tcl
read_checkpoint floorplan

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the standard cell area
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer settings} $grid_straps {
  add_pdn_stripe -grid core -layer $layer {*}$settings
}
foreach layers $grid_connections {
  add_pdn_connect -grid core -layers $layers
}

# Join the macros' M4 supply bars to the straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_grid_cells -halo {2.0 2.0 2.0 2.0}
foreach layers $macro_grid_connections {
  add_pdn_connect -grid macros -layers $layers
}

pdngen
check_supplies

write_checkpoint pdn
