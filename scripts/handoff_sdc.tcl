# Plain SDC of one mode for the hand-off, and its check in a fresh session (sta)

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set step [expr {[info exists ::env(SDC_STEP)] ? $::env(SDC_STEP) : "write"}]
set handoff_dir [expr {[info exists ::env(HANDOFF_OUT)] ? $::env(HANDOFF_OUT) : "build/handoff"}]
set top_build [expr {[info exists ::env(HANDOFF_TOP)] ? $::env(HANDOFF_TOP) : "build/decoder_top"}]
if {$mode ni {func shift}} { error "hand-off SDC: unknown mode $mode" }
if {$step ni {write check}} { error "hand-off SDC: unknown step $step" }
set ::env(SIGNOFF_MODE) $mode

# Level settings
set ::env(LEVEL) decoder_top
set ::env(OUT) $top_build
set ::env(DESIGN_JSON) design.json
source flow/scripts/settings.tcl

set sdc $handoff_dir/${top}_$mode.sdc
set slack_file $handoff_dir/work/${top}_$mode.slack
file mkdir $handoff_dir/work
foreach file [list $top_build/final.v $top_build/final.spef] {
  if {![file exists $file]} { error "hand-off SDC: no $file" }
}

# Corners
# All three are loaded when the SDC is written, so that each port budget
# counts from the register nearest the mean clock arrival at every corner.
set corners {SS TT FF}
suppress_msg 1212
define_corners {*}$corners
foreach corner $corners {
  set driver_lib [lsearch -inline -glob [kit_libs $corner RVT] *INVBUF*]
  foreach lib [concat [kit_libs $corner] [dict get $tile_libs $corner] $driver_lib] { read_liberty -corner $corner $lib }
}

# Netlist and parasitics, with the tile as its timing view as in sign-off
read_verilog $top_build/final.v
if {![link_design $top]} { error "hand-off SDC: $top does not link" }
read_spef $top_build/final.spef

# Constraints
# A name that matches nothing fails here. OpenSTA only warns and drops the
# constraint.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename ::$command ::strict_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::strict_COMMAND {*}$args]]
    if {![llength $found] && "-quiet" ni $args} { error "SDC: COMMAND $args matches nothing" }
    return $found
  }]
}
if {$step eq "write"} {
  set ::clock_tree_built 1
  read_sdc constraints/$top.sdc
} else {
  if {![file exists $sdc]} { error "hand-off SDC: no $sdc" }
  read_sdc $sdc
}
foreach command $queries {
  rename ::$command {}
  rename ::strict_$command ::$command
}

# The project's SDC asks for slack while it is read, and sta's cached worst
# slack then misses the later constraints
sta::arrivals_invalid

# Slack at every corner
set figures {}
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    dict set figures $corner $side [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
  }
}
sta::redirect_string_begin
set constrained [check_setup -verbose]
set unconstrained [sta::redirect_string_end]
dict set figures check_setup [expr {$constrained ? "clean" : "not clean"}]

if {$step eq "write"} {
  write_sdc -no_timestamp $sdc

  # The values are in the kit's units, which a reader must not take for ns
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set units "set_units -time ps -capacitance fF -resistance kohm"
  if {![regsub -line {^current_design .*$} $text "&\n$units" text]} { error "hand-off SDC: no current_design in $sdc" }
  set handle [open $sdc w]
  puts -nonewline $handle $text
  close $handle
  set handle [open $slack_file w]
  puts $handle $figures
  close $handle
  puts "hand-off SDC $mode: wrote $sdc"
  dict for {key value} $figures { puts "  $key $value" }
  exit 0
}

# Check
# The written file must stand alone: SDC commands only, no variable,
# procedure, source or other file.
set commands {
  current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_propagated_clock set_clock_groups set_clock_transition set_input_delay set_output_delay
  set_load set_driving_cell set_input_transition set_case_analysis set_timing_derate
  set_max_transition set_max_capacitance set_max_fanout set_max_delay set_min_delay
  set_false_path set_multicycle_path set_disable_timing set_units
}
set failures {}
set handle [open $sdc]
set continued 0
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  if {[regexp {\$|\msource\M|\mproc\M|\mfile\M|\mexec\M|\minfo\M} $line]} {
    lappend failures "line $line_number is not plain SDC: $line"
  }
  if {!$continued && ![regexp {^\s*(#|$)} $line]} {
    set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
    if {$command ni $commands} { lappend failures "line $line_number: $command is not an SDC command here" }
  }
  set continued [regexp {\\$} $line]
}
close $handle

if {![file exists $slack_file]} { error "hand-off SDC: no $slack_file from the written session" }
set handle [open $slack_file]
set expected [read $handle]
close $handle
dict for {key value} $expected {
  set found [dict get $figures $key]
  if {$key eq "check_setup"} {
    if {$found ne $value} { lappend failures "check_setup $found, with the project's SDC $value" }
    continue
  }
  foreach side {max min} {
    set difference [expr {[dict get $found $side] - [dict get $value $side]}]
    if {abs($difference) > 0.01} {
      lappend failures "$key $side slack [dict get $found $side] ps, with the project's SDC [dict get $value $side] ps"
    }
  }
}

puts "hand-off SDC $mode: $sdc read alone"
dict for {key value} $figures { puts "  $key $value" }
foreach failure $failures { puts $failure }
if {[llength $failures]} {
  puts "hand-off SDC $mode: FAIL ([llength $failures] differences)"
  exit 1
}
puts "hand-off SDC $mode: PASS (slack and check_setup as with the project's SDC)"
