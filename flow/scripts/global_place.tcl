# Global placement
source flow/scripts/load.tcl
source flow/scripts/checks.tcl
read_checkpoint pdn

# Place without the pins, then place the pins against the cells
global_placement -skip_io -density $place_density
source flow/$level/pins.tcl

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
