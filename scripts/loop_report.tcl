# Add-compare-select loop of every tile in flat timing, at SS in function (sta)

set ::env(SIGNOFF_MODE) func
set ::env(FLAT_CORNER) SS
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set commit [expr {[info exists ::env(LOOP_COMMIT)] && $::env(LOOP_COMMIT) ne "" ? $::env(LOOP_COMMIT) : "not given"}]
set run [expr {[info exists ::env(LOOP_RUN)] && $::env(LOOP_RUN) ne "" ? $::env(LOOP_RUN) : "not given"}]

# Worst loop path in each tile
set rows {}
set failures {}
set worst ""
set loop_pins {}
foreach tile $tiles {
  set registers [get_cells $tile/$loop_registers]
  set path [find_timing_paths -path_delay max -from $registers -to $registers -group_path_count 1 -sort_by_slack]
  if {![llength $path]} {
    lappend rows [list $tile - - - - -]
    lappend failures "no loop path in $tile"
    continue
  }
  set path [lindex $path 0]
  set start [string range [get_full_name [get_property $path startpoint]] [string length $tile/] end]
  set end [string range [get_full_name [get_property $path endpoint]] [string length $tile/] end]
  set arrival [sta::time_sta_ui [$path data_arrival_time]]
  set required [sta::time_sta_ui [$path data_required_time]]
  set slack [get_property $path slack]
  lappend rows [list $tile $start $end $arrival $required $slack]
  if {$slack < 0} { lappend failures "$tile slack [format %.1f $slack] ps" }
  if {$worst eq "" || $slack < [lindex $worst 1]} { set worst [list $tile $slack $registers] }
  foreach pin [[$path path] pins] { dict set loop_pins [get_full_name $pin] 1 }
}

# Annotation
# Every driver on a reported path must have its extracted wire. The report
# names each unannotated driver on a line of its own.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set name [string map {\\ {}} $name]
  if {[dict exists $loop_pins $name]} { lappend bare $name }
}
if {[llength $bare]} {
  lappend failures "[llength $bare] drivers on loop paths without parasitics, [join [lrange $bare 0 2] {, }] and more"
}

# Record
proc table_line {widths cells} {
  set line {}
  foreach width $widths cell $cells { lappend line [format "%-${width}s" $cell] }
  return [string trimright [join $line "  "]]
}

set file $report_dir/acs_loop.rst
set handle [open $file w]
set title "Add-compare-select loop in every tile"
puts $handle $title
puts $handle [string repeat = [string length $title]]
puts $handle ""
regsub -- {-dirty$} $commit ", with uncommitted changes" commit
puts $handle ":generator: ``make loop-report`` (scripts/loop_report.tcl)"
puts $handle ":commit: $commit"
puts $handle ":run: $run"
puts $handle ""
puts $handle "This file is generated. Edit its generator instead."
puts $handle ""
puts $handle "The loop runs from path metric register to path metric register"
puts $handle "(``$loop_registers`` in each tile). Both levels' final netlists and SPEF are"
puts $handle "timed flat in one sta session, mode func at SS with the project's SDC, so"
puts $handle "each instance sees the clock that the top's tree gives it."
puts $handle ""
# The first column is as wide as the longest input name, and 24 at least
set inputs {}
set name_width 24
foreach file_name [list $top_netlist $top_spef $tile_netlist $tile_spef] {
  set name [file tail [file dirname $file_name]]/[file tail $file_name]
  set name_width [expr {max($name_width, [string length $name])}]
  lappend inputs $name [string range [lindex [exec sha256sum $file_name] 0] 0 15]
}
set widths [list $name_width 16]
set rule [join [lmap width $widths { string repeat = $width }] "  "]
puts $handle $rule
puts $handle [table_line $widths {input "sha256, first 16"}]
puts $handle $rule
foreach {name digest} $inputs {
  puts $handle [table_line $widths [list $name $digest]]
}
puts $handle $rule
puts $handle ""
puts $handle "Worst setup path of the loop in each instance, in ps:"
puts $handle ""
set widths {16 24 24 8 8 7}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
puts $handle $rule
puts $handle [table_line $widths {instance startpoint endpoint arrival required slack}]
puts $handle $rule
foreach row $rows {
  lassign $row tile start end arrival required slack
  if {$start eq "-"} {
    puts $handle [table_line $widths [list $tile "no path" - - - -]]
    continue
  }
  puts $handle [table_line $widths [list $tile $start $end [format %.1f $arrival] [format %.1f $required] [format %+.1f $slack]]]
}
puts $handle $rule
puts $handle ""
if {[llength $failures]} {
  puts $handle "Result: FAIL, [join $failures {; }]."
} else {
  lassign $worst tile slack
  puts $handle "Result: every one of the [llength $tiles] instances has a loop path with positive"
  puts $handle "slack. The worst is [format %+.1f $slack] ps, in $tile."
}
close $handle

if {$worst ne ""} {
  lassign $worst tile slack registers
  set handle [open $file a]
  puts $handle "\nWorst loop path, in ${tile}::\n"
  close $handle
  sta::redirect_string_begin
  report_checks -path_delay max -from $registers -to $registers -fields {slew cap fanout} -digits 1
  set text [sta::redirect_string_end]
  set handle [open $file a]
  foreach line [split [string trimright $text] \n] { puts $handle [string trimright "  $line"] }
  close $handle
}

puts [exec head -[expr {[llength $tiles] + 28}] $file]
if {[llength $failures]} {
  puts "loop report: FAIL ([join $failures {, }])"
  exit 1
}
puts "loop report: PASS"
