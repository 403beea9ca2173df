# Setup slack of every endpoint at one stage

set database $::env(CHECK_DATABASE)
set stage $::env(CHECK_STAGE)
set level $::env(CHECK_LEVEL)
set output $::env(CHECK_OUTPUT)
set tech_dir $::env(CHECK_TECH)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$level/func.sdc"}]
foreach file [list $database $tech_dir/tech.tcl $tech_dir/layer_rc.tcl $sdc] {
  if {![file exists $file]} {
    puts "SLACK FAIL: missing file $file"
    exit 1
  }
}
source $tech_dir/tech.tcl
set_thread_count 1

# Read the stage at the slow corner
foreach file $liberty(slow) {
  read_liberty $file
}
if {[info exists ::env(CHECK_BLOCK_LIBERTY)] && $::env(CHECK_BLOCK_LIBERTY) ne ""} {
  read_liberty $::env(CHECK_BLOCK_LIBERTY)
}
read_db $database
source $tech_dir/layer_rc.tcl

# Time clocks as the stage sees them, ideal before the tree
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $sdc
if {$stage eq "place" || $stage eq "cts"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(CHECK_SPEF)
}

# Write each endpoint's worst setup slack
set channel [open $output w]
set count 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || abs($slack) > 1e6} {
    continue
  }
  puts $channel [format "%s %.1f" [get_full_name $pin] $slack]
  incr count
}
close $channel
puts [format "Stage %s: WNS %.1f ps, %d endpoints written to %s" $stage [sta::time_sta_ui [sta::worst_slack_cmd max]] $count $output]
