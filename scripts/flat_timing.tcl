# Flat timing of decoder_top with every tile read as its own netlist and SPEF (sta)

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "SS"}]
set report_dir [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/flat"}]
set top_build [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "build/decoder_top"}]
set step [expr {[info exists ::env(FLAT_STEP)] ? $::env(FLAT_STEP) : "timing"}]
if {$mode ni {func shift}} { error "flat timing: unknown mode $mode" }
if {$step ni {reference timing}} { error "flat timing: unknown step $step" }
# TT serves the hand-off view's sessions (scripts/handoff_liberty.tcl)
if {$corner ni {SS TT FF}} { error "flat timing: unknown corner $corner" }
set ::env(SIGNOFF_MODE) $mode
file mkdir $report_dir

# Level settings
set ::env(LEVEL) decoder_top
set ::env(OUT) $top_build
set ::env(DESIGN_JSON) design.json
source flow/scripts/settings.tcl

set reader [interp create]
$reader eval [list source flow/$tile_master/config.tcl]
set tile_flavors [$reader eval {set vt_flavors}]
set loop_registers [$reader eval {set loop_registers}]
interp delete $reader

set streams [expr {2 * $tile_columns}]
set tiles {}
for {set stream 0} {$stream < $streams} {incr stream} {
  lappend tiles [string map {\\ {}} [format $tile_instance $stream]]
}

# Inputs
set top_netlist $top_build/final.v
set top_spef $top_build/final.spef
set tile_netlist $tile_views/final.v
set tile_spef $tile_views/final.spef
set tile_view $tile_views/${tile_master}_$corner.lib
foreach file [list $top_netlist $top_spef $tile_netlist $tile_spef $tile_view] {
  if {![file exists $file]} { error "flat timing: no $file" }
}

# Kit Liberty
# Every flavor of either netlist is read, and RVT in any case, because the
# SDC drives the ports with the kit's RVT buffer. sta names the message
# filter suppress_msg, so the platform's suppression file can't be sourced.
suppress_msg 1212
set flavors [lsort -unique [concat $vt_flavors $tile_flavors RVT]]
foreach lib [kit_libs $corner $flavors] { read_liberty $lib }

# Reference step
# The SDC counts the port budgets from the register whose clock arrival is
# nearest the mean of the top's own registers, as sign-off measures it with
# the tiles as macros. Read as netlists, the tiles' 46,000 registers would
# join that mean and move the reference (about 30 ps earlier at SS in run
# 35). FLAT_STEP=reference reads the top's netlist and SPEF with the tiles'
# Liberty views, one corner loaded as in sign-off, and writes the pins that
# the SDC chose into a file that the timing step reads before the SDC.
if {$step eq "reference"} {
  read_liberty $tile_view
  read_verilog $top_netlist
  if {![link_design $top]} { error "flat timing: $top does not link" }
  read_spef $top_spef
  set ::clock_tree_built 1
  read_sdc constraints/$top.sdc
  set references {}
  foreach clock {clk reg_clk} {
    set pins [lmap key [array names ::clock_arrival::chosen $clock,*] { string range $key [string length $clock,] end }]
    if {[llength $pins] != 1} { error "flat timing: [llength $pins] reference pins for $clock" }
    dict set references $clock [lindex $pins 0]
    puts [format "port reference %s %s: %s, mean arrival %.1f ps" $mode $corner [lindex $pins 0] [mean_clock_arrival $clock]]
  }
  set file $report_dir/port_reference_${mode}_$corner.tcl
  set handle [open $file w]
  puts $handle "# Written by scripts/flat_timing.tcl (FLAT_STEP=reference) from $top_netlist and $top_spef at $corner in $mode"
  puts $handle [list set ::port_reference $references]
  close $handle
  puts "port reference $mode $corner: written to $file"
  exit 0
}

# Netlists
# Only the physical cells, which have no Liberty, may stay black boxes. Any
# other one, a tile above all, would drop its paths without an error.
read_verilog $tile_netlist
read_verilog $top_netlist
sta::redirect_string_begin
set linked [link_design $top]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {!$linked} { error "flat timing: $top does not link" }
set physical_cells {TAPCELL_* FILLER* DECAP*}
foreach {-> module} [regexp -all -inline {module (\S+) not found} $link_log] {
  set allowed 0
  foreach pattern $physical_cells { if {[string match $pattern $module]} { set allowed 1 } }
  if {!$allowed} { error "flat timing: $module is a black box" }
}
set instances [llength [get_cells -quiet -filter "ref_name == $tile_master" *]]
if {$instances != $streams} { error "flat timing: $instances instances of $tile_master, not $streams" }
foreach tile $tiles {
  set cell [get_cells -quiet $tile]
  if {![llength $cell] || ![get_property $cell is_hierarchical]} { error "flat timing: no netlist for $tile" }
  if {![llength [get_cells -quiet $tile/$loop_registers]]} { error "flat timing: no $loop_registers in $tile" }
}

# Parasitics
# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
read_spef $top_spef
foreach tile $tiles { read_spef -path $tile $tile_spef }

# Constraints
# OpenSTA only warns on an SDC name that matches nothing and drops the
# constraint, so every query fails there instead.
set ::clock_tree_built 1
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::sdc_COMMAND {*}$args]]
    if {![llength $found] && "-quiet" ni $args} { error "SDC: COMMAND $args matches nothing" }
    return $found
  }]
}
# Port budgets from the reference pins of the top's own session, which
# FLAT_REFERENCE names (the reference step). Without it, the tiles'
# registers join the mean clock arrival, and the report says so.
if {[info exists ::env(FLAT_REFERENCE)]} {
  if {![file exists $::env(FLAT_REFERENCE)]} { error "flat timing: no $::env(FLAT_REFERENCE)" }
  source $::env(FLAT_REFERENCE)
  set reference_note "port budgets from the top's own reference pins ($::env(FLAT_REFERENCE)): [join [dict values $::port_reference] {, }]"
} else {
  set reference_note "port budgets from the mean clock arrival of every register, the tiles' included"
}
read_sdc constraints/$top.sdc
foreach command $queries {
  rename ::$command {}
  rename ::sdc_$command ::$command
}

# The SDC asks for slack while it is read, to place the port budgets at the
# mean clock arrival, and sta's cached worst slack then misses the later
# constraints. On the tile it read -886 ps where no path was below +146 ps,
# so every arrival is computed again.
sta::arrivals_invalid

if {[info exists flat_load_only]} return

# Annotation
# The report gives each driver on a line of its own and its loads indented
# below it. Outputs on no net (the clock tree's dummy loads) have nothing to
# annotate.
set unannotated_limit 5
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set floating 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [sta::find_pin [string map {\\ {}} $name]]
  if {$pin ne "NULL" && $pin ne "" && [$pin net] eq "NULL"} {
    incr floating
  } else {
    lappend unannotated $name
  }
}

# Slack over the whole design
set failures {}
set summary {}
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $path]} { error "flat timing: no $check path" }
  set path_slack [get_property [lindex $path 0] slack]
  if {abs($path_slack - $worst) > 0.01} {
    error "flat timing: worst $check slack $worst ps differs from its worst path's $path_slack ps"
  }
  dict set summary $check [list $worst $total]
  if {$worst < 0} { lappend failures "$check slack [format %.1f $worst] ps" }
}
if {[llength $unannotated] > $unannotated_limit} {
  lappend failures "[llength $unannotated] unannotated drivers"
}

# Worst slack across each tile boundary
proc boundary_slack {side pins} {
  if {![llength $pins]} { return "" }
  set path [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack]
  if {![llength $path]} { return "" }
  return [get_property [lindex $path 0] slack]
}

proc slack_text {slack} {
  if {$slack eq ""} { return [format %9s -] }
  return [format %9.1f $slack]
}

set tile_inputs {}
set tile_outputs {}
set boundary {}
foreach tile $tiles {
  set inputs [get_pins -quiet -of_objects [get_cells $tile] -filter "direction == input && name != clk"]
  set outputs [get_pins -quiet -of_objects [get_cells $tile] -filter "direction == output"]
  lappend tile_inputs {*}$inputs
  lappend tile_outputs {*}$outputs
  set row [format %-16s $tile]
  foreach side {max min} {
    foreach pins [list $inputs $outputs] { append row [slack_text [boundary_slack $side $pins]] }
  }
  lappend boundary $row
}

# Report
set file $report_dir/flat_${mode}_$corner.txt
set handle [open $file w]
puts $handle "flat timing of $top, mode $mode, corner $corner"
puts $handle "netlists $top_netlist, $tile_netlist ([llength $tiles] instances)"
puts $handle "parasitics $top_spef, $tile_spef"
puts $handle "$reference_note\n"
foreach check {setup hold} {
  lassign [dict get $summary $check] worst total
  puts $handle [format "%-6s worst slack %8.1f ps  total negative slack %10.1f ps" $check $worst $total]
}
puts $handle "\nunannotated drivers: [llength $unannotated] (at most $unannotated_limit), outputs on no net: $floating"
foreach name [lrange $unannotated 0 19] { puts $handle "  $name" }
puts $handle "\nworst slack across each tile boundary (ps)"
puts $handle [format "%-16s%9s%9s%9s%9s" "" "setup" "setup" "hold" "hold"]
puts $handle [format "%-16s%9s%9s%9s%9s" tile in out in out]
foreach row $boundary { puts $handle $row }
close $handle

sta::redirect_file_append_begin $file
puts "\nworst setup paths"
report_checks -path_delay max -format end -group_path_count 20
report_checks -path_delay max -fields {slew cap fanout} -digits 1
puts "\nworst hold paths"
report_checks -path_delay min -format end -group_path_count 20
report_checks -path_delay min -fields {slew cap fanout} -digits 1
puts "\nworst paths into the tiles"
report_checks -path_delay max -through $tile_inputs -fields {slew cap fanout} -digits 1
report_checks -path_delay min -through $tile_inputs -fields {slew cap fanout} -digits 1
puts "\nworst paths out of the tiles"
report_checks -path_delay max -through $tile_outputs -fields {slew cap fanout} -digits 1
report_checks -path_delay min -through $tile_outputs -fields {slew cap fanout} -digits 1
puts "\nconstraint check"
set constrained [check_setup -verbose]
puts [expr {$constrained ? "clean" : "not clean"}]
sta::redirect_file_end
if {!$constrained} { lappend failures "check_setup not clean" }

# Add-compare-select loop in each tile, at SS in function
if {$mode eq "func" && $corner eq "SS"} {
  set loop_file $report_dir/acs_loop.txt
  set handle [open $loop_file w]
  puts $handle "add-compare-select loop: worst setup path from $loop_registers to $loop_registers in each tile, $mode mode at $corner\n"
  puts $handle [format "%-16s %-28s %-28s %9s" tile startpoint endpoint "slack ps"]
  set worst_loop ""
  set negative 0
  foreach tile $tiles {
    set registers [get_cells $tile/$loop_registers]
    set path [find_timing_paths -path_delay max -from $registers -to $registers -group_path_count 1 -sort_by_slack]
    if {![llength $path]} {
      puts $handle [format "%-16s %-28s %-28s %9s" $tile - - missing]
      lappend failures "no loop path in $tile"
      continue
    }
    set path [lindex $path 0]
    set slack [get_property $path slack]
    set start [string range [get_full_name [get_property $path startpoint]] [string length $tile/] end]
    set end [string range [get_full_name [get_property $path endpoint]] [string length $tile/] end]
    puts $handle [format "%-16s %-28s %-28s %9.1f" $tile $start $end $slack]
    if {$slack < 0} { incr negative }
    if {$worst_loop eq "" || $slack < [lindex $worst_loop 1]} { set worst_loop [list $tile $slack $registers] }
  }
  close $handle
  if {$negative} { lappend failures "negative loop slack in $negative tiles" }
  if {$worst_loop ne ""} {
    lassign $worst_loop tile slack registers
    sta::redirect_file_append_begin $loop_file
    puts "\nworst loop path, in $tile"
    report_checks -path_delay max -from $registers -to $registers -fields {slew cap fanout} -digits 1
    sta::redirect_file_end
  }
  puts [exec head -[expr {[llength $tiles] + 3}] $loop_file]
}

# Verdict
puts [exec head -6 $file]
if {[llength $failures]} {
  puts "flat timing $mode $corner: FAIL ([join $failures {, }])"
  exit 1
}
puts "flat timing $mode $corner: PASS"
