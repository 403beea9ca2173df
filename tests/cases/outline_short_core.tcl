# Core cut to its lower half

read_db $::env(CASE_DATABASE)
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

# Remove the rows above the middle and shrink the core to the rest
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $middle} {
    odb::dbRow_destroy $row
    incr removed
  }
}
set lower [odb::Rect]
$lower init [$core xMin] [$core yMin] [$core xMax] $middle
$block setCoreArea $lower
write_db $::env(CASE_OUTPUT)
puts "Removed $removed rows and cut the core to [ord::dbu_to_microns [$lower dy]] um in $::env(CASE_OUTPUT)"
