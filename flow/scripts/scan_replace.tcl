# Scan flop replacement

# Replace each plain flop by its scan twin under the same name. Each chain input takes its own flop's output until stitching after global placement, so that no timing check is left without an arrival.
set block [ord::get_db_block]
set database [ord::get_db]
array set scan_twin $scan_twins
set scan_enable_net [[$block findBTerm scan_en] getNet]
set replaced 0
set plain_left 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists scan_twin($master_name)]} {
    if {[string match DFF* $master_name]} {
      incr plain_left
    }
    continue
  }

  # Record the flop's connections
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  # Swap in the scan flop
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$database findMaster $scan_twin($master_name)] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  set output_net [[$scan_inst findITerm QN] getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "${name}_scan_output"]
    [$scan_inst findITerm QN] connect $output_net
  }
  [$scan_inst findITerm SI] connect $output_net
  incr replaced
}

puts "Scan replacement: $replaced flops replaced, $plain_left sequential cells without a twin"
if {$plain_left > 0} {
  error "scan replacement left $plain_left flops without a scan twin"
}
