# Slice moved east

read_db $::env(CASE_DATABASE)
set slice [[ord::get_db_block] findInst u_slice3]
if {$slice eq "NULL"} {
  puts "no instance u_slice3"
  exit 1
}

# Widen the channel west of slice 3 by 5 um
set status [$slice getPlacementStatus]
$slice setPlacementStatus PLACED
lassign [$slice getLocation] x y
$slice setLocation [expr {$x + [ord::microns_to_dbu 5.0]}] $y
$slice setPlacementStatus $status
write_db $::env(CASE_OUTPUT)
puts "Moved u_slice3 5 um east in $::env(CASE_OUTPUT)"
