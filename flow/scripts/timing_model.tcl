# Liberty view of the finished level at one corner (VIEW_CORNER: SS, TT or FF)
#
# Each corner gets a session of its own, since with several corners loaded
# every view takes the slow corner's clock-to-output. flow_timing_model has
# the SDC put a fixed transition on the inputs instead of its driving cell,
# whose delay the model would otherwise count into every arc.
source flow/scripts/settings.tcl

set corner $::env(VIEW_CORNER)
source $platform/liberty_suppressions.tcl
define_corners $corner
foreach lib [concat [kit_libs $corner] [level_libs $corner]] { read_liberty -corner $corner $lib }
read_db $out/final.odb
setup_design
set ::clock_tree_built 1
set ::flow_timing_model 1
read_constraints
read_spef -corner $corner $out/final.spef

# The top adds its own source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
