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

![decoder_top of run 57, drawn from its merged GDS by make picture (scripts/layout_picture.py)](doc/images/decoder_top_routed.png)

The routed top of run 57 (release 1.0.1), drawn from its merged GDS by
`make picture` (scripts/layout_picture.py) and cropped to the 718.8 x 201.4
um die. The sixteen tiles stand in two rows on either side of the spine.
Signal wires are on M2 (blue), M3 (green), M4 (orange), M5 (purple), M6
(teal) and M7 (red), and the supply grid is grey.

Release 1.0.1 is commit 9510277 (tag `release-1.0.1`) on the build of run 57,
a `make signoff` in a clean checkout that gave SIGNOFF PASS at both levels
and passed every project check. `signoff run --release` passes on the same
build (runs 58 and 59). Note that the top's routed database is not the same
in every clean build. A second clean `make signoff` of the same flow (run 60,
at 73b8e95) also passed every step but routed the top differently, with
setup +31.0 ps where run 57 has +29.4 ps, and a third (run 69, at 0c56c9c)
passed every release step with +33.6 ps; the builds part at the top's
placement. The history of the design and every
run are in runs/README.rst.

## Targets and results

Every figure below is from run 57, the build of release 1.0.1. The last
column names the report in that build folder (build/) that gives it. Coverage and mutants
were part of run 57's sign-off runs at both levels.

| target | specification | run 57 | report |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks; also with `--release` (run 58) | signoff/decoder_tile/report.json |
| top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks, the record included; also with `--release` (run 59) | signoff/decoder_top/report.json |
| clock, tile | 1.0 GHz at SS, hold at FF, 5% OCV | setup +58.8 ps, hold +8.1 ps | signoff/decoder_tile/report.json |
| clock, top | 1.0 GHz at SS, hold at FF, 5% OCV | setup +29.4 ps (output port tx_out_data[142]), hold +9.6 ps | signoff/decoder_top/report.json |
| flat timing, both levels | func and shift at SS and FF | setup +28.0 ps, hold +19.8 ps at SS and +4.6 ps at FF | flat/flat_*.txt |
| add-compare-select loop, all 16 tiles | no negative slack | +167.9 ps in every instance, flat at SS | flat/acs_loop.rst (runs/acs_loop.rst) |
| port skew and clock slew, top | 50 ps at SS, 60 ps at TT | 26.1 ps (clk), 36.9 ps | signoff/decoder_top/report.json |
| port skew and clock slew, tile | 50 ps at SS, 60 ps at TT | 15.6 ps, 39.5 ps | signoff/decoder_tile/report.json |
| spine-to-tile register pairs | tree balanced to the tile | largest skew -60.3 ps at SS (stream[0].tile, input side), and every boundary meets flat timing | flat/clock_pairs_SS.log |
| slew and capacitance | 320 ps, 23.04 fF | none over; worst 317.9 ps and 12.6 fF in the top, 278.9 ps and 16.0 fF in the tile (fanout has no limit in the kit or the SDC) | signoff/*/report.json (electrical) |
| static IR drop | 3% per rail: 1% tile, 2% top | tile 0.202% (VDD), 0.175% (VSS); top 1.113%, 1.358% | signoff/*/report.json (ir) |
| SLVT share | at most 25% per level | 0% at both levels | checks/level_figures_*.log |
| channels between tiles | at most 12 um | 10.368 um in both rows | checks/level_figures_decoder_top.log |
| die area | tile 5,500 um2, top 146,000 um2 | tile 5,404.6 um2, top 144,790 um2 | signoff/*/report.json (placement) |
| cells after synthesis | planned 22,000 (tile), 12,000 (top's own) | tile 19,524, top 13,264 | signoff/*/report.json (size) |
| routing, DRC, LVS | clean | `routing`, `drc` and `lvs` pass at both levels; the top's detailed route ends with 0 markers after 18 passes and its ECO route with 0 | signoff/*/report.json, decoder_top/route.log and eco.log |
| throughput | at least 121.4 GBd | 121.6 GBd (`test=workload`) | signoff/decoder_top/report.json (bench) |
| latency at the planned depth | at most 24 cycles | 28 at 24 steps, so 24 at the planned 16 | signoff/decoder_top/report.json (goals) |
| power, top | (workload, no limit) | 286.19 mW at TT | signoff/decoder_top/report.json (power) |
| hand-off views against flat timing | within 8 ps | 0 of 5,857 arcs outside at SS and FF, largest -1.4 ps | views/check_views_*.log |
| scan chains | every chain shifts | 2 of 2 (tile), 36 of 36 (top) | checks/scan_shift_*.log |
| control outputs after reset | never unknown | no X in 1,291 clk and 256 reg_clk edges | checks/four_state.log |
| coverage | 90% of lines and branches | 100% and 100% at both levels | signoff/*/report.json (coverage) |
| mutants | 85% (all), 70% (control) | top 100% and 100%; tile 96.7% (29 of 30) and 95% (19 of 20), two survivors | signoff/*/report.json (mutants) |

### ECO 1 (release 1.1)

ECO 1 adds the per-stream erasure mask ERASE_MASK (the interface's ERASE_MASK
section) to the routed top of run 57 as a functional ECO. On that build its
sign-off run (run 64) passed all 30 checks it judges, equivalence with the
patched RTL's synthesis and the [frozen] table included, and failed only the
record, which had no row for it yet. The `--record` run on the same build (run
65) gave SIGNOFF PASS and wrote that row. Runs 63 to 66 are at 6cb215c and the
commits after it (runs/20_eco1.rst). On run 55's differently routed top the
same scripts also gave SIGNOFF PASS (run 67, setup +15.9 ps). The first
clean `make signoff` with the ECO (run 69, at 0c56c9c) passed every step of
release 1.0.1 on a third routing of the top (setup +33.6 ps, hold +8.0 ps,
record passed), but on that top the ECO stage left setup at -50.1 ps after a
round: the edit hangs sixteen new gates on the core reset register's own
output, and the reset's path to the erasure counters loses about 120 ps
(runs/21_release_1_1.rst). The edit now hangs such loads behind a buffer
of its own at the net's driver (runs 70 and 71); no clean `make signoff` has
run with it. Release 1.1 is not tagged and ECO 1 is not signed off from a
clean checkout. doc/images/eco1_cells.png shows where its cells
went on run 57's top.

| target | specification | ECO 1 on run 57 (runs 63, 64, 66) | run 57 |
|---|---|---|---|
| size of the ECO | at most 900 cells added, 2,000 nets routed again | 508 added, 321 removed, 2 resized, 0 moved; 1,512 nets routed again | -- |
| clock, top | 1.0 GHz at SS, hold at FF | setup +31.7 ps, hold +9.6 ps | +29.4, +9.6 ps |
| flat timing, both levels | func and shift at SS and FF | setup +29.2 ps, hold +19.3 ps at SS and +5.0 ps at FF | +28.0, +19.8, +4.6 ps |
| new paths | no negative slack | mask broadcast +429.2 ps, erasure compares +489.4 ps, read data +870.1 ps (setup); hold at least +11.1 ps | -- |
| add-compare-select loop | no negative slack | +167.9 ps in every tile | +167.9 ps |
| port skew, clock slew | 50 ps, 60 ps | 26.7 ps (clk), 38.0 ps | 26.1, 36.9 ps |
| static IR drop, top | 2% per rail | 1.113% (VDD), 1.358% (VSS) | 1.113%, 1.358% |
| power, top | (workload) | 286.27 mW | 286.19 mW |
| scan chains | every chain shifts | 36 of 36; chains 32 to 34 hold 1,162, 1,180 and 1,164 | 1,158 each |
| hand-off views against flat timing | within 8 ps | 0 of 5,857 arcs outside 8 ps at SS and FF, largest -1.4 ps | 0 of 5,857, -1.4 ps |
| bench, coverage, mutants | pass, 90%, 85% and 70% | 12 runs pass; 100% and 100%; 100% and 100% | as above |

## Using it

The project needs these tools on the path: `signoff` (the sign-off command
installed on the machine, which judges everything built here and is required
for CI and `make signoff`), `yosys` with `read_slang`, `openroad` and `sta`,
`verilator`, `iverilog`, `klayout` (with NumPy in its Python), `jq`, `tclsh`,
`python3` and GNU make, and the ASAP7 platform under `$FLOW_HOME`.

The test command, which CI runs, is `make ci`. It runs the bench, coverage
and mutants on the RTL, the bench of ECO 1's patched copy, takes the tile through placement with its floorplan
and scan check, runs `signoff run --early` on the placed tile and on the
top's synthesized netlist, and takes the top through its floorplan, with tile
views written from the placed tile, and checks it.

The flow runs one stage a target, each saving a database under build/LEVEL/.
A level's own stage scripts in flow/LEVEL/ replace the generic ones in
flow/scripts/, and its hooks there add to them:

    make synth floorplan pdn place cts grt route eco finish gds views LEVEL=decoder_tile
    make gds views LEVEL=decoder_top
    signoff run signoff/decoder_tile.toml --out build/signoff/decoder_tile
    signoff run signoff/decoder_top.toml --out build/signoff/decoder_top

The top's stages up to detailed routing read the tile's early views, which
`make early-views LEVEL=decoder_tile` writes from the tile's global route.
Its ECO stage and everything after it read the finished tile's views. The
eco stage extracts the routed database and repairs slew, capacitance, setup
and hold on the extracted wires, in up to `ECO_ROUNDS` (3) rounds, each with
its own detailed route. With nothing to fix it copies the routed database.
`make grid-drc LEVEL=decoder_top` streams the top's grid alone and runs
sign-off's DRC on it.

`make handoff` writes the hand-off views of `decoder_top` into build/handoff/:
the merged GDS, the LEF abstract, Liberty at SS, TT and FF (written from flat
timing of both levels' netlists and SPEF), both levels' netlists and SPEF,
and a stand-alone SDC for each mode. doc/integration.rst tells how to place
and connect the block and how each view was made and checked.

`make signoff` does all of this from a clean checkout, then runs the
project's own checks and writes the stage hashes. The tile's detailed route
runs beside the top's first stages, and the thread counts are pinned, since
a stage repeats exactly only at the same count. It takes several hours and
runs outside CI. The top's detailed route holds 21.0 GB (run 57) and up to
24.8 GB (run 49), so run one top route at a time on this machine. The own
checks and the report targets can also be run alone:

| target | what it does |
|---|---|
| `make scan-shift LEVEL=...` | shifts a pattern through every scan chain of the routed netlist (Verilator) |
| `make four-state` | no unknown value on out_valid, csr_ack or tx_out_valid after both resets (Icarus, RTL) |
| `make level-figures LEVEL=...` | SLVT share, utilization, channels and spine, IR drop against each level's share |
| `make flat-timing` | both levels' netlists and SPEF in one sta session, func and shift at SS and FF, with the port budgets from the reference pins of a session of the top with the tiles' views, and the loop of all sixteen tiles at SS into build/flat/acs_loop.txt |
| `make clock-pairs` | clock arrival and skew at the spine-to-tile register pairs |
| `make loop-report` | the worst add-compare-select loop path of each of the sixteen tiles, flat at SS, into build/flat/acs_loop.rst |
| `make record-loop-report RUN=N` | the loop report again, copied to runs/acs_loop.rst, when a release is recorded |
| `make check-views` | the top's Liberty views against flat timing at its ports, SS and FF, within 8 ps |
| `make stage-hashes` | sha256 of every stage's database and outputs at both levels into build/stage_hashes.txt |
| `make picture` | the layout picture above, from the top's merged GDS, into build/pictures/ |

Every report goes into the build folder, and no target but
`record-loop-report` writes into the checkout. The output folders can be
moved with `CHECKS_OUT`, `FLAT_OUT`, `VIEWS_OUT`, `HANDOFF_OUT`, `HASHES_OUT`
and `PICTURE_OUT`, for example to time a kept build without writing into it.

ECO 1 (eco/) puts release 1.1's erasure mask into the release's routed top,
as the specification's section on ECO 1 describes, and `make signoff` runs it
after the release. `make eco1-gds` runs it to GDS in build/decoder_top-eco1
(patched sources and synthesis in build/eco1), `make eco1-signoff`,
`eco1-handoff` and `eco1-checks` judge it and write its views, and `make
eco1-paths` and `eco1-picture` report its new paths and cells. The edit
writes the cells that it removed as [frozen] exceptions for the build at
hand, and `make eco1-signoff` gives that list to the sign-off run, after
eco/frozen_names.py has found its cells named by synthesis to be those of the
committed list (signoff/decoder_top-eco1.frozen.toml, the recorded build's,
which `make eco1-record` refreshes). The base repair's buffers are named
otherwise in each clean build.

The self-checking testbench (tb/) drives `decoder_top` and compares every
output bit in every cycle with the model. Its twelve runs, named in
design.json, cover the sustained workload (which measures throughput and
gives the activity for power), full rate, idle words and gaps, extreme
inputs, the register port, each reset alone and both together, and
reliability ties. The tile is tested where it stands, through the top's
bench. Release 1.1's bench, in the patch, adds `test=mask` (ERASE_MASK
against words in flight, THRESHOLD writes, clearing reads and both resets)
and runs `test=reg_reset_write` inside `test=reg_reset`, so that it keeps
twelve runs.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| model/ | the reference model, a SystemVerilog package |
| tb/ | the top-level testbench |
| constraints/ | SDC for both levels, func and shift modes |
| flow/ | Yosys and OpenROAD stage scripts and each level's settings |
| scripts/ | own checks, hand-off views, stage hashes and the layout picture |
| signoff/ | sign-off configurations and the locked limits |
| eco/ | ECO 1: the patch to the sources, its cone copy and edit scripts, its make targets |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, history and records |

## Open items

- The top's placement, and so everything after it, differs between clean
  builds of the same flow: the detailed placer's mirroring step turns one
  or two near-tie flip-flops one way or the other from session to session
  (runs 57, 68 and 69, runs/21_release_1_1.rst). The base's stage scripts
  are left as they are.
- The top's setup figure, which the record holds to 20 ps, is set by where
  the ECO's repair of the transit outputs stops (+39.1, +13.0, +29.4 and
  +31.0 ps in runs 49, 55, 57 and 60; +33.6 ps in run 69, where the core
reset's path to the counters is the worst).
- Flat hold at FF across stream[0].tile's outputs is +4.6 ps (run 57), the
  thinnest figure of the build. Sign-off, through the tiles' views, reads
  +9.6 ps.
- The flow's own Liberty view of the top fails the view check (run 54) and is
  not handed off. The flow's final report still reads the SDC before the
  extracted wires.
- Two tile mutants survive (run 57), and neither is proved equivalent.
- ECO 1 is signed off on run 57's build (runs 64 to 66) but misses setup
  on the top of a clean `make signoff` (run 69, -50.1 ps), since its edit
  loaded the core reset register's output with sixteen new gates. The edit
  now buffers such loads (runs 70 and 71), untried in a clean run and on run
  57's top. Release 1.1 is not tagged. The ECO's [frozen] exceptions for a build are the list that
  its edit writes, held to the committed synthesis names.

runs/README.rst lists these and the smaller open items in full.
