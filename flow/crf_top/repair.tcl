# Top placement repair
source flow/scripts/load.tcl
set_thread_count $thread_count
read_checkpoint scan
estimate_parasitics -placement

# Fix slew, capacitance and fanout, the scan enable and chain wires among them
repair_design

# Repair setup to the stage margin, with SLVT allowed here only
unset_dont_use $repair_only_cells
repair_timing -setup -setup_margin $setup_margin(place) -repair_tns 100
set_dont_use $repair_only_cells

# Join the new buffers to the supplies
global_connect

# Hold SLVT to its share of the cells
set cell_count 0
set slvt_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cell_count
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }
}
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
puts [format "SLVT: %d of %d cells, %.1f%% (limit %d%%)" $slvt_count $cell_count $slvt_share $repair_only_limit_pct]
if {$slvt_share > $repair_only_limit_pct} {
  puts "FLOW FAIL: SLVT share over the limit"
  exit 1
}

report_stage repair
write_checkpoint repair
