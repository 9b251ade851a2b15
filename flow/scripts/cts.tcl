# Clock tree, then the port budgets against the built tree and timing repair
source flow/scripts/settings.tcl

load_stage $out/4_place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Tree
# A level with a designed clock structure builds it in its clock_tree hook.
if {[file exists $level_dir/clock_tree.tcl]} {
  run_hook clock_tree
} else {
  clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets
}
detailed_placement {*}$detail_place_args

# Port delays now count from the mean clock arrival at the registers
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -setup -corner SS
report_clock_skew -hold -corner FF

# Repair
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin
repair_hold
run_hook cts
detailed_placement {*}$detail_place_args
check_placement -verbose
estimate_parasitics -placement

global_connect
check_supply_pins

save_stage 5_cts
report_stage 5_cts
