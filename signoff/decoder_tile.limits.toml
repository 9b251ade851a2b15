# Decoder tile: one stream, hardened once and placed sixteen times
kind = "block"
kit = "asap7"
cells = 44000                      # ceiling: twice the planned 22,000 cells of one tile

[limits]
ir_drop_pct = 1.0                  # the tile's share of the 3% static drop per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: the tile's cells at 52% starting utilization (78.2 x 69.1 um)
[[goal]]
figure = "die_area_um2"
max = 5500
