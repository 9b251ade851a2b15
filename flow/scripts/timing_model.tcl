# Liberty view of a level at one corner (VIEW_CORNER: SS, TT or FF)
#
# VIEW_SOURCE names the database: final (default), with the extracted SPEF,
# or 6_grt, with parasitics estimated from a global route of the same
# settings as the stage's. The second is the early view, written into
# OUT/early, that lets the top start while the tile is routed.
#
# Each corner gets a session of its own, since with several corners loaded
# every view takes the slow corner's clock-to-output. flow_timing_model has
# the SDC put a fixed transition on the inputs instead of its driving cell,
# whose delay the model would otherwise count into every arc.
source flow/scripts/settings.tcl

set corner $::env(VIEW_CORNER)
set view_source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "final"}]
set view_dir [expr {$view_source eq "final" ? $out : "$out/early"}]
file mkdir $view_dir

source $platform/liberty_suppressions.tcl
define_corners $corner
foreach lib [concat [kit_libs $corner] [level_libs $corner]] { read_liberty -corner $corner $lib }
read_db $out/$view_source.odb
setup_design
set ::clock_tree_built 1
set ::flow_timing_model 1
read_constraints
if {$view_source eq "final"} {
  read_spef -corner $corner $out/final.spef
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_layer_adjustments
  pin_access
  global_route
  estimate_parasitics -global_routing
}

# The top adds its own source latency
set_clock_latency -source 0 [all_clocks]
set view_file $view_dir/${top}_$corner.lib
write_timing_model -scene $corner -library_name ${top}_$corner -cell_name $top $view_file

# Insertion delay of each clock
# The writer counts a macro's clock pin as a register, so the earliest
# arrival of a clock that reaches the tiles was the tiles' clock pins
# (230.5 ps at SS on run 35, where the flat earliest register is at 438.0
# ps). Each clock's min and max_clock_tree_path become the earliest and
# latest arrival over its registers and over its macros' pins plus the
# macros' own clock tree paths from their views. A clock without macros
# keeps the writer's values, and the method must give them within 1 ps.
set clock_path_pattern {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([0-9.]+)"\)}
set table_pattern {cell_EDGE\(scalar\) \{\s*values\("([0-9.]+)"\)}
proc liberty_clock_paths {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set paths {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp [string map [list TYPE $type] $::clock_path_pattern] $text -> rise fall]} {
      error "timing model: no $type in $file"
    }
    dict set paths $type rise $rise
    dict set paths $type fall $fall
  }
  return $paths
}

set block [ord::get_db_block]
set macro_paths {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [dict exists $macro_paths [$master getName]]} continue
  if {![info exists tile_libs] || [$master getName] ne $tile_master} { error "timing model: no view of macro [$master getName]" }
  dict set macro_paths [$master getName] [liberty_clock_paths [dict get $tile_libs $corner]]
}

# The writer times at nominal delays, without the SDC's derates
foreach side {early late} {
  foreach kind {cell_delay net_delay} { set_timing_derate -$side 1.0 -$kind }
}
set handle [open $view_file]
set text [read $handle]
close $handle
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    foreach edge {rise fall} {
      set edge_time [expr {$edge eq "rise" ? 0 : $period / 2}]
      set early [expr {[get_property $pin arrival_min_$edge] - $edge_time}]
      set late [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
      if {[$master isBlock]} {
        set paths [dict get $macro_paths [$master getName]]
        set early [expr {$early + [dict get $paths min_clock_tree_path $edge]}]
        set late [expr {$late + [dict get $paths max_clock_tree_path $edge]}]
        dict set found macro 1
      }
      dict lappend found min_clock_tree_path,$edge $early
      dict lappend found max_clock_tree_path,$edge $late
    }
  }
  if {![dict exists $found min_clock_tree_path,rise]} continue
  # The pin group of the clock port, and in it each path's two tables
  set start [string first [format {pin("%s")} $port] $text]
  if {$start < 0} { error "timing model: no pin $port in $view_file" }
  foreach type {min_clock_tree_path max_clock_tree_path} function {min max} {
    set at [string first "timing_type : $type;" $text $start]
    if {$at < 0} { error "timing model: no $type on $port in $view_file" }
    foreach edge {rise fall} {
      set value [tcl::mathfunc::$function {*}[dict get $found $type,$edge]]
      if {![regexp -start $at -indices [string map [list EDGE $edge] $table_pattern] $text -> range]} {
        error "timing model: no cell_$edge of $type on $port"
      }
      lassign $range first last
      set written [string range $text $first $last]
      puts [format "timing model: %s %s %s written %.1f ps, from registers and macros %.1f ps" $port $type $edge $written $value]
      if {![dict exists $found macro]} {
        if {abs($written - $value) > 1.0} { error "timing model: $port $type $edge differs from the writer's on a clock without macros" }
        continue
      }
      set text [string replace $text $first $last [format %.5f $value]]
    }
  }
}
set handle [open $view_file w]
puts -nonewline $handle $text
close $handle
