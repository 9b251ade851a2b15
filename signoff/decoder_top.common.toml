# decoder_top's tile views, modes, crossings and scan, shared by the release and its ECOs

[[macro]]
name = "decoder_tile"
lef = "build/decoder_tile/decoder_tile.lef"
gds = "build/decoder_tile/final.gds"
lib = { slow = "build/decoder_tile/decoder_tile_SS.lib", typical = "build/decoder_tile/decoder_tile_TT.lib", fast = "build/decoder_tile/decoder_tile_FF.lib" }
report = "build/signoff/decoder_tile/report.json"

[[mode]]
name = "func"
sdc = ["constraints/decoder_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/decoder_top.sdc"]

# Crossings
# Synthesis names some of the register port's flip-flops after the nets
# they drive: the captured write data is counter_data and the low address
# bits are counter_index.
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside pins that set their two-flop synchronizers asynchronously and are released through them; each synchronizer output is registered once on its own clock before any clear reads it, so assertion and release both reach every register of the domain at one edge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "the same two-flop synchronizers, which are left out of scan; both resets are held inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["registers.request_reg"]
reason = "the registered csr_req level crosses into clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["registers.done_reg"]
reason = "the done level crosses back into reg_clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["registers.request_write_reg", "registers.request_address[*]_reg", "counter_index[*]_reg", "counter_data[*]_reg"]
reason = "loaded on reg_clk at the edge on which the request is accepted and held until the next acceptance; the core reads them only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["registers.read_hold[*]_reg"]
reason = "loaded at a service, before done rises, and held until the next service, through reg_rst_n too; read into csr_rdata only when the synchronized done rises"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop but the synchronizers for its scan twin and stitches the top's four chains after placement"

# Port budgets in the mode that the specification's budgets leave out. In
# func the scan ports hold a quarter cycle each way; in shift the functional
# ports keep their func budgets, which are tighter than the scan ports' own.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["tx_in_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["tx_out_*"]
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["csr_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
