# decoder_top's Liberty view against flat timing at its ports (sta)

set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "SS"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/handoff"}]
set report_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/views"}]
set top_build [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "build/decoder_top"}]
if {$corner ni {SS TT FF}} { error "check views: unknown corner $corner" }
file mkdir $report_dir

# A port's arc may differ from flat timing by the hold uncertainty of both
# clocks, so that a view error alone can't make a hold check at the pins
# fail. That also leaves room for the view's lumped load on its longest
# output nets, which a Liberty pin can't model otherwise.
set tolerance 8.0

# Level settings
set ::env(LEVEL) decoder_top
set ::env(OUT) $top_build
set ::env(DESIGN_JSON) design.json
source flow/scripts/settings.tcl

set reader [interp create]
$reader eval [list source flow/$tile_master/config.tcl]
set tile_flavors [$reader eval {set vt_flavors}]
interp delete $reader

set streams [expr {2 * $tile_columns}]
set tiles {}
for {set stream 0} {$stream < $streams} {incr stream} {
  lappend tiles [string map {\\ {}} [format $tile_instance $stream]]
}

# Inputs
set view_file $view_dir/${top}_$corner.lib
set top_netlist $top_build/final.v
set top_spef $top_build/final.spef
set tile_netlist $tile_views/final.v
set tile_spef $tile_views/final.spef
foreach file [list $view_file $top_netlist $top_spef $tile_netlist $tile_spef] {
  if {![file exists $file]} { error "check views: no $file" }
}

# View
# The writer's own format: one group or attribute a line. Any other line
# fails the check rather than dropping an arc.
proc numbers {text} {
  set values [split [string map {" " ""} $text] ,]
  foreach value $values {
    if {![string is double -strict $value]} { error "check views: $value is no number" }
  }
  return $values
}

set arcs {}
set pin_capacitance {}
set stack {}
set line_number 0
set handle [open $view_file]
while {[gets $handle line] >= 0} {
  incr line_number
  if {[regexp {^\s*$} $line]} continue
  if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> group argument]} {
    lappend stack [list $group $argument]
    switch $group {
      timing { set timing [dict create] }
      cell_rise - cell_fall - rise_constraint - fall_constraint { set table [dict create index {} values {}] }
      pin { set pin $argument }
    }
    continue
  }
  if {[regexp {^\s*\}\s*$} $line]} {
    if {![llength $stack]} { error "check views: $view_file line $line_number closes nothing" }
    lassign [lindex $stack end] group argument
    set stack [lrange $stack 0 end-1]
    switch $group {
      cell_rise - cell_fall - rise_constraint - fall_constraint {
        dict set timing [string map {cell_ "" _constraint ""} $group] $table
      }
      timing {
        if {![dict exists $timing timing_type]} { error "check views: $view_file line $line_number, an arc of $pin without its type" }
        set related [expr {[dict exists $timing related_pin] ? [dict get $timing related_pin] : ""}]
        set key [list $pin $related [dict get $timing timing_type]]
        if {[dict exists $arcs $key]} { error "check views: two $key arcs" }
        dict set arcs $key $timing
      }
    }
    continue
  }
  if {[regexp {^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$} $line -> name value]} {
    if {[lindex $stack end 0] eq "timing" && $name in {related_pin timing_type}} { dict set timing $name $value }
    if {[lindex $stack end 0] eq "pin" && $name eq "capacitance"} { dict set pin_capacitance $pin [numbers $value] }
    continue
  }
  if {[regexp {^\s*(\w+)\s*\(\s*"?([^"]*?)"?\s*\)\s*;\s*$} $line -> name value]} {
    if {[lindex $stack end 0] in {cell_rise cell_fall rise_constraint fall_constraint}} {
      switch $name {
        index_1 { dict set table index [numbers $value] }
        values { dict set table values [numbers $value] }
        default { error "check views: $view_file line $line_number, $name in a table" }
      }
    }
    continue
  }
  error "check views: $view_file line $line_number not read: $line"
}
close $handle
if {[llength $stack]} { error "check views: $view_file ends inside [lindex $stack end 0]" }
if {![dict size $arcs]} { error "check views: $view_file has no arcs" }

# Value of a table at a load, linear between its points
proc table_value {table load} {
  set index [dict get $table index]
  set values [dict get $table values]
  if {![llength $index]} { return [lindex $values 0] }
  if {[llength $index] != [llength $values]} { error "check views: a table with [llength $index] points and [llength $values] values" }
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $load} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Kit Liberty
suppress_msg 1212
set flavors [lsort -unique [concat $vt_flavors $tile_flavors RVT]]
foreach lib [kit_libs $corner $flavors] { read_liberty $lib }

# Netlists
read_verilog $tile_netlist
read_verilog $top_netlist
sta::redirect_string_begin
set linked [link_design $top]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {!$linked} { error "check views: $top does not link" }
foreach {-> module} [regexp -all -inline {module (\S+) not found} $link_log] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} { error "check views: $module is a black box" }
}
foreach tile $tiles {
  set cell [get_cells -quiet $tile]
  if {![llength $cell] || ![get_property $cell is_hierarchical]} { error "check views: no netlist for $tile" }
}

# Parasitics
read_spef $top_spef
foreach tile $tiles { read_spef -path $tile $tile_spef }

# Port environment of the view
# The view is written at nominal delays, without uncertainty, with no
# source latency, and with the SDC's fixed transition on every input, the
# clocks' too, in place of a driver (the SDC's Drivers and loads section,
# under flow_timing_model). Both clocks get one period here, so every path
# starts at 0 and ends at one edge.
set period 10000
set view_input_transition 60
set clocks {clk reg_clk}
foreach clock $clocks { create_clock -name $clock -period $period [get_ports $clock] }
set_propagated_clock [all_clocks]
set data_inputs [all_inputs -no_clocks]
set_input_transition $view_input_transition [all_inputs]
set view_load 4
set_load $view_load [all_outputs]
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]

# As in the SDC, the resets release through synchronizers and have no hold
# check, so the view has no hold arc on them
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Flat values
# Setup at an input is data arrival plus setup time less capture clock
# latency, hold the reverse. Every check at the endpoint counts: flip-flops,
# clock gates, and recovery and removal at the synchronizers. Each search
# names its endpoints or startpoints, because one that leaves them open
# visits every endpoint of the flat design.
set path_limit 100000

proc input_values {port side edge} {
  set values {}
  set endpoints [get_fanout -flat -endpoints_only -from $port]
  if {![llength $endpoints]} { return {} }
  set from [expr {$edge eq "rise" ? "-rise_from" : "-fall_from"}]
  set ends [find_timing_paths $from $port -to $endpoints -path_delay $side \
    -group_path_count $::path_limit -endpoint_path_count 1]
  if {[llength $ends] >= $::path_limit} { error "check views: $port reaches over $::path_limit endpoints" }
  foreach end $ends {
    if {[$end is_output_delay]} { error "check views: $port reaches an output" }
    set clock [get_name [$end target_clk]]
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    set latency [sta::time_sta_ui [$end target_clk_delay]]
    set margin [sta::time_sta_ui [$end margin]]
    set value [expr {$side eq "max" ? $arrival + $margin - $latency : $latency + $margin - $arrival}]
    if {![dict exists $values $clock] || $value > [dict get $values $clock]} { dict set values $clock $value }
  }
  return $values
}

proc output_values {port edge} {
  set values {}
  set startpoints [get_fanin -flat -startpoints_only -to $port]
  if {![llength $startpoints]} { return {} }
  set to [expr {$edge eq "rise" ? "-rise_to" : "-fall_to"}]
  set limit 100
  set ends [find_timing_paths -from $startpoints $to $port -path_delay max -group_path_count $limit -endpoint_path_count $limit]
  if {[llength $ends] >= $limit} { error "check views: over $limit paths reach $port" }
  foreach end $ends {
    set clock [get_name [get_property $end startpoint_clock]]
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    if {![dict exists $values $clock] || $arrival > [dict get $values $clock]} { dict set values $clock $arrival }
  }
  return $values
}

# Comparison
set rows {}
set failures {}
set worst {0 ""}
set compared 0
set visited {}
proc compare {port clock type edge view flat} {
  upvar #0 rows rows failures failures worst worst compared compared visited visited
  incr compared
  dict set visited [list $port $clock $type] 1
  set difference [expr {$view eq "" || $flat eq "" ? "" : $view - $flat}]
  set row [format "%-22s %-8s %-19s %-5s %9s %9s %8s" $port $clock $type $edge \
    [expr {$view eq "" ? "-" : [format %.1f $view]}] [expr {$flat eq "" ? "-" : [format %.1f $flat]}] \
    [expr {$difference eq "" ? "missing" : [format %+.1f $difference]}]]
  if {$difference eq "" || abs($difference) > $::tolerance} {
    lappend failures $row
  }
  if {$difference ne "" && abs($difference) > abs([lindex $worst 0])} { set worst [list $difference $row] }
  lappend rows $row
}

foreach port [lsort [lmap port $data_inputs { get_full_name $port }]] {
  foreach edge {rise fall} {
    foreach {side type} {max setup_rising min hold_rising} {
      set flat [input_values [get_ports $port] $side $edge]
      foreach clock $clocks {
        set key [list $port $clock $type]
        set view ""
        if {[dict exists $arcs $key $edge]} { set view [table_value [dict get $arcs $key $edge] 0] }
        set value [expr {[dict exists $flat $clock] ? [dict get $flat $clock] : ""}]
        if {$view eq "" && $value eq ""} continue
        compare $port $clock $type $edge $view $value
      }
    }
  }
}
foreach port [lsort [lmap port [all_outputs] { get_full_name $port }]] {
  foreach edge {rise fall} {
    set flat [output_values [get_ports $port] $edge]
    foreach clock $clocks {
      set key [list $port $clock rising_edge]
      set view ""
      if {[dict exists $arcs $key $edge]} {
        set view [table_value [dict get $arcs $key $edge] [expr {[dict get $pin_capacitance $port] + $view_load}]]
      }
      set value [expr {[dict exists $flat $clock] ? [dict get $flat $clock] : ""}]
      if {$view eq "" && $value eq ""} continue
      compare $port $clock rising_edge $edge $view $value
    }
  }
}

# Clock insertion delay, to the earliest and the latest register
foreach clock $clocks {
  set pins [all_registers -clock $clock -clock_pins]
  if {![llength $pins]} { error "check views: no register on $clock" }
  foreach edge {rise fall} {
    set edge_time [expr {$edge eq "rise" ? 0 : $period / 2}]
    set early {}
    set late {}
    foreach pin $pins {
      lappend early [expr {[get_property $pin arrival_min_$edge] - $edge_time}]
      lappend late [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
    }
    foreach {type values function} [list min_clock_tree_path $early min max_clock_tree_path $late max] {
      set key [list $clock "" $type]
      set view [expr {[dict exists $arcs $key $edge] ? [table_value [dict get $arcs $key $edge] 0] : ""}]
      compare $clock "" $type $edge $view [tcl::mathfunc::$function {*}$values]
    }
  }
}

# Every arc of the view is compared
dict for {key timing} $arcs {
  if {![dict exists $visited $key]} { lappend failures "view arc $key has no flat counterpart" }
}

# Report
set file $report_dir/check_views_$corner.txt
set handle [open $file w]
puts $handle "$view_file against flat timing of $top_netlist and $tile_netlist ([llength $tiles] instances) at $corner"
puts $handle "arcs compared: $compared, tolerance $tolerance ps, outside it: [llength $failures]"
puts $handle "largest difference: [format %+.1f [lindex $worst 0]] ps"
puts $handle ""
puts $handle [format "%-22s %-8s %-19s %-5s %9s %9s %8s" port clock arc edge view flat "view-flat"]
foreach row $rows { puts $handle $row }
close $handle

puts "[llength $failures] of $compared arcs outside $tolerance ps"
foreach row [lrange $failures 0 19] { puts $row }
if {[llength $failures]} {
  puts "check views $corner: FAIL ([llength $failures] arcs, largest [format %+.1f [lindex $worst 0]] ps)"
  exit 1
}
puts "check views $corner: PASS (largest difference [format %+.1f [lindex $worst 0]] ps)"
