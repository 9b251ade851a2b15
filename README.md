# Valbonne-VD

Valbonne-VD is the soft-decision trellis-coded PAM4 inner decoder of one 200G
receive lane, on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Every cycle it takes a
word of 128 six-bit soft symbols with a valid bit and hands the outer
Reed-Solomon decoder 32 decoded steps: 224 data bits, 128 reliability bits and
32 erasure flags. Sixteen copies of one hardened tile (`decoder_tile`) each
decode one interleaved stream of an 8-state, rate-7/8 trellis code at two
steps per cycle, with radix-4 add-compare-select on 8-bit modulo path metrics
and a 24-step register-exchange survivor store. The control top
(`decoder_top`) holds the input and output pipelines, the erasure threshold
and counters, a request-and-acknowledge register port on its own clock, and a
two-stage transit pipeline for the transmit direction.

![decoder_top after placement: sixteen tiles around the spine](doc/images/decoder_top_placed.png)

The design is **not signed off yet**. The tile gives SIGNOFF PASS in a whole
`signoff` run (figures in runs/signoff.csv); the top is placed but not yet
routed, and has had no whole run.

## Targets and results

| target | specification | measured | where |
|---|---|---|---|
| clock, tile | 1.0 GHz at SS, hold at FF, 5% OCV | setup +118 ps, hold +8 ps after extraction | tile `signoff run`, runs/signoff.csv |
| add-compare-select loop, tile | no negative slack | +171 ps worst, path metric to path metric | tile flow report build/decoder_tile/reports/final.txt |
| clock, top (own logic, placed) | 1.0 GHz at SS | setup +14.8 ps, hold -18.5 ps before the clock tree | top placement report |
| throughput | at least 121.4 GBd | 121.6 GBd | bench `test=workload` |
| latency at the planned depth | at most 24 cycles | 22 at 24 steps, 18 against the plan's depth | bench `test=workload` |
| tile cells | planned 22,000 | 18,672 (synthesis) | runs/01_first_synthesis.rst |
| top cells (own logic) | planned 12,000 | 12,176 (synthesis) | top synthesis statistics |
| SLVT share | at most 25% per level | 0% in the tile | scripts/check_floorplan.tcl |
| static IR drop | tile 1%, top 2% | tile passes `ir` | tile `signoff run` |
| tile DRC and LVS | clean | `drc` and `lvs` pass | tile `signoff run` |

## Using it

The project needs these tools on the path: `signoff` (the sign-off command,
which judges everything built here), `yosys` with `read_slang`, `openroad`,
`verilator`, `klayout`, `jq` and GNU make, and the ASAP7 platform under
`$FLOW_HOME`.

The test command, which CI runs, is

    make ci

It runs the bench, coverage and mutants on the RTL, takes the tile through
placement with its floorplan and scan check, and runs `signoff run --early` on
the placed tile and on the top's synthesized netlist.

The flow runs one stage a target, each saving a database under
build/LEVEL/:

    make synth floorplan pdn place cts grt route finish gds views LEVEL=decoder_tile
    signoff run signoff/decoder_tile.toml

The top is built by its own stage scripts in flow/decoder_top/, on the tile's
views.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| model/ | the reference model, a SystemVerilog package |
| tb/ | the top-level testbench |
| constraints/ | SDC for both levels, func and shift modes |
| flow/ | Yosys and OpenROAD stage scripts and each level's settings |
| scripts/ | own checks (floorplan and scan targets) |
| signoff/ | sign-off configurations and the locked limits |
| doc/ | specification, interface, design review |
| runs/ | run table and records |

## Testbench

The self-checking bench drives `decoder_top` and compares every output bit in
every cycle with the model. Its runs are `test=workload` (19 valid words in
20, noisy symbols), `test=full_rate`, `test=idle` (idle words at every
position, bursts, a stopped stream), `test=extreme` (-32 and +31, metric
wrap), `test=registers`, `test=core_reset`, `test=reg_reset`,
`test=core_reset_csr` (rst_n in each cycle of a read) and `test=both_resets`
(from a random start). The tile is tested where it stands, through the top's
bench.

## Open items

- The top has no clock tree, routing or GDS yet, and no whole `signoff` run.
  Its hold misses at placement (-18.5 ps) are left to repair after the tree.
- Own checks still to write: the scan shift simulation through every chain,
  the four-state Icarus simulation of control outputs after reset, flat
  timing across the hierarchy, and the per-instance add-compare-select loop
  report.
- Three mutants survive at the tile (the bars pass). Two are enables and a
  reset that no legal stimulus can observe: the best-state enable, since the
  metrics hold on idle words, and the tag reset, since the store drains while
  a reset of the minimum length lasts. The third is a path-metric bit in the
  best-state compare; with a 24-step store the survivor paths have nearly
  always merged, so the best-state choice rarely changes an output. A bench
  run that ends words inside short windows is the next test for it.
