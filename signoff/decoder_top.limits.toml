# Decoder top: sixteen tiles, spine pipelines, erasure counters and register port
kind = "block"
kit = "asap7"
cells = 24000                      # ceiling: twice the planned 12,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["tx_in_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["tx_out_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput on the sustained workload (19 valid words in every 20)
[[goal]]
figure = "bench_throughput_gbaud"
min = 121.4

# Latency from input port register to output port register, one cycle more per two steps beyond 16
[[goal]]
figure = "latency_at_planned_depth"
value = "bench_latency_cycles - (bench_survivor_steps - 16) / 2"
max = 24

# Outline at RTL freeze: sixteen tiles, channels of at most 12 um and the spine (about 700 x 204 um, 3.5:1)
[[goal]]
figure = "die_area_um2"
max = 146000
