include = "signoff/decoder_tile.limits.toml"
design = "designs/decoder_tile.json"

# The tile's build folder
[vars]
build = "build/decoder_tile"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/decoder_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/decoder_tile.sdc"]

# Port budgets of the tile's own boundary, half a cycle each way
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for its scan twin and stitches the two chains after placement"

# Two survivor bits hold a constant once the store has advanced: column 1's
# copy of a row's newest decoded bit is the row's own state bit t0 after an
# exchange and t2 after an identity step, and both are 1 in rows 5 and 7.
# Synthesis folds them, and nothing resets them in the RTL, so they have no
# partner in the netlist.
[[retimed]]
registers = ["store.column_store[1].entries[117]", "store.column_store[1].entries[161]"]
reason = "survivor bits that are constant 1 after the first store advance, folded by synthesis"
