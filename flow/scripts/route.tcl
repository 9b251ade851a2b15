# Detailed routing
source flow/scripts/settings.tcl

set ::clock_tree_built 1
load_stage $out/6_grt.odb
if {![grt::have_routes]} { error "route: the database holds no global routes" }
file mkdir $out/reports

set_routing_layers -signal $signal_layers -clock $clock_layers
set route_args {}
if {[info exists route_end_iteration]} { lappend route_args -droute_end_iter $route_end_iteration }
# The marker report is also written every fourth pass, so a long route can be
# read while it runs.
detailed_route -output_drc $out/reports/route_drc.rpt -drc_report_iter_step 4 -verbose 1 {*}$route_args
run_hook route

save_stage 7_route
