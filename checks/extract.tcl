# Extraction with OpenRCX

set database $::env(CHECK_DATABASE)
set spef $::env(CHECK_SPEF)
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach file [list $database $rules] {
  if {![file exists $file]} {
    puts "EXTRACT FAIL: missing file $file"
    exit 1
  }
}
set_thread_count 1
read_db $database

# Extract the routed wires with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
file delete -force $spef
write_spef $spef
if {![file exists $spef] || [file size $spef] == 0} {
  puts "EXTRACT FAIL: nothing extracted from $database"
  exit 1
}
puts "Wrote $spef from $database"
