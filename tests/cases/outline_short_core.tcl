# Core cut to its lower half

read_db $::env(CASE_DATABASE)
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set removed 0

# Remove the rows above the middle, which shrinks the core
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $middle} {
    odb::dbRow_destroy $row
    incr removed
  }
}
write_db $::env(CASE_OUTPUT)
puts "Removed $removed rows in $::env(CASE_OUTPUT)"
