# Repair on extracted wires
source flow/scripts/load.tcl
source flow/scripts/checks.tcl
source $tech_dir/layout_files.tcl
set clock_tree_built 1
read_checkpoint routed {slow fast}
if {![grt::have_routes]} {
  flow_fail "routed.odb holds no global route"
}

# Time both corners on the routed database's own extraction
foreach corner $checkpoint_corners {
  read_spef -corner $corner $build_dir/routed.spef
}
report_stage repair_before

# Estimate the nets that the repairs change from their placement, and keep the extraction of every other net
# Without a source the resizer takes a changed net to have no wire, and it sized new buffers for no load: a BUFx2 drove a long net at 0.521 ns of slew (r23). The global route kept in a routed database cannot serve, because the router trims its guides to pin access and the resizer's trees from them miss pins (RSZ-0074).
# The placement estimate takes the wire of long routed nets, not the table's mean (flow/scripts/long_net_rc.tcl).
est::set_parasitics_src placement
source flow/scripts/long_net_rc.tcl
set_long_net_rc Repair

# Take the fillers out for the new cells
set block [ord::get_db_block]
remove_fillers
global_route -start_incremental

# Note each routed cell's master and place, so that the legalization below can leave the cells that the repair kept as they were in place
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
  set place_before([$inst getName]) [$inst getLocation]
}

# Note each routed net's pins, to find the nets that the repair changes
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set pins_before([$net getName]) [net_pins $net]
  }
}

# Repair slew and capacitance on the extracted wires to 10% inside their limits, with the scan enable released from its case analysis as at global route.
# Coupling to neighbours on both sides of a long run can add a third to a net's capacitance over the estimate. The estimate put r1_data[46] at 236 ps, inside the global route margin, and extraction at 323 ps.
# The new buffers' own wires are not extracted until the final stage, which the margin covers.
set cells_before [llength [$block getInsts]]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
set design_cells [expr {[llength [$block getInsts]] - $cells_before}]

# Repair hold to the route margin. The last repair before this one, at global route, reached its 6 ps on the route estimate, and extraction took up to 6 ps off scan links between leaves.
set cells_before [llength [$block getInsts]]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin(route) -repair_tns 100
set_dont_use $hold_cells
set hold_cells_added [expr {[llength [$block getInsts]] - $cells_before}]
puts "Repair: $design_cells buffers for slew and capacitance and $hold_cells_added delay cells for hold added on the extracted wires"

# Legalize the new and resized cells around the routed ones, then fill the rows again
# The routed cells stay where they are, so that the timing that the repair saw on their extracted wires still holds; only new and resized cells move.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
global_connect
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set legalized [llength [lsearch -all -exact [lmap inst [$block getInsts] {$inst getPlacementStatus}] PLACED]]
puts "Repair: [llength $held] routed cells held in place, [expr {$legalized - [llength $held]}] new or resized cells legalized around them"

# Take out the wires of every net whose pins changed or whose cells moved or changed size, so that the router lays them again from the new guides
# A changed net's old wire still ends on the pins that it lost, and the router's route on the routed wires stopped with DRT-1231 on such a pin (r23, r28).
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && ($master_before($name) ne [[$inst getMaster] getName] || $place_before($name) ne [$inst getLocation])} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[info exists pins_before($name)] && $pins_before($name) ne [net_pins $net]} {
    dict set changed $name 1
  }
}
set wires 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "Repair: wires of $wires changed nets taken out to route again"

# Take out the wires of nets that end on a pin away from its access points
# The first route splits wires at its workers' edges, and a split can end on a pin shape. The route on the routed wires then gives that pin to the worker that holds the end, and stops with DRT-1231 when none of the pin's access points lies in that worker (r33).
source flow/scripts/pin_wire_ends.tcl
foreach net $pin_wire_end_nets {
  odb::dbWire_destroy [$net getWire]
}
puts "Repair: wires of [llength $pin_wire_end_nets] nets that end on pins away from their access points taken out to route again"
global_route -end_incremental
filler_placement $row_fill_cells
global_connect
check_placement -verbose

# Keep the repaired and legalized database for a full route
write_db $build_dir/repair_legal.odb

# Route the changed nets on the routed wires
# Where the router stops on a pin without an access point (DRT-1231), the stage ends with status 3, and route_repair.sh routes again in a session of its own from the database written above, with that pin's net taken out too.
file delete -force {*}[glob -nocomplain $build_dir/reports/repair_drc.rpt*]
set routed [catch {
  detailed_route \
    -output_drc $build_dir/reports/repair_drc.rpt \
    -drc_report_iter_step 1 \
    -verbose 1
} message]
if {$routed != 0} {
  if {[string match "*DRT-1231*" $message]} {
    puts "Repair: the router on the routed wires stopped on pin access ($message)"
    exit 3
  }
  flow_fail "the router stopped: $message"
}

source flow/scripts/route_count.tcl
write_checkpoint repaired
