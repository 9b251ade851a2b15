# decoder_top implementation settings

set sdc_file constraints/decoder_top.sdc

# Tile views from the tile's own flow
set tile_master decoder_tile
set tile_instance {stream\[%d\].tile}
set tile_views build/decoder_tile
if {[info exists ::env(TILE_VIEWS)]} { set tile_views $::env(TILE_VIEWS) }
set tile_lef $tile_views/decoder_tile.lef
set tile_libs [dict create SS $tile_views/decoder_tile_SS.lib TT $tile_views/decoder_tile_TT.lib FF $tile_views/decoder_tile_FF.lib]

# Synthesis
set vt_flavors {LVT}
set synth_period_ps 1000

# Floorplan
set tile_columns 8
set channel_width 10.0
set spine_height 52.0
set edge_margin 5.0
set edge_margin_x 10.0
set core_margin 1.08
set tile_halo 1.0
set pin_layers_spine {M4 M6}
set pin_layer_transit M6
set pin_layer_north M7

# Placement regions, in the spine
set region_density 0.35
set column_band 8.0
set counter_position 0.75
set counter_density 0.2
set port_density 0.2
set register_port_band 16.0
# North-row channels of the transit stages, by the tile column west of each
set transit_channel_a 4
set transit_channel_b 2
set transit_repeater_cell BUFx4f_ASAP7_75t_L

# Power grid
set rail_width 0.018
set strap_width_m6 0.288
set strap_spacing_m6 0.096
set strap_pitch_m6 4.32
set strap_width_m7 0.544
set strap_spacing_m7 0.256
# Inside the pins' escape at both ends, where the stacks of a pair at 0.5 um
# shorted with the input wires on M3
set edge_strap_inset 3.0
set mesh_width 1.6
set mesh_spacing 1.6
set mesh_pitch 10.8
# Power of each tile in the drop analysis at the grid stage: the tile's
# workload power from its sign-off run
set tile_power_mw 15.6

# Scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_core_chains {32 33 34}
set scan_host_chain 35

# Placement
# The spine holds about a tenth of its area in cells. At 0.55 the placer
# packed the counters' adders to 58% beside their fence and the west end's
# buffers to 48%, where the first detailed routing pass left 14,000 of its
# 18,800 markers.
set place_density 0.30
# Repeaters on the transit bus land over the north row's tiles, and the
# nearest free site can be a channel 40 um away
set detail_place_args {-max_displacement {1000 200}}

# Clock tree
set clock_trunk_cell BUFx16f_ASAP7_75t_L
set clock_tap_cell BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_delay_cell BUFx2_ASAP7_75t_L
# Buffers beside each tile's clock pin and scan pins (clock_tree hook)
set clock_tile_cell BUFx4_ASAP7_75t_L
set tile_scan_input_buffer BUFx2_ASAP7_75t_L
set tile_scan_output_buffer BUFx4_ASAP7_75t_L
# The tile's scan_en pin carries 49.4 fF (its Liberty view)
set tile_scan_enable_buffer BUFx16f_ASAP7_75t_L
set clock_balance_step 20.0
set clock_balance_rounds 16
set hold_margin 10
# The input ports' hold budget counts from the mean clock arrival, and 5%
# of derate on each side of a 300 ps tree leaves every input about 40 ps
# short at FF. Four or five BUFx2 an input made 4,100 hold buffers, so hold
# repair may use the kit's delay cells.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Setup margin of the repairs after the tree and at global route
set setup_margin 20
# Slew and capacitance margin of the repair at global route, in percent:
# 39 long spine nets came out over the slew limit after extraction.
set slew_margin 20

# Routing
set signal_layers M2-M7
# The spine is crowded only at its west end, where the input pins, the input
# port registers and their hold buffers meet: the tile's 0.25 left 93 gcells
# over there after the clock tree, and 0.15 none.
set layer_adjustment 0.15
# A level may cut some layers further (layer_adjustments). M2 at 0.5 on the
# top, to move the spine's long wires off the pin layer, left global route
# removing overflow after 22 extra iterations, so the top keeps one value.
set clock_layers M4-M7
set clock_wire_layer M5
