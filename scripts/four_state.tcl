# Four-state simulation of the top's RTL in Icarus, from registers at X through both resets
#
#   tclsh scripts/four_state.tcl [+check_from_start] [+x_input]
#
# CHECK_OUT (build/checks/four_state), DESIGN_JSON (design.json) and
# FOUR_STATE_BENCH (tb/four_state_tb.sv) may be set in the environment.
# Plusargs are passed to the bench.

package require json

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {message} {
  puts "FAIL four-state: $message"
  exit 1
}

set check_out [setting CHECK_OUT build/checks/four_state]
set design_json [setting DESIGN_JSON design.json]
set bench [setting FOUR_STATE_BENCH tb/four_state_tb.sv]

foreach tool {iverilog vvp} {
  if {[auto_execok $tool] eq ""} { fail "$tool is not on PATH" }
}
foreach file [list $design_json $bench] {
  if {![file exists $file]} { fail "$file does not exist" }
}
set handle [open $design_json]
set design [json::json2dict [read $handle]]
close $handle
set sources [dict get $design files]
foreach file $sources {
  if {![file exists $file]} { fail "$file does not exist" }
}

# Kit cells that the RTL instantiates (the clock gate) take the kit's RVT
# model, renamed to the flavor in use, in the work folder only
file mkdir $check_out/cells
if {![info exists ::env(FLOW_HOME)]} { fail "FLOW_HOME is not set, so the kit's cell models cannot be found" }
set model_files [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v]
set cells {}
foreach file $sources {
  set handle [open $file]
  foreach {match cell} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_(?:SL|L|R))\s} [read $handle]] {
    lappend cells $cell
  }
  close $handle
}
set cell_files {}
foreach cell [lsort -unique $cells] {
  regexp {^(\w+)_ASAP7_75t_(\w+)$} $cell -> base flavor
  set found ""
  foreach file $model_files {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp -line "^module ${base}_ASAP7_75t_R\\M" $text]} { set found $file; break }
  }
  if {$found eq ""} { fail "the kit has no model for $cell" }
  set copy $check_out/cells/[file rootname [file tail $found]]_$flavor.v
  set handle [open $copy w]
  puts -nonewline $handle [regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$flavor]
  close $handle
  lappend cell_files $copy
}
set cell_files [lsort -unique $cell_files]

set compile [list iverilog -g2012 -o $check_out/four_state.vvp -s four_state_tb {*}$sources {*}$cell_files $bench]
if {[catch {exec {*}$compile > $check_out/compile.log 2>@1}]} {
  puts [exec tail -20 $check_out/compile.log]
  fail "iverilog failed, see $check_out/compile.log"
}
set status [catch {exec vvp -n $check_out/four_state.vvp {*}$argv > $check_out/simulation.log 2>@1}]

set handle [open $check_out/simulation.log]
set log [read $handle]
close $handle
foreach line [split $log \n] {
  if {[regexp {^(PASS|FAIL|four-state:)|FATAL|Error|error} $line]} { puts $line }
}
if {$status || ![regexp -line {^PASS four-state$} $log]} { fail "see $check_out/simulation.log" }
