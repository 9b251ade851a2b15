# decoder_tile floorplan and scan targets, read by scripts/check_floorplan.tcl

# Placed utilization (cells and taps over the core)
set expect_utilization {0.50 0.70}

# Signal pins: edge, half (middle: within 1 um of the centre) and layer of each port group
set expect_pins {
  {clk                south middle M5}
  {rst                south west   M5}
  {in_*               south west   M5}
  {scan_en            south west   M5}
  {scan_in*           south west   M5}
  {out_*              south east   M5}
  {scan_out*          south east   M5}
}

# Buses whose bits run west to east in index order
set expect_bus_order {in_symbols out_data out_reliability}

# Supply pins and routing
set expect_supply_pin_layer M5
set expect_top_signal_layer M5

# Scan
set expect_chains 2
set expect_chain_max 1500

# Threshold flavors
set expect_slvt_max 0.25
