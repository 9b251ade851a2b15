# Power grid
source flow/scripts/settings.tcl

read_db $out/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Grid
if {![file exists $level_dir/grid.tcl]} { error "pdn: $level_dir/grid.tcl defines no grid" }
run_hook grid
pdngen

# Checks
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
run_hook grid_ir

save_stage 3_pdn
