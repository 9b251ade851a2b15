# Placement-stage abstract and timing view of a level, for the top's floorplan check in CI only
#
# The outline and pins are fixed at the floorplan, so they equal the finished
# abstract's. Its blockages stop short of the routed ones, and the timing
# view rests on placement estimates, so neither serves anything but the check.
source flow/scripts/settings.tcl

set database $::env(DB)
set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)
file mkdir $views

source $platform/liberty_suppressions.tcl
define_corners $corner
foreach lib [concat [kit_libs $corner] [level_libs $corner]] { read_liberty -corner $corner $lib }
read_db $database
setup_design
set ::clock_tree_built 1
set ::flow_timing_model 1
read_constraints
estimate_parasitics -placement

# Abstract, once
if {$corner eq "SS"} { write_abstract_lef -bloat_occupied_layers $views/$top.lef }

# Timing view
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
