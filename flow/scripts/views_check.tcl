# Hand-off view check at one corner

set level $::env(VIEW_LEVEL)
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set block_dirs [expr {[info exists ::env(VIEW_BLOCKS)] ? $::env(VIEW_BLOCKS) : ""}]
source $::env(TECH_DIR)/tech.tcl
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] && $::env(FLOW_THREADS) ne "" ? $::env(FLOW_THREADS) : 1}]

proc fail {reason} {
  puts "Views FAIL: $reason"
  exit 1
}

# Read the kit, the views of the blocks inside, and the level's own abstract
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
foreach block_dir $block_dirs {
  read_lef $block_dir/[file tail $block_dir].lef
}
read_lef $view_dir/$level.lef
foreach file $liberty($corner) {
  read_liberty $file
}
foreach block_dir $block_dirs {
  set block [file tail $block_dir]
  read_liberty $block_dir/${block}_$corner.lib
}
read_liberty $view_dir/${level}_$corner.lib

# Link the netlist on the kit and the blocks' views
read_verilog $view_dir/$level.v
link_design $level
set instances [llength [get_cells *]]
puts "Views: linked $level.v, $instances instances"

# Compare the ports of the netlist, the abstract and the timing model
set netlist_ports {}
foreach port [get_ports *] {
  lappend netlist_ports [get_full_name $port]
}
set netlist_ports [lsort $netlist_ports]
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  fail "$level.lef holds no macro $level"
}
set lef_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
}
set cell [get_lib_cells -quiet ${level}_$corner/$level]
if {$cell eq ""} {
  fail "${level}_$corner.lib holds no cell $level"
}

# The timing model lists the supply pins as plain inputs without arcs, so leave them out
set liberty_pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  if {![$pin is_bus] && [get_name $pin] ni $supply_pins} {
    lappend liberty_pins [get_name $pin]
  }
}
foreach {view pins} [list $level.lef $lef_pins ${level}_$corner.lib $liberty_pins] {
  if {[lsort $pins] ne $netlist_ports} {
    fail "$view has [llength $pins] signal pins and $level.v [llength $netlist_ports] ports, and they differ"
  }
}
puts [format "Views: %s.v, %s.lef and %s_%s.lib agree on %d ports, abstract %.2f x %.2f um" $level $level $level $corner \
  [llength $netlist_ports] [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]

# Cite the kit's views of the macros that the netlist places
foreach macro $typical_only_macros {
  if {[llength [get_cells -quiet -filter "ref_name == $macro" *]] > 0} {
    foreach file [concat $macro_lefs $liberty($corner)] {
      if {[string match $macro.* [file tail $file]]} {
        puts "Views: kit view $file"
      }
    }
  }
}

# Read the extraction and time the functional mode
read_spef $view_dir/${level}_$corner.spef
report_parasitic_annotation
read_sdc $view_dir/${level}_func.sdc
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Views: %s func at %s, setup WNS %.1f ps, hold WNS %.1f ps" $level $corner $setup $hold]

# Read the shift mode's constraints over the functional ones, only to show that every object they name exists
read_sdc $view_dir/${level}_shift.sdc
puts "Views: read ${level}_shift.sdc"
puts "Views: $level checked at $corner"
