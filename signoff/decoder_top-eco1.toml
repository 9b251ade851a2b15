include = ["signoff/decoder_top.limits.toml", "signoff/decoder_top.common.toml", "$frozen"]
name = "decoder_top-eco1"
design = "build/eco1/design.json"
patience = 4

# ECO 1, the erasure mask, on the routed top of release 1.0.1. The design
# description, RTL and bench are the patched copy that make eco1-source
# writes, and the equivalence reference is that copy's synthesis.
[vars]
start = "build/decoder_top"
layout = "build/decoder_top-eco1"
# The cells that the edit removes, as [frozen] exceptions. The committed list
# is that of the recorded build; make eco1-signoff passes the list that the
# edit wrote for the build at hand (-D frozen=...), since the base flow's
# repair buffers are named differently in two clean builds of the top.
frozen = "signoff/decoder_top-eco1.frozen.toml"

[files]
synth = "build/eco1/synth/1_synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

[frozen]
start = "$start/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# Size of the change, from its estimate before the first run (the
# specification's section on ECO 1)
[[goal]]
figure = "cells_added"
max = 900

[[goal]]
figure = "nets_rerouted"
max = 2000
