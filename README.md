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

![decoder_top after ECO 1 of run 80, drawn from its merged GDS](doc/images/decoder_top_eco1_routed_run80.png)

The routed top of release 1.1 (ECO 1 of run 80) on its 718.8 x 201.4 um die,
drawn from the merged GDS by
`make picture PICTURE_GDS=build/decoder_top-eco1/final.gds`. The sixteen
tiles stand in two rows on either side of the spine.

## Releases

| release | commit | build | result |
|---|---|---|---|
| 1.0.1 | 9510277 (tag `release-1.0.1`) | run 57, `make signoff` in a clean checkout | SIGNOFF PASS at both levels, every own check passed; `--release` passes (runs 58, 59) |
| 1.1 (ECO 1) | 54d32b8 (tag `release-1.1`) | run 80, `make signoff` in a clean checkout | SIGNOFF PASS for decoder_tile (28 checks), decoder_top (30) and decoder_top-eco1 (31), the lock compared; every own check passed on the base and on the ECO, and the stage hashes were written. Earlier clean runs at f7609e4 (run 72) and b1908d4 (run 73) each failed a step (runs/README.rst) |

Release 1.1 adds the per-stream erasure mask ERASE_MASK (interface, ERASE_MASK
section) as a functional ECO on the released routed top. The tile is
unchanged. The base flow has one change since release 1.0.1: where the ECO
stage's router ends on a marker against a tile, a second session blocks a
strip along that tile's edge and routes the marked nets again. It acts only
where the released stage stopped with an error, so every database that
release 1.0.1's flow completes is unchanged.

The top's routed database is not the same in every clean build, because the
detailed placer's mirroring step turns one to three near-tie flip-flops
either way from one OpenROAD session to the next. Each clean build signs off
on its own database, and runs/README.rst gives the figures of each.

## Targets and results

Release 1.0.1, all figures from run 57. The last column names the report in
that build folder.

| target | specification | run 57 | report |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks | signoff/decoder_tile/report.json |
| top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks, the record included | signoff/decoder_top/report.json |
| clock, tile | 1.0 GHz at SS, hold at FF, 5% OCV | setup +58.8 ps, hold +8.1 ps | signoff/decoder_tile/report.json |
| clock, top | 1.0 GHz at SS, hold at FF, 5% OCV | setup +29.4 ps (tx_out_data[142]), hold +9.6 ps | signoff/decoder_top/report.json |
| flat timing, both levels | func and shift at SS and FF | setup +28.0 ps, hold +19.8 ps at SS and +4.6 ps at FF | flat/flat_*.txt |
| add-compare-select loop | no negative slack in any tile | +167.9 ps in all 16, flat at SS | flat/acs_loop.rst |
| port skew, clock slew, top | 50 ps at SS, 60 ps at TT | 26.1 ps (clk), 36.9 ps | signoff/decoder_top/report.json |
| port skew, clock slew, tile | 50 ps at SS, 60 ps at TT | 15.6 ps, 39.5 ps | signoff/decoder_tile/report.json |
| slew, capacitance | 320 ps, 23.04 fF | worst 317.9 ps, 12.6 fF (top); 278.9 ps, 16.0 fF (tile) | signoff/*/report.json |
| static IR drop | 1% tile, 2% top, per rail | tile 0.202% VDD, 0.175% VSS; top 1.113%, 1.358% | signoff/*/report.json |
| SLVT share | at most 25% per level | 0% | checks/level_figures_*.log |
| channels between tiles | at most 12 um | 10.368 um | checks/level_figures_decoder_top.log |
| die area | tile 5,500 um2, top 146,000 um2 | 5,404.6 um2, 144,790 um2 | signoff/*/report.json |
| routing, DRC, LVS | clean | pass at both levels; DRC ran on the windows that sign-off draws (303 of 1,512 at the top, 36 of 56 in the tile) and leaves the markers of rules that stock blocks break too unjudged (285,150 at the top, 20,671 in the tile); LVS of the top stops at the tiles' pins | signoff/*/report.json |
| throughput | at least 121.4 GBd | 121.6 GBd (`test=workload`) | signoff/decoder_top/report.json |
| latency | at most 24 cycles at the planned depth | 28 at 24 steps, so 24 at the planned 16 | signoff/decoder_top/report.json |
| power, top | workload, no limit | 286.19 mW at TT | signoff/decoder_top/report.json |
| hand-off views against flat timing | within 8 ps | 0 of 5,857 arcs outside, largest -1.4 ps | views/check_views_*.log |
| scan chains | every chain shifts | 2 of 2 (tile), 36 of 36 (top) | checks/scan_shift_*.log |
| control outputs after reset | never unknown | no X in 1,291 clk and 256 reg_clk edges | checks/four_state.log |
| coverage | 90% of lines and branches | 100% and 100% at both levels | signoff/*/report.json |
| mutants | 85% (all), 70% (control) | top 100%, 100%; tile 96.7% (29 of 30), 95% (19 of 20) | signoff/*/report.json |

### ECO 1

The ECO 1 figures come from run 80 (commit 54d32b8,
runs/24_release_1_1.rst), beside release 1.0.1's run 57. Its size is
measured by sign-off's [frozen] check against the top that run 80 routed.

| target | specification | ECO 1, run 80 | release 1.0.1, run 57 |
|---|---|---|---|
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** (decoder_top-eco1), 31 checks, lock, equivalence, [frozen] and record included | **SIGNOFF PASS**, 29 checks |
| size of the ECO | at most 900 cells added, 2,000 nets routed again | 678 added, 321 removed, 0 resized, 0 moved; 1,684 nets | -- |
| clock, top | 1.0 GHz at SS, hold at FF | setup +33.2 ps (tx_out_data[142]), hold +9.6 ps | +29.4, +9.6 ps |
| flat timing, both levels | func and shift at SS and FF | setup +32.0 ps, hold +20.2 ps at SS and +5.4 ps at FF | +28.0, +19.8, +4.6 ps |
| new paths | no negative slack | mask broadcast +439.8 ps, erasure compares +465.6 ps, read data +876.4 ps (setup); hold at least +27.9 ps | -- |
| add-compare-select loop | no negative slack | +167.9 ps in every tile | +167.9 ps |
| port skew, clock slew | 50 ps, 60 ps | 27.9 ps (clk), 40.8 ps | 26.1, 36.9 ps |
| static IR drop, top | 2% per rail | 1.118% (VDD), 1.358% (VSS) | 1.113%, 1.358% |
| power, top | workload, no limit | 286.06 mW | 286.19 mW |
| scan chains | every chain shifts | 36 of 36 | 36 of 36 |
| hand-off views against flat timing | within 8 ps | 0 of 5,857 arcs outside 8 ps at SS and FF, largest -1.3 ps | 0 of 5,857, -1.4 ps |
| bench, coverage, mutants | pass, 90%, 85% and 70% | 12 runs pass (`test=mask` added); 100%, 100%; 100%, 100% | as above |

## Using it

The project needs `signoff` (the sign-off command installed on the machine,
required for CI and `make signoff`), `yosys` with `read_slang`, `openroad`
and `sta`, `verilator`, `iverilog`, `klayout` with NumPy, `jq`, `tclsh`,
`python3`, GNU make, and the ASAP7 platform under `$FLOW_HOME`.

The test command, which CI runs, is `make ci`. It runs the bench, coverage
and mutants, the bench of ECO 1's patched copy, takes the tile through
placement and the top through its floorplan with their checks, and runs
`signoff run --early` at both levels.

`make signoff` rebuilds everything from a clean checkout: both levels to GDS
and their sign-off runs, the hand-off views, the own checks, then ECO 1 with
its sign-off run, views and checks, and the stage hashes. It took 5 h 19
min (run 72) and 6 h 41 min (run 80, with the ECO stage's marker session
and two ECO rounds on each top) on 15 cores with thread counts pinned, since
a stage repeats exactly only at the same count. The top's detailed route
holds up to 30 GB (run 72), so run one at a time. Single stages run as

    make synth floorplan pdn place cts grt route eco finish gds views LEVEL=decoder_tile
    make gds views LEVEL=decoder_top
    make eco1-gds eco1-signoff eco1-handoff eco1-checks
    signoff run signoff/decoder_top.toml --out build/signoff/decoder_top

A level's stage scripts in flow/LEVEL/ replace the generic ones in
flow/scripts/. `make handoff` writes the top's GDS, LEF, Liberty at SS, TT
and FF, netlists, SPEF and SDC into build/handoff/, and doc/integration.rst
tells how to use them. The own checks are `make scan-shift`, `four-state`,
`level-figures`, `flat-timing`, `clock-pairs`, `loop-report` and
`check-views`. Every report goes into the build folder; only
`make record-loop-report RUN=N` and `make eco1-record` write into the
checkout, when a release is recorded.

| folder | contents |
|---|---|
| rtl/, model/, tb/ | SystemVerilog RTL, reference model and testbench |
| constraints/ | SDC for both levels, func and shift modes |
| flow/ | Yosys and OpenROAD stage scripts and settings |
| scripts/ | own checks, hand-off views, stage hashes, layout picture |
| signoff/ | sign-off configurations and the locked limits |
| eco/ | ECO 1: the source patch, its edit scripts and make targets |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, history and records |

## Open items

- Release 1.1 (run 80) went through the ECO stage's marker session, which
  answered a router marker at stream[5].tile's west edge, as in run 73. The
  session reroutes the whole die once (about 16 minutes) and blocks two M3
  tracks along the whole tile edge. `signoff run --release` has not run on
  release 1.1's build.
- The top's placement, and so its routed database, differs between clean
  builds (six placements in runs 57, 68, 69, 72, 73 and 80). Each build is
  signed off on its own; the placement stage is left as it is.
- The top's setup figure, which the record holds to 20 ps, is set by where
  the ECO stage's repair of the transit outputs stops (+21.3 to +33.6 ps on
  the tops of runs 57, 60, 69, 72, 77 and 80, against the recorded +39.1 ps
  of run 49).
- Flat hold at FF across stream[0].tile's outputs is the thinnest figure
  (+4.6 ps on run 57's top, +5.4 ps on run 80's, before and after ECO 1).
- The flow's own Liberty view of the top fails the view check and is not
  handed off. The flow's final report reads the SDC before the extracted
  wires.
- Two tile mutants survive (run 57). Both change nothing that an output
  shows, by the reasoning in runs/README.rst, but the tool's proof of that
  did not finish, so they count as survivors.
- ECO 1's sixteen new registers join one clock leaf (34 sinks, clock slew
  42.7 ps in run 72, 40.8 ps in run 80). The fan-out rule of its edit has
  reached sign-off on the tops of runs 72 and 80 only. Its [frozen] exceptions are the list its edit writes,
  held to the committed synthesis names.
- The top's detailed route held 29.9 GB in run 72, so one top route runs at
  a time on a 47 GB machine.

runs/README.rst lists these and the smaller open items in full.
