# Valbonne-VD

Valbonne-VD is the soft-decision trellis-coded PAM4 inner decoder of one 200G
receive lane, on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Every cycle it takes a
word of 128 six-bit soft symbols with a valid bit and hands the outer
Reed-Solomon decoder 32 decoded steps: 224 data bits, 128 reliability bits and
32 erasure flags. Sixteen copies of one hardened tile (`decoder_tile`) each
decode one interleaved stream of an 8-state, rate-7/8 trellis code at two
steps per cycle, with radix-4 add-compare-select on 8-bit modulo path metrics
and a 24-step register-exchange survivor store. The control top
(`decoder_top`) holds the input and output pipelines, the erasure threshold,
mask and counters, a request-and-acknowledge register port on its own clock,
and a two-stage transit pipeline for the transmit direction.

![decoder_top of run 81, drawn from its merged GDS](doc/images/decoder_top_routed_run81.png)

The routed top of release 1.2 (run 81) on its 718.8 x 201.4 um die, drawn
from the merged GDS by `make picture`. The sixteen tiles stand in two rows
on either side of the spine.

## Releases

| release | commit | build | result |
|---|---|---|---|
| 1.0.1 | 9510277 (tag `release-1.0.1`) | run 57, `make signoff` in a clean checkout | SIGNOFF PASS at both levels, every own check passed; `--release` passes (runs 58, 59) |
| 1.1 (ECO 1) | 54d32b8 (tag `release-1.1`) | run 80, `make signoff` in a clean checkout | SIGNOFF PASS for decoder_tile, decoder_top and decoder_top-eco1, every own check passed |
| 1.2 | b808892 (tag `release-1.2`) | run 81, `make signoff` in a clean checkout, with the `--record` and `--release` runs 82 to 84 on its build | `--release` gives SIGNOFF PASS for decoder_tile (28 checks) and decoder_top (30, lock and record included); every own check passed. Run 81's own `make signoff` failed two steps, the top's record (recorded again in run 83) and the reset-skew recipe (0b12e82), so no one `make signoff` passed every step there. Run 85, a clean `make signoff` at b2c985e, whose layout, sign-off and check inputs are release 1.2's, passed every step on another layout of the top, and its `--release` runs 86 and 87 pass (runs/26_clean_build_1_2.rst). Run 92 at dba4ec0, whose bench holds each acknowledge to its exact edge, passed every step with run 85's layout, and its `--release` runs 93 and 94 pass (runs/28_clean_build_exact_ack.rst); release 1.2 stays on run 81's build |

Releases 1.0.1 and 1.1 have a fault in the register port's reset. Their
port reset synchronizers drive the synchronous clears directly, so with
skew on those nets a fall of `reg_rst_n` just before a clock edge can reach
some of the port's registers at that edge and the rest one edge later. A
served counter read or load that the host still holds can then be served a
second time, and `csr_ack` can rise with `csr_rdata` cleared. Release 1.2
registers each synchronizer's output once on its own clock before it
reaches any clear, and its register port takes `reg_rst_n` one edge later
each way (interface, Register port reset alone).

Release 1.2 is a new layout of the top, with ERASE_MASK in the sources. The
tile is release 1.0.1's, byte for byte. Release 1.1 made the mask as a
functional ECO on release 1.0.1's routed top. eco/ and
signoff/decoder_top-eco1*.toml keep that ECO's patch, scripts, make targets
and sign-off configuration; they run at commit 54d32b8 (tag `release-1.1`)
and are not part of the build or CI.

The top's routed database is not the same in every clean build, because the
detailed placer's mirroring step turns one to three near-tie flip-flops
either way from one OpenROAD session to the next. Each clean build signs off
on its own database, and runs/README.rst gives the figures of each.

## Targets and results

Release 1.2, all figures from run 81's build (runs/25_release_1_2.rst).
The top's `--release` run 84 gave the same figures as run 81's own sign-off
run. The last column names the report in that build folder.

| target | specification | run 81 | report |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks (runs 81 and 82, `--release`) | signoff/decoder_tile/report.json |
| top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks, lock and record included (run 84, `--release`) | signoff/decoder_top_release/report.json |
| clock, tile | 1.0 GHz at SS, hold at FF, 5% OCV | setup +58.8 ps, hold +8.1 ps | signoff/decoder_tile/report.json |
| clock, top | 1.0 GHz at SS, hold at FF, 5% OCV | setup +28.2 ps (tx_out_data[141]), hold +7.6 ps | signoff/decoder_top/report.json |
| flat timing, both levels | func and shift at SS and FF | setup +27.3 ps, hold +19.7 ps at SS and +6.3 ps at FF | flat/flat_*.txt |
| add-compare-select loop | no negative slack in any tile | +167.9 ps in all 16, flat at SS | flat/acs_loop.rst |
| port skew, clock slew, top | 50 ps at SS, 60 ps at TT | 23.4 ps (clk), 30.5 ps | signoff/decoder_top/report.json |
| port skew, clock slew, tile | 50 ps at SS, 60 ps at TT | 15.6 ps, 39.5 ps | signoff/decoder_tile/report.json |
| slew, capacitance | 320 ps, 23.04 fF | worst 314.8 ps, 11.0 fF (top); 278.9 ps, 16.0 fF (tile) | signoff/*/report.json |
| static IR drop | 1% tile, 2% top, per rail | tile 0.202% VDD, 0.175% VSS; top 1.187%, 1.315% | signoff/*/report.json |
| SLVT share | at most 25% per level | 0% | checks/level_figures_*.log |
| channels between tiles | at most 12 um | 10.368 um | checks/level_figures_decoder_top.log |
| die area | tile 5,500 um2, top 146,000 um2 | 5,404.6 um2, 144,790 um2 | signoff/*/report.json |
| routing, DRC, LVS | clean | pass at both levels; DRC ran on the windows that sign-off draws (303 of 1,512 at the top, 36 of 56 in the tile) and leaves the markers of rules that stock blocks break too unjudged (284,369 at the top, 20,671 in the tile); LVS of the top stops at the tiles' pins | signoff/*/report.json |
| throughput | at least 121.4 GBd | 121.6 GBd (`test=workload`) | signoff/decoder_top/report.json |
| latency | at most 24 cycles at the planned depth | 28 at 24 steps, so 24 at the planned 16 | signoff/decoder_top/report.json |
| power, top | workload, no limit | 285.63 mW at TT | signoff/decoder_top/report.json |
| hand-off views against flat timing | within 8 ps | 0 of 5,857 arcs outside 8 ps at SS and FF, largest -1.5 ps | views/check_views_*.log |
| scan chains | every chain shifts | 2 of 2 (tile), 36 of 36 (top) | checks/scan_shift_*.log |
| control outputs after reset | never unknown | no X in 1,291 clk and 256 reg_clk edges | checks/four_state.log |
| register port under reset skew | every request served once, every acknowledge with its data | 320 cases pass; release 1.1's register port fails 36 | checks/reset_skew.log |
| coverage | 90% of lines and branches | 100% and 100% at both levels | signoff/*/report.json |
| mutants | 85% (all), 70% (control) | top 100%, 100%; tile 96.7% (29 of 30), 95% (19 of 20) | signoff/*/report.json |

## Using it

The project needs `signoff` (the sign-off command installed on the machine,
required for CI and `make signoff`), `yosys` with `read_slang`, `openroad`
and `sta`, `verilator`, `iverilog` and `vvp`, `klayout` with NumPy, `jq`,
`tclsh`, `python3`, GNU make, and the ASAP7 platform under `$FLOW_HOME`.

The test command, which CI runs, is `make ci`. It runs the bench, coverage
and mutants, the reset skew check, takes the tile through placement and the
top through its floorplan with their checks, and runs `signoff run --early`
at both levels.

`make signoff` rebuilds everything from a clean checkout: both levels to
GDS and their sign-off runs, the hand-off views, the own checks and the
stage hashes. It took 2 h 55 min (run 85), 3 h 18 min (run 81) and 3 h 37
min (run 92) on 15 cores with thread counts pinned, since a stage repeats
exactly only at the same count. The top's detailed route holds up to 30 GB (run 72), so run one
at a time. Single stages run as

    make synth floorplan pdn place cts grt route eco finish gds views LEVEL=decoder_tile
    make gds views LEVEL=decoder_top
    signoff run signoff/decoder_top.toml --out build/signoff/decoder_top

A level's stage scripts in flow/LEVEL/ replace the generic ones in
flow/scripts/. `make handoff` writes the top's GDS, LEF, Liberty at SS, TT
and FF, netlists, SPEF and SDC into build/handoff/, and doc/integration.rst
tells how to use them. The own checks are `make scan-shift`, `four-state`,
`reset-skew`, `level-figures`, `flat-timing`, `clock-pairs`, `loop-report`
and `check-views`. Every report goes into the build folder; only `make
record-loop-report RUN=N` writes into the checkout, when a release is
recorded.

| folder | contents |
|---|---|
| rtl/, model/, tb/ | SystemVerilog RTL, reference model, testbench and the reset skew bench |
| constraints/ | SDC for both levels, func and shift modes |
| flow/ | Yosys and OpenROAD stage scripts and settings |
| scripts/ | own checks, hand-off views, stage hashes, layout picture |
| signoff/ | sign-off configurations and the locked limits |
| eco/ | ECO 1 of release 1.1, which runs at commit 54d32b8 |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, history and records |

## Open items

- Release 1.2's top is a new placement: the detailed placer's mirroring
  step turns near-tie flip-flops either way from one session to the next,
  so clean builds mostly differ (run 85 gave yet another, which run 92
  happened to repeat). Each build is signed off on its own; the placement
  stage is left as it is.
- The top's setup figure, which the record holds to 20 ps, is set by where
  the ECO stage's repair of the transit outputs stops (+21.3 to +33.6 ps on
  the tops of runs 57 to 85). Run 83 recorded run 81's figures, since the
  mask moved the count of excepted endpoints that the record holds exactly.
- Flat hold at FF across a tile's outputs is the thinnest figure (+6.3 ps
  on run 81's top, +6.4 ps on run 85's).
- The reset skew check runs the register port and counters alone, and its
  skew model does not act on the mended port. The sign-off bench stays at
  the ports. The register behind each port reset synchronizer samples an
  asynchronous set; its metastability was not analysed beyond the one edge
  more that the interface allows in silicon.
- The sign-off bench runs reg_clk at one phase (0.3 ns). Run at 14 phases,
  four runs fail at 0.25 and 0.75 ns, as they did before the bench held
  acknowledges to their exact edge: at 0.25 ns the simulator passed over one
  rising edge of clk, and at 0.75 ns the bench's checks race with its reset
  edges (run 91).
- ID reads the same in releases 1.1 and 1.2, so a host cannot tell from ID
  whether its register port has the reset fault.
- The flow's own Liberty view of the top fails the view check and is not
  handed off. The flow's final report reads the SDC before the extracted
  wires.
- Two tile mutants survive (run 57, the same tile in run 81). Both change
  nothing that an output shows, by the reasoning in runs/README.rst, but
  the tool's proof of that did not finish, so they count as survivors.
- The top's detailed route held 29.9 GB in run 72 (24.7 GB in run 81), so
  one top route runs at a time on a 47 GB machine.

runs/README.rst lists these and the smaller open items in full.
