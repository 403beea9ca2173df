# Top global placement
source flow/scripts/load.tcl
source flow/scripts/checks.tcl
set_thread_count $thread_count
read_checkpoint pdn

# Place roughly without the pins, then place the free pins against the cells
global_placement -skip_io -density $place_density -overflow 0.3
source flow/crf_top/pins.tcl

# Place with timing and routability, then join the buffers that timing-driven placement added to the supplies
global_placement -timing_driven -routability_driven -density $place_density
global_connect
estimate_parasitics -placement

# Stop on what would make later stages meaningless
check_sdc_matches $sdc_func
check_constrained
check_macros
check_supplies

report_stage global_place
write_checkpoint global_place
