# Detailed routing
source flow/scripts/settings.tcl

set ::clock_tree_built 1
load_stage $out/6_grt.odb
if {![grt::have_routes]} { error "route: the database holds no global routes" }
file mkdir $out/reports

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1
run_hook route

save_stage 7_route
