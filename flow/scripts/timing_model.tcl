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
write_timing_model -scene $corner -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib
