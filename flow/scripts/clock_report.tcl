# Clock insertion report

# Collect the late arrival at every flop and macro clock pin
set flop_latencies {}
set macro_latencies {}
set worst_slew 0.0
foreach pin [all_registers -clock_pins] {
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise])}]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master]} {
    continue
  }
  set latency [get_property $pin arrival_max_rise]
  if {[string match *_ASAP7_75t_* $master]} {
    lappend flop_latencies $latency
  } else {
    lappend macro_latencies $latency
  }
}

# Summarize insertion and spread, at the slow corner with the late derate
set all_latencies [concat $flop_latencies $macro_latencies]
set lowest [tcl::mathfunc::min {*}$all_latencies]
set highest [tcl::mathfunc::max {*}$all_latencies]
set clock_summary [format "Clock: %d flops at %.1f to %.1f ps" [llength $flop_latencies] \
  [tcl::mathfunc::min {*}$flop_latencies] [tcl::mathfunc::max {*}$flop_latencies]]
if {[llength $macro_latencies] > 0} {
  append clock_summary [format ", %d macro clock pins at %.1f to %.1f ps" [llength $macro_latencies] \
    [tcl::mathfunc::min {*}$macro_latencies] [tcl::mathfunc::max {*}$macro_latencies]]
}
append clock_summary [format ", insertion at most %.1f ps, spread %.1f ps, clock pin slew at most %.1f ps (slow corner, late)" \
  $highest [expr {$highest - $lowest}] $worst_slew]
puts $clock_summary

set file [open $build_dir/reports/clock.txt w]
puts $file $clock_summary
close $file
report_clock_latency -include_internal_latency -digits 1 >> $build_dir/reports/clock.txt
report_clock_skew -setup -include_internal_latency -digits 1 >> $build_dir/reports/clock.txt
report_clock_skew -hold -include_internal_latency -digits 1 >> $build_dir/reports/clock.txt
