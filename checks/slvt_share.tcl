# SLVT share

set limit_pct 35.0
set database $::env(CHECK_DATABASE)
if {![file exists $database]} {
  puts "CHECK slvt_share FAIL: missing database $database"
  exit 1
}
read_db $database
puts "Counting cells of $database"

# Count logic cells by flavour
set cell_count 0
set slvt_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cell_count
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
}
if {$cell_count == 0} {
  puts "CHECK slvt_share FAIL: no cells in $database"
  exit 1
}

set share [expr {100.0 * $slvt_count / $cell_count}]
puts [format "SLVT: %d of %d cells, %.1f%% (limit %.0f%%)" $slvt_count $cell_count $share $limit_pct]
if {$share > $limit_pct} {
  puts [format "CHECK slvt_share FAIL: %.1f%% of cells are SLVT" $share]
  exit 1
}
puts "CHECK slvt_share PASS"
