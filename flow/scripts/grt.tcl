# Global routing, with repair on routed parasitics
source flow/scripts/settings.tcl

set ::clock_tree_built 1
load_stage $out/5_cts.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_layer_adjustments
file mkdir $out/reports

# Route
pin_access
global_route -verbose -congestion_report_file $out/reports/congestion.rpt
estimate_parasitics -global_routing

# Electrical repair
# Each repair is legalized and its nets rerouted incrementally, since the
# resizer itself must not run inside an incremental routing session.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
run_hook grt_design
global_route -start_incremental
detailed_placement {*}$detail_place_args
global_route -end_incremental
estimate_parasitics -global_routing

# Timing repair
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin
repair_hold
run_hook grt
global_route -start_incremental
detailed_placement {*}$detail_place_args
global_route -end_incremental -verbose -congestion_report_file $out/reports/congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing

global_connect
check_supply_pins

save_stage 6_grt
report_stage 6_grt
