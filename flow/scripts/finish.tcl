# Fill, extraction and the final database, DEF and netlist
source flow/scripts/settings.tcl

set ::clock_tree_built 1
load_stage $out/8_eco.odb

# Fill
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_pins

# The database and DEF are written before extraction, which drops the
# router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef -corner SS $out/final.spef
read_spef -corner FF $out/final.spef
report_stage final

# Static IR drop at SS with the default activity, fed over the supply pins
run_hook finish
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner SS -source_type FULL -voltage_file $out/reports/ir_$net.csv
}
report_power -corner SS
