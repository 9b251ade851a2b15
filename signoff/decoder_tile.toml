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

# Some survivor bits hold a constant, or the value of another row's bit,
# once the store has advanced. Column 0 loads each row's own state bits t0
# and t2, which are 1 in half the rows. Column 1's copy of t2 comes from the
# predecessor's column 0 after an exchange and from the row's own after an
# identity step: 1 in rows 5 and 7 either way, and in row 3 the same as
# another row's. Synthesis folds or merges them, and nothing resets them in
# the RTL, so they have no partner in the netlist.
[[retimed]]
registers = ["store.column_store[0].entries[28]", "store.column_store[0].entries[42]",
  "store.column_store[0].entries[63]", "store.column_store[0].entries[77]",
  "store.column_store[0].entries[84]", "store.column_store[0].entries[98]",
  "store.column_store[1].entries[49]", "store.column_store[1].entries[77]",
  "store.column_store[1].entries[105]"]
reason = "survivor bits that are constant, or equal to another row's, after the first store advance, folded or merged by synthesis"
