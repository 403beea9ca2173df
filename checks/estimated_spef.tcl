# Estimated parasitics

set database $::env(CHECK_DATABASE)
set stage $::env(CHECK_STAGE)
set spef $::env(CHECK_SPEF)
set tech_dir $::env(CHECK_TECH)
foreach file [list $database $tech_dir/tech.tcl $tech_dir/layer_rc.tcl] {
  if {![file exists $file]} {
    puts "ESTIMATE FAIL: missing file $file"
    exit 1
  }
}
source $tech_dir/tech.tcl
set_thread_count 1

# Read the database with the slow corner
foreach file $liberty(slow) {
  read_liberty $file
}
if {[info exists ::env(CHECK_BLOCK_LIBERTY)] && $::env(CHECK_BLOCK_LIBERTY) ne ""} {
  read_liberty $::env(CHECK_BLOCK_LIBERTY)
}
read_db $database
source $tech_dir/layer_rc.tcl

# Load the stored route guides, because a database read from disk gives the router no routes
if {$stage eq "global_routing"} {
  set guide_file [file rootname $spef].guide
  set channel [open $guide_file w]
  set guided 0
  foreach net [[ord::get_db_block] getNets] {
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      continue
    }
    incr guided
    puts $channel "[$net getName]\n("
    foreach guide $guides {
      set box [$guide getBox]
      puts $channel "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $channel ")"
  }
  close $channel
  if {$guided == 0} {
    puts "ESTIMATE FAIL: $database holds no route guides"
    exit 1
  }
  read_guides $guide_file
  puts "Read the guides of $guided nets"
}

# Estimate the wires as the flow does at this stage
file delete -force $spef
estimate_parasitics -$stage -spef_file $spef
if {![file exists $spef] || [file size $spef] == 0} {
  puts "ESTIMATE FAIL: no parasitics written for $database"
  exit 1
}
puts "Wrote $spef from $database, estimated at $stage"
