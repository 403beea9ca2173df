# Scan stitching
source flow/scripts/load.tcl
read_checkpoint global_place

set block [ord::get_db_block]
set database [ord::get_db]
set core [$block getCoreArea]
set port_buffer [$database findMaster BUFx4_ASAP7_75t_L]

# Collect the scan flops with their centres. A hardened block's flops are inside it and keep their own chains.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
set base_length [expr {$flop_count / $scan_chain_count}]
set longer_chains [expr {$flop_count % $scan_chain_count}]
set longest [expr {$base_length + ($longer_chains > 0)}]
puts "Scan: $flop_count flops in $scan_chain_count chains of at most $longest"
if {$longest > $scan_chain_limit} {
  puts "FLOW FAIL: chains of $longest flops exceed the limit of $scan_chain_limit"
  exit 1
}

# Order the flops along a serpentine of horizontal bands, about two chains to a band
set band_count [expr {max(1, $scan_chain_count / 2)}]
set band_height [expr {double([$core dy]) / $band_count}]
set keyed {}
foreach entry $flops {
  lassign $entry inst x y
  set band [expr {min($band_count - 1, int(($y - [$core yMin]) / $band_height))}]
  set along [expr {$band % 2 == 0 ? $x : -$x}]
  lappend keyed [list $inst $band $along]
}
set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

# Put a port buffer inside the core next to its pin, for detailed placement to legalize
proc place_near_port {inst bterm} {
  set box [$bterm getBBox]
  set core [$::block getCoreArea]
  set inset [ord::microns_to_dbu 2.0]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $inset)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Stitch each chain from its input buffer to its output buffer
set report [open $build_dir/reports/scan_chains.txt w]
set listing [open $build_dir/scan_chains.txt w]
puts $listing "# port index, then the flops from scan_in to scan_out. Every SDFH flop shifts out its inverted state (QN)."
set position 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$base_length + ($chain < $longer_chains)}]
  set members [lrange $ordered $position [expr {$position + $length - 1}]]
  incr position $length

  # Buffer the chain input
  set port_index [expr {$scan_chain_first + $chain}]
  set input_port [$block findBTerm "scan_in\[$port_index\]"]
  set output_port [$block findBTerm "scan_out\[$port_index\]"]
  if {$input_port eq "NULL" || $output_port eq "NULL"} {
    puts "FLOW FAIL: no port pair scan_in and scan_out \[$port_index\]"
    exit 1
  }
  set input_buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$port_index"]
  [$input_buffer findITerm A] connect [$input_port getNet]
  set link [new_net "scan_in_buffered_$port_index"]
  [$input_buffer findITerm Y] connect $link
  place_near_port $input_buffer $input_port

  # Link the flops, each taking the previous output
  set names {}
  foreach member $members {
    set inst [lindex $member 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $link
    set link [[$inst findITerm QN] getNet]
    lappend names [$inst getName]
  }

  # Move the chain output off its tie cell and onto a buffer
  $output_port disconnect
  set output_net [new_net "scan_out_buffered_$port_index"]
  $output_port connect $output_net
  set output_buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$port_index"]
  [$output_buffer findITerm A] connect $link
  [$output_buffer findITerm Y] connect $output_net
  place_near_port $output_buffer $output_port

  puts $report [format "chain %3d: %3d flops, from %s to %s" $port_index $length [lindex $names 0] [lindex $names end]]
  puts $listing "$port_index $names"
}
close $report
close $listing

# Remove tie cells and nets left without loads
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "Scan: removed $removed tie cells without loads"
global_connect
estimate_parasitics -placement

puts "Scan: chains $scan_chain_first to [expr {$scan_chain_first + $scan_chain_count - 1}] stitched, listed in $build_dir/scan_chains.txt"
report_stage scan
write_checkpoint scan
