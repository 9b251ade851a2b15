include = ["signoff/decoder_top.limits.toml", "signoff/decoder_top.common.toml"]
design = "design.json"
patience = 4

# The top's build folder, and the folder of its layout; make grid-drc
# points the layout at the grid stage alone
[vars]
build = "build/decoder_top"
layout = "build/decoder_top"

[files]
synth = "$build/1_synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"
