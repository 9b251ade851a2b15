# decoder_tile implementation settings

set sdc_file constraints/decoder_tile.sdc

# Synthesis
set vt_flavors {LVT RVT}
set synth_period_ps 1000

# Floorplan
set utilization 0.52
set aspect_width 75.0
set aspect_height 66.0
set core_margin 1.08
set pin_layer M5

# Power grid
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.7
set strap_offset 1.35

# Scan
set scan_chains 2
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_cells {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set scan_enable_loads 16

# Placement
set place_density 0.62

# Clock tree and repair
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set hold_margin 10
# Setup margin of the repairs after the tree and at global route. The
# first routed tile lost 33 ps from global route to extraction on the
# store's select nets and missed by 11 ps.
set setup_margin 40
# Slew and capacitance margin of the repair at global route, in percent.
# The routed scan enable came out 12% over the slew limit that global
# route's estimate had met.
set slew_margin 20

# Add-compare-select path-metric registers, reported as a loop of their own
set loop_registers {path_metric*_reg}

# Routing
set signal_layers M2-M5
set clock_layers M4-M5
set clock_wire_layer M5
set layer_adjustment 0.25
