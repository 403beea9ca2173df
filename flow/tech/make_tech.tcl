# Technology set-up generator

set flow_tech_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM
set output_dir [file normalize $::env(TECH_DIR)]
file mkdir $output_dir

source $flow_tech_dir/cell_list.tcl
source $flow_tech_dir/stage_margins.tcl

proc fail {message} {
  puts "TECH FAIL: $message"
  exit 1
}

# Liberty releases that the platform names, by group
set liberty_release(AO)     211120
set liberty_release(OA)     211120
set liberty_release(SIMPLE) 211120
set liberty_release(INVBUF) 220122
set liberty_release(SEQ)    220123
set corner_tag(slow)    SS
set corner_tag(typical) TT
set corner_tag(fast)    FF
set macros {fakeregfile_128x64 fakeregfile_64x64}

# Collect the Liberty files of every corner
foreach corner {slow typical fast} {
  set liberty($corner) {}
  foreach vt {LVT RVT SLVT} {
    foreach group $liberty_groups {
      set name asap7sc7p5t_${group}_${vt}_$corner_tag($corner)_nldm_$liberty_release($group).lib
      set matches [glob -nocomplain $library_dir/$name $library_dir/$name.gz]
      if {[llength $matches] != 1} {
        fail "expected one Liberty file $name, found [llength $matches]"
      }
      lappend liberty($corner) [lindex $matches 0]
    }
  }
  foreach macro $macros {
    lappend liberty($corner) $library_dir/$macro.lib
  }
}

# Collect the LEFs
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {RVT LVT SLVT} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_$vt_suffix($vt)_1x_220121a.lef
}
set macro_lefs {}
foreach macro $macros {
  lappend macro_lefs $platform_dir/lef/$macro.lef
}
foreach file [concat $liberty(slow) $liberty(typical) $liberty(fast) $tech_lef $cell_lefs $macro_lefs] {
  if {![file readable $file]} {
    fail "missing kit file $file"
  }
}

# Read the slow corner and the LEFs
suppress_message STA 1212
puts "Reading [llength $liberty(slow)] Liberty files and [expr {[llength $cell_lefs] + 1}] LEFs"
foreach file $liberty(slow) {
  read_liberty $file
}
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}

set liberty_cells {}
foreach cell [get_lib_cells */*] {
  lappend liberty_cells [get_name $cell]
}
set layout_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    lappend layout_cells [$master getName]
  }
}

proc full_name {base vt} {
  return ${base}_ASAP7_75t_$::vt_suffix($vt)
}

proc require_liberty {base vt} {
  set name [full_name $base $vt]
  if {[lsearch -exact $::liberty_cells $name] < 0} {
    fail "cell $name is not in the kit's Liberty"
  }
  return $name
}

proc require_layout {base vt} {
  set name [full_name $base $vt]
  if {[lsearch -exact $::layout_cells $name] < 0} {
    fail "cell $name is not in the kit's LEF"
  }
  return $name
}

# Check every named cell in every flavour
foreach vt {RVT LVT SLVT} {
  foreach base [concat $excluded_cells $hold_cells $clock_buffers $clock_inverters \
                  [lindex $tie_high_cell 0] [lindex $tie_low_cell 0]] {
    require_liberty $base $vt
  }
  foreach {plain scan} $scan_twins {
    require_liberty $plain $vt
    require_liberty $scan $vt
  }
  foreach base [concat $tap_cell $fill_cells] {
    require_layout $base $vt
  }
}
foreach pattern [concat $excluded_patterns $placed_later_patterns] {
  if {[llength [lsearch -all -glob $liberty_cells ${pattern}_ASAP7_75t_*]] == 0} {
    fail "pattern $pattern matches no cell of the kit"
  }
}
foreach macro $macros {
  if {[lsearch -exact $liberty_cells $macro] < 0 || [lsearch -exact $layout_cells $macro] < 0} {
    fail "macro $macro lacks a Liberty or LEF view"
  }
}

# Sort the standard cells into never used, hold only, repair only and free
set hold_names {}
foreach vt $vt_everywhere {
  foreach base $hold_cells {
    lappend hold_names [full_name $base $vt]
  }
}
foreach vt [array names vt_suffix] {
  set suffix_vt($vt_suffix($vt)) $vt
}
set excluded {}
set hold_only {}
set repair_only {}
set later {}
array set usable_count {RVT 0 LVT 0 SLVT 0}
foreach name [lsort $liberty_cells] {
  if {[lsearch -exact $macros $name] >= 0} {
    continue
  }
  regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $name -> base suffix
  set vt $suffix_vt($suffix)
  if {[lsearch -exact $excluded_cells $base] >= 0} {
    lappend excluded $name
    continue
  }
  if {[lsearch -exact $hold_names $name] >= 0} {
    lappend hold_only $name
    continue
  }
  set small 0
  foreach pattern $excluded_patterns {
    if {[string match $pattern $base]} {
      set small 1
    }
  }
  if {$small} {
    lappend excluded $name
    continue
  }
  if {[lsearch -exact $vt_repair_only $vt] >= 0} {
    lappend repair_only $name
    continue
  }
  foreach pattern $placed_later_patterns {
    if {[string match $pattern $base]} {
      lappend later $name
      break
    }
  }
  incr usable_count($vt)
}

# Check that the clock cells stay usable. The tree builder frees its own cells while it runs, so the repair-only flavour is allowed.
set clock_buffer_names [lmap base $clock_buffers {full_name $base $clock_vt}]
set clock_inverter_names [lmap base $clock_inverters {full_name $base $clock_vt}]
foreach name [concat $clock_buffer_names $clock_inverter_names] {
  if {[lsearch -exact [concat $excluded $hold_only] $name] >= 0} {
    fail "clock cell $name is excluded from use"
  }
}

# Pair the flops with their scan twins in every flavour
set scan_pairs {}
foreach vt [concat $vt_everywhere $vt_repair_only] {
  foreach {plain scan} $scan_twins {
    lappend scan_pairs [full_name $plain $vt] [full_name $scan $vt]
  }
}
set first_vt [lindex $vt_everywhere 0]

# Write the cell set-up
set file [open $output_dir/tech.tcl w]
puts $file "# ASAP7 set-up, written by flow/tech/make_tech.tcl from the installed kit"
puts $file ""
puts $file "set tech_lef $tech_lef"
puts $file "set cell_lefs [list $cell_lefs]"
puts $file "set macro_lefs [list $macro_lefs]"
foreach corner {slow typical fast} {
  puts $file "set liberty($corner) [list $liberty($corner)]"
}
puts $file "set typical_only_macros [list $macros]"
set synthesis_liberty {}
foreach vt $vt_everywhere {
  lappend synthesis_liberty {*}[lsearch -all -inline -glob $liberty(slow) *_${vt}_SS_*]
}
puts $file "set synthesis_liberty [list $synthesis_liberty]"
puts $file "set site asap7sc7p5t"
puts $file ""
puts $file "set dont_use_cells [list $excluded]"
puts $file "set hold_cells [list $hold_only]"
puts $file "set repair_only_cells [list $repair_only]"
puts $file "set repair_only_limit_pct $vt_repair_limit_pct"
puts $file "set synthesis_only_dont_use [list $later]"
puts $file "set flop_liberty [list [lsearch -all -inline -glob $liberty(slow) *SEQ_${first_vt}_*]]"
puts $file "set scan_twins [list $scan_pairs]"
puts $file "set clock_buffers [list $clock_buffer_names]"
puts $file "set clock_inverters [list $clock_inverter_names]"
puts $file "set clock_root_buffer [full_name $clock_root_buffer $clock_vt]"
puts $file "set tie_high_cell [list [list [full_name [lindex $tie_high_cell 0] $first_vt] [lindex $tie_high_cell 1]]]"
puts $file "set tie_low_cell [list [list [full_name [lindex $tie_low_cell 0] $first_vt] [lindex $tie_low_cell 1]]]"
puts $file "set tap_cell [full_name $tap_cell RVT]"
puts $file "set fill_cells [list [lmap base $fill_cells {full_name $base RVT}]]"
close $file

# Write the layer RC, the platform's values, then this block's fitted table and the project's additions
set file [open $output_dir/layer_rc.tcl w]
puts $file "# Layer RC, written by flow/tech/make_tech.tcl"
puts $file ""
foreach source [list $platform_dir/setRC.tcl $flow_tech_dir/rc_table.tcl $flow_tech_dir/layer_rc.tcl] {
  set input [open $source]
  puts $file [read $input]
  close $input
}
close $file

# Check that every layer and via named there is in the technology
set technology [[ord::get_db] getTech]
set file [open $output_dir/layer_rc.tcl]
foreach line [split [read $file] "\n"] {
  if {[regexp -- {-(?:layer|via) (\S+)} $line -> layer] && [$technology findLayer $layer] == "NULL"} {
    fail "layer RC names $layer, which the technology lacks"
  }
}
close $file

# Check and copy the stage margins
set previous 1e9
foreach stage {synthesis place cts global_route route} {
  if {![info exists setup_margin($stage)]} {
    fail "no setup margin for stage $stage"
  }
  if {$setup_margin($stage) < 0 || $setup_margin($stage) > $previous} {
    fail "setup margin of stage $stage must not be negative or larger than the stage before"
  }
  set previous $setup_margin($stage)
}
file copy -force $flow_tech_dir/stage_margins.tcl $output_dir/stage_margins.tcl

# Write the kit files that only the stages after routing read, apart from tech.tcl so that a change to them reruns no earlier stage
set extraction_rules $platform_dir/rcx_patterns.rules
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds {}
foreach vt {RVT LVT SLVT} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_$vt_suffix($vt)_220121a.gds
}
foreach file [concat $extraction_rules $klayout_tech $cell_gds] {
  if {![file readable $file]} {
    fail "missing kit file $file"
  }
}
set file [open $output_dir/layout_files.tcl w]
puts $file "# Kit files for extraction and the GDS, written by flow/tech/make_tech.tcl"
puts $file ""
puts $file "set extraction_rules $extraction_rules"
puts $file "set klayout_tech $klayout_tech"
puts $file "set cell_gds [list $cell_gds]"
puts $file "set gds_empty_cells [list [join $macros |]]"
set row_fill_cells {}
foreach vt {RVT LVT SLVT} {
  lappend row_fill_cells {*}[lmap base $fill_cells {full_name $base $vt}]
}
puts $file "set row_fill_cells [list $row_fill_cells]"
close $file

# Report the sort
set file [open $output_dir/cell_report.txt w]
foreach channel [list stdout $file] {
  puts $channel "Liberty cells read:        [llength $liberty_cells]"
  puts $channel "never used:                [llength $excluded]"
  puts $channel "hold repair only:          [llength $hold_only]"
  puts $channel "setup repair only (SLVT):  [llength $repair_only]"
  puts $channel "kept out of synthesis:     [llength $later]"
  foreach vt $vt_everywhere {
    puts $channel "usable $vt:               $usable_count($vt)"
  }
  puts $channel "clock buffers:   $clock_buffer_names"
  puts $channel "clock inverters: $clock_inverter_names"
}
close $file
puts "TECH PASS: set-up written to $output_dir"
