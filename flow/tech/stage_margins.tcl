# Setup and hold margins by stage (ps)

# Setup margins shrink as the wire estimates firm up. ABC sees no wires, placement or derate, so it maps against 700 ps of the 1111 ps cycle.
set setup_margin(synthesis)    411
set setup_margin(place)        80
set setup_margin(cts)          50
set setup_margin(global_route) 30
set setup_margin(route)        0

# Hold margins cover the block's own timing seen flat at the top, 4 to 6 ps worse than alone
set hold_margin(cts)          15
set hold_margin(global_route) 10
set hold_margin(route)        6
