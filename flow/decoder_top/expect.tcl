# decoder_top floorplan and scan targets, read by scripts/check_floorplan.tcl

# Placed utilization (cells, taps and tiles over the core)
set expect_utilization {0.55 0.70}

# Signal pins: edge, half and layer of each port group, first match wins.
# Even bits of the spine buses are on M4 and odd bits on M6.
set expect_pins {
  {clk                 north middle M7}
  {reg_clk             north west   M7}
  {reg_rst_n           north west   M7}
  {csr_*               north west   M7}
  {rst_n               north east   M7}
  {scan_*              north east   M7}
  {in_valid            west  west   M4}
  {in_symbols*[02468]] west  west   M4}
  {in_symbols*         west  west   M6}
  {out_valid           east  east   M4}
  {out_*[02468]]       east  east   M4}
  {out_*               east  east   M6}
  {tx_out_*            west  west   M6}
  {tx_in_*             east  east   M6}
}

# The edge buses run north to south, so no bus is held to a west-to-east order
set expect_bus_order {}

# Supply pins and routing
set expect_supply_pin_layer M9
set expect_top_signal_layer M7

# Scan: chains 0 to 31 pass through the tiles, 32 to 34 hold the core flops
# and 35 the reg_clk flops
set expect_chains 36
set expect_chain_max 1500
set expect_own_chains {32 33 34 35}
set expect_tile_chains 32

# Threshold flavors
set expect_slvt_max 0.25

# Tiles: two rows of eight, north row R0 and south row MX, with their pin
# edges towards the spine, channels and the spine's height in um
set expect_tile_master decoder_tile
set expect_tile_count 16
set expect_tile_orientation {north R0 south MX}
set expect_channel_max 12.0
set expect_spine_min 52.0
set expect_tile_halo 1.0
