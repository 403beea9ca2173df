# Every cell swapped to SLVT

read_db $::env(CASE_DATABASE)
set database [ord::get_db]
set swapped 0

# Swap each logic cell to its SLVT twin where the kit has one
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_(L|R)$} $name _SL twin_name]} {
    continue
  }
  set twin [$database findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
write_db $::env(CASE_OUTPUT)
puts "Swapped $swapped cells to SLVT in $::env(CASE_OUTPUT)"
