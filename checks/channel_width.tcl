# Channels between slices

set limit_um 12.0
set database $::env(CHECK_DATABASE)
if {![file exists $database]} {
  puts "CHECK channel_width FAIL: missing database $database"
  exit 1
}
read_db $database
puts "Measuring the slice row of $database"

# Sort the slice instances from west to east
set slices {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "crf_slice"} {
    lappend slices [list $inst [[$inst getBBox] xMin]]
  }
}
if {[llength $slices] != 4} {
  puts "CHECK channel_width FAIL: [llength $slices] slice instances, expected 4"
  exit 1
}
set slices [lsort -integer -index 1 $slices]

# Measure each gap
set widest 0.0
set failures {}
for {set index 1} {$index < 4} {incr index} {
  set west [lindex $slices [expr {$index - 1}] 0]
  set east [lindex $slices $index 0]
  set gap [ord::dbu_to_microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  set widest [expr {max($widest, $gap)}]
  puts [format "Channel %s to %s: %.2f um" [$west getName] [$east getName] $gap]
  if {$gap > $limit_um} {
    lappend failures [format "%s to %s is %.2f um" [$west getName] [$east getName] $gap]
  }
}
puts [format "Widest channel: %.2f um (limit %.0f um)" $widest $limit_um]
if {[llength $failures] > 0} {
  puts "CHECK channel_width FAIL: [join $failures {, }]"
  exit 1
}
puts "CHECK channel_width PASS"
