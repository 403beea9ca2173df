# Power grid
source flow/scripts/load.tcl
source flow/scripts/checks.tcl
read_checkpoint floorplan

source flow/scripts/grid.tcl
check_supplies

write_checkpoint pdn
