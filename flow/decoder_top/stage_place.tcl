# decoder_top placement: scan stitching, global placement in the regions, repair, legalization
source flow/scripts/settings.tcl
source $level_dir/scan.tcl

load_stage $out/3_pdn.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Scan chains
# A quick placement without timing gives the flops their locations, and the
# chains are stitched along them before the real placement.
global_placement -density $place_density
place_transit
scan_stitch_top 4.32 $out/scan_chains.txt

# Global placement
# The regions already hold every spine register where the data flow wants
# it, so the placer runs without its timing mode, whose in-loop rebuffering
# stopped on the long port nets (RSZ-2008). Repair follows below.
global_placement -density $place_density
place_transit
estimate_parasitics -placement

# Repair
# Gain-based buffering builds trees on the reset and scan enable nets, each
# with about a thousand loads along the spine. Plain slew repair strung
# them into chains of forty buffers.
buffer_ports
repair_design -buffer_gain 4.0
repair_timing -setup
join_channels
join_fences {input_port output_port}
join_groups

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
