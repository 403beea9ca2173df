# Top power grid
source flow/scripts/load.tcl
source flow/scripts/checks.tcl
set_thread_count $thread_count
read_checkpoint floorplan

# Connect every supply pin, the slices' own among them
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and the mesh, with block pins on the top layer
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer settings} [concat $grid_straps $mesh_straps] {
  add_pdn_stripe -grid core -layer $layer {*}$settings
}
foreach layers $grid_connections {
  set key [join $layers ,]
  if {[info exists cut_pitch($key)]} {
    add_pdn_connect -grid core -layers $layers -cut_pitch $cut_pitch($key)
  } else {
    add_pdn_connect -grid core -layers $layers
  }
}

# Join the slices' M6 block pins to the M7 straps that cross them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells [list $slice_master] -halo [lrepeat 4 $slice_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $cut_pitch(M6,M7)

# Join the register files' M4 supply bars to the M5 straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $macro_master] -halo {2.0 2.0 2.0 2.0}
foreach layers $macro_grid_connections {
  add_pdn_connect -grid macros -layers $layers
}

pdngen
check_supplies

write_checkpoint pdn
