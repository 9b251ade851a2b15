# Placement: scan stitching, timing-driven global placement, repair, legalization
source flow/scripts/settings.tcl
source flow/scripts/scan.tcl

load_stage $out/3_pdn.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Scan chains
# A quick placement without timing gives the flops their locations, and the
# chains are then stitched along them before the real placement.
global_placement -skip_io -density $place_density
scan_stitch $scan_chains 2.16 $out/scan_chains.txt

# Scan enable tree, ahead of the timing-driven placement and its buffering
if {[info exists scan_enable_cells]} { scan_enable_tree $scan_enable_cells $scan_enable_loads }

# Global placement
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# Electrical repair
buffer_ports
repair_design
detailed_placement {*}$detail_place_args
estimate_parasitics -placement

# Setup repair
repair_timing -setup -skip_last_gasp
run_hook place

# Legalization
detailed_placement {*}$detail_place_args
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Checks
global_connect
check_supply_pins
if {![check_setup -verbose]} { error "place: check_setup found unconstrained or unclocked timing" }

save_stage 4_place
write_def $out/4_place.def
report_stage 4_place
