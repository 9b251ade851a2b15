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

![decoder_top after the detailed route and ECO of run 57 (M1 to M4 and the outline): sixteen tiles around the spine](doc/images/decoder_top_routed.png)

**Release 1.0.1 is commit 9510277** (tag `release-1.0.1`). One `make
signoff` in a clean checkout at that commit (run 57, runs/18) ended with
`signoff: every step passed`: **SIGNOFF PASS** for `decoder_tile` (27
checks) and for `decoder_top` (29 checks, the record included), and every
project check passed. `signoff run --release` on that build, from the
project's folder so that the lock is compared, gives SIGNOFF PASS at both
levels (runs 58 and 59). runs/signoff.csv holds the top's figures of run
50 (release 1.0's build); run 57's record check passed against them, so
they were not written again.

Release 1.0.1 replaces release 1.0 (commit be2f7eb, tag `release-1.0`, on
the build of run 49, runs/17). A second clean build of that flow (run 55,
at 5d5261d) made the same tile byte for byte but another top: the fences
listed their cells in the order of the cells' addresses, so each session
placed the top differently. That top met every limit too, but its setup
at SS (+13.0 ps) lay 26 ps from release 1.0's recorded +39.1 ps, beyond
the record's 20 ps. 9510277 lists the fences' cells by name; two sessions
now write the top's floorplan, grid, placement, clock tree and global
route byte for byte alike (run 56). Its detailed route and later stages
have not been run twice.

In run 57 the top has setup +29.4 ps at SS (output port tx_out_data[142]),
hold +9.6 ps at FF, port skew 26.1 ps against 50, clock slew 36.9 ps
against 60, IR drop 1.113% on VDD and 1.358% on VSS, and draws 286.19 mW.
The tile is byte for byte the database of runs 32, 43, 49 and 55: setup
+58.8 ps, hold +8.1 ps. The project's own checks in run 57: scan shift
through every chain of both levels, four-state, level figures, flat timing
of both levels in func and shift at SS and FF (setup +28.0 ps, hold +19.8
ps at SS and +4.6 ps at FF), the add-compare-select loop at +167.9 ps in
all sixteen tiles, clock pairs, and the view check at SS and FF (largest
-1.4 ps, against 8).

The RTL was frozen at commit 74028e2 and changed twice since: at c7f4eaf,
for the review finding R14 (the reliability lowering after empty-column
shifts, doc/design_review.rst), and at 840644b, where the erasure counters
take column 6's copy of the pipeline reset instead of sharing column 7's
with the output port (a 900-load net that missed setup by 24.5 ps at
global route; the function is unchanged and the top's bench passes). A
later RTL change needs a reason from a report, a review or a failing test,
stated in its commit.

## Targets and results

Figures name the run that made them; runs/README.rst has the table, and each
run's record names its build. Runs 11 to 17 ran at commits 250cdfd to
e9ea0af, runs 18 to 22 at e9ea0af and 6e9b9c3, runs 23 to 26 at
112f3b1 and later commits of that series (runs/13), and runs 27 to 32 at
bdb3068 to 840644b (runs/14): the top's run 31 at 840644b, the tile's run
32 from bdb3068, whose tile stages the later commits do not change. Runs
35 and 36 (runs/15) are the top at 8d4cb4f, on run 34's placement
(e6fc40c), and the own checks on them ran at b54b7b8 and fa29103. Runs 40
to 46 (runs/16): run 40 is a trial to global route at 8d6f6ca on run 34's
placement, runs 41 to 43 are `make signoff` in clean checkouts at 8d6f6ca,
35c7bf5 and d95ddbf, run 44 the tile's `--release` run on run 43, and runs
45 and 46 the top's ECO stage and sign-off at 3b6bb48 on run 43's routed
database, with the own checks on run 45 at f5e743c. Runs 47 to 53
(runs/17): run 47 is the flat hand-off view on run 45's databases, run 48
the ECO stage at 96a7ac5 on run 43's routed top, run 49 the `make signoff`
of release 1.0 in a clean checkout at 7342b28, run 50 the top's `--record`
run on it, run 51 the tile's `--release` run on it at 7342b28, and runs 52
and 53 both levels' `--release` runs at be2f7eb on the same build. Runs 54
to 59 (runs/18): run 54 the view check of the flow's own top view on run
49's build, run 55 `make signoff` in a clean checkout at 5d5261d (stopped
after the top's sign-off run), run 56 the top's stages to global route
twice at 9510277, run 57 the `make signoff` of release 1.0.1 in a clean
checkout at 9510277, and runs 58 and 59 both levels' `--release` runs on
it.

| target | specification | measured | where |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks passed, byte for byte the database of run 32; also with `--release` | tile `signoff run` in `make signoff`, run 57 (runs/18); run 58 |
| top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passed, the record included; also with `--release` | top `signoff run` in `make signoff`, run 57 (runs/18); run 59 |
| clock, tile | 1.0 GHz at SS, hold at FF, 5% OCV | setup +58.8 ps, hold +8.1 ps after extraction | tile `signoff run`, run 19 |
| add-compare-select loop, tile | no negative slack | +136 ps, path metric to path metric | tile flow report, run 8 (before R14) |
| slew, capacitance, fanout | kit limits | tile: none over (49 scan enable pins in run 8) | tile `signoff run`, run 19 |
| throughput | at least 121.4 GBd | 121.6 GBd | bench `test=workload` |
| latency at the planned depth | at most 24 cycles | 28 at 24 steps, so 24 at the plan's depth | bench `test=workload` |
| tile cells | planned 22,000 | 19,524 (synthesis) | run 19 |
| top cells (own logic) | planned 12,000 | 13,264 (synthesis) | run 36 |
| SLVT share | at most 25% per level | 0% in the tile and in the top | `make level-figures` in run 57 |
| static IR drop | tile 1%, top 2% | tile: `ir` passes | tile `signoff run`, run 19 |
| tile DRC and LVS | clean | `drc` and `lvs` pass | tile `signoff run`, run 19 |
| tile die area | at most 5,500 um2 | 5,404.6 um2 | tile `signoff run`, run 19 |
| clock, top | 1.0 GHz at SS, hold at FF, 5% OCV | setup +29.4 ps (transit output port), hold +9.6 ps | top `signoff run`, run 57 |
| flat timing, both levels | func and shift at SS and FF | pass: setup +28.0 ps, hold +19.8 ps at SS, hold +4.6 ps at FF | `make flat-timing` in run 57 (runs/18) |
| add-compare-select loop, all 16 tiles | no negative slack | +167.9 ps in every instance, flat | `make loop-report` in run 57 (runs/acs_loop.rst) |
| top routing and DRC | clean | uncapped detailed route: 0 router markers after 18 passes, the ECO's route 0 (run 57); `routing`, `drc` (sampled windows) and `lvs` pass | top `signoff run`, run 57 (runs/18) |
| static IR drop, top | 2% | VDD 1.113%, VSS 1.358% | `make level-figures` and top `signoff run`, run 57 |
| top die area | at most 146,000 um2 | 144,790 um2 | top `signoff run`, run 57 |
| clocks, top | port skew at most 50 ps at SS, clock slew at most 60 ps at TT | port skew 26.1 ps, clock slew 36.9 ps | top `signoff run`, run 57 |
| power, top | workload | 286.19 mW | top `signoff run`, run 57 |
| clock at the spine-to-tile register pairs | registers within about 20 um, tree balanced to the tile | largest skew -60.3 ps at SS (stream[0].tile, input side); every boundary meets flat timing | `make clock-pairs` in run 57 |
| hand-off views against flat timing | within 8 ps | pass: 0 of 5,857 arcs outside at SS and FF, largest -1.4 ps; the top's Liberty is written from flat timing | `make check-views` in run 57 (runs/18) |
| scan chains | every chain shifts | 2 of 2 (tile), 36 of 36 (top) | `make scan-shift` in run 57 |
| control outputs after reset | never unknown | no X in 1,291 clk and 256 reg_clk edges | `make four-state` |
| coverage | 90% of lines and branches | 100% and 100%, top and tile | CI; tile `signoff run`, run 12 |
| mutants | 85% (all), 70% (control) | top 100% and 100%; tile: passes with two survivors | CI; tile `signoff run`, run 23 |

## Using it

The project needs these tools on the path: `signoff` (the sign-off command,
which judges everything built here), `yosys` with `read_slang`, `openroad`
and `sta`, `verilator`, `iverilog`, `klayout`, `jq`, `tclsh` and GNU make,
and the ASAP7 platform under `$FLOW_HOME`.

The test command, which CI runs, is

    make ci

It runs the bench, coverage and mutants on the RTL, takes the tile through
placement with its floorplan and scan check, runs `signoff run --early` on
the placed tile and on the top's synthesized netlist, and takes the top
through its floorplan, with tile views written from the placed tile, and
checks it.

The flow runs one stage a target, each saving a database under
build/LEVEL/. A level's own stage scripts in flow/LEVEL/ replace the
generic ones in flow/scripts/, and its hooks there add to them:

    make synth floorplan pdn place cts grt route eco finish gds views LEVEL=decoder_tile
    make gds views LEVEL=decoder_top
    signoff run signoff/decoder_tile.toml --out build/signoff/decoder_tile
    signoff run signoff/decoder_top.toml --out build/signoff/decoder_top

The top's stages up to detailed routing read the tile's early views, which
`make early-views LEVEL=decoder_tile` writes from the tile's global route;
its ECO stage and everything after it read the finished tile's views.
The eco stage extracts the routed database and repairs slew, capacitance,
setup and hold on the extracted wires, in up to `ECO_ROUNDS` (3) rounds,
each with its own detailed route; with nothing to fix it copies the routed
database. `make grid-drc LEVEL=decoder_top` streams the top's grid alone
and runs sign-off's DRC on it.

The hand-off views of `decoder_top` come from `make handoff` after the
flow, into build/handoff/: the merged GDS, the LEF abstract, Liberty at SS,
TT and FF (written from flat timing of both levels' netlists and SPEF),
both levels' netlists and SPEF, and a stand-alone SDC for each mode. doc/integration.rst tells how to place and connect the block and how
each view was made and checked.

`make signoff` does all of this from a clean checkout and then runs the
project's own checks, with the tile's detailed route beside the top's
first stages; it takes several hours and runs outside CI. The own
checks are also targets of their own:

| target | check |
|---|---|
| `make scan-shift LEVEL=...` | shifts a pattern through every scan chain of the routed netlist (Verilator) |
| `make four-state` | no unknown value on out_valid, csr_ack or tx_out_valid after both resets (Icarus, RTL) |
| `make level-figures LEVEL=...` | SLVT share, utilization, channels and spine, IR drop against each level's share |
| `make flat-timing` | both levels' netlists and SPEF in one sta session, func and shift at SS and FF, with the port budgets from the reference pins of a session of the top with the tiles' views, and the add-compare-select loop report of all sixteen tiles |
| `make clock-pairs` | clock arrival and skew at the spine-to-tile register pairs |
| `make loop-report` | the worst add-compare-select loop path of each of the sixteen tiles, flat at SS, into runs/acs_loop.rst |
| `make check-views` | the top's Liberty views against flat timing at its ports, SS and FF, within 8 ps |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| model/ | the reference model, a SystemVerilog package |
| tb/ | the top-level testbench |
| constraints/ | SDC for both levels, func and shift modes |
| flow/ | Yosys and OpenROAD stage scripts and each level's settings |
| scripts/ | own checks: floorplan and scan targets, scan shift, four-state, level figures, flat timing, clock pairs |
| signoff/ | sign-off configurations and the locked limits |
| doc/ | specification, interface, design review |
| runs/ | run table and records |

## Testbench

The self-checking bench drives `decoder_top` and compares every output bit in
every cycle with the model. Its runs are `test=workload` (19 valid words in
20, noisy symbols), `test=full_rate`, `test=idle` (idle words at every
position, bursts, a stopped stream), `test=extreme` (-32 and +31, metric
wrap), `test=registers`, `test=core_reset` and `test=reg_reset` (each reset alone
from a random start, and requests in the first cycles after it),
`test=core_reset_csr` (rst_n in each cycle of a read and of a write), `test=both_resets`
(from a random start), `test=reliability` (two paths that tie after
differing in one coded bit, after gaps of 0 to 17 idle words), `test=gap` (gaps of 8 idle words at 19 in 20,
long gaps, checked for latency and decision depth at the ports, and
noiseless bursts that drain the store in each end state) and
`test=reg_reset_write` (reg_rst_n in each cycle of a write, with a host that
clears its outputs skewed). The tile is tested where it stands, through the
top's bench.

## Open items

- The top's detailed route, ECO and final stages have not been run twice
  at one commit. Its stages to global route repeat byte for byte since
  9510277 (run 56), and the tile has repeated byte for byte in five clean
  builds, but that the top's routed database repeats is expected, not
  shown.
- The flow's own Liberty view of the top (`make views LEVEL=decoder_top`,
  build/decoder_top/) is still written through the tiles' scalar views,
  which assume a 60 ps edge at every tile pin. On run 49's build it fails
  the view check (run 54): 82 arcs at SS outside 8 ps, up to +12.2 ps at
  the scan ports, and one at FF (+11.0 ps, `clk`'s earliest insertion).
  Only the hand-off folder's flat view is checked and handed off.
- Hold at FF is thin at the spine-to-tile boundary in flat timing: +4.6 ps
  from `stream[0].tile/out_data[9]_reg` to `column_out_data[9]_reg` (run
  57; +6.6 ps on the same path in run 49), where sign-off, which reads the
  tiles through their views, gives +9.6 ps at its worst endpoint.
  `make clock-pairs` shows the tiles' registers up to 60.3 ps before the
  column registers at SS (stream[0].tile, input side) and up to 47.7 ps
  after them on the output side, since the tree balances to the early
  view's insertion.
- The flow's final report (reports/final.txt) still reads the SDC before
  the extracted wires, so its port reference differs from sign-off's: it
  gave a worst setup of +33.0 ps at SS with the flow's 10 ps port margin,
  where sign-off gave +29.4 ps without it (run 57). The ECO stage, which
  repairs, reads them first.
- The setup figure that the record holds to 20 ps is set by where the
  ECO's repair of the transit output paths stops: +39.1, +13.0 and +29.4
  ps in runs 49, 55 and 57, three placements of one design. A flow change
  that moves the top's placement can fail the record while every limit is
  met.
- Four tiles' rst pins see up to 90 ps (placement estimate, run 40), over
  the tiles' views' 60 ps; rst is no port arc of the top, and flat timing
  covers it.
- Seven in ten of the top's hold buffers serve the input port registers,
  about two for each input, and come from the specification's input hold
  budget, which counts from the mean clock arrival
  (scripts/hold_buffers.tcl, runs/14). They are left as its cost.
- The top's detailed route holds up to 24.8 GB (run 49; 21.0 GB in run
  57), and a second
  route beside it ran the machine out of memory (run 29): run one top
  route at a time.
- Only about a quarter of the transit repeater segments cross the north
  row's tiles on M6; the bits near the row's edges run through the spine's
  top and the north strip on M2 and M4 (scripts/net_layers.py, runs/14).
  No per-net layer range was tried.
- Run 19 left a new tile mutant alive on the rank select's OR chain (the
  AND of rank_select and best_row for column 5 and state 7, stuck at 0 on
  bit 3), since the noisy stimulus never read a reliability of 8 there.
  `test=gap` now ends with noiseless bursts that end in each state and
  drain the store, and fails unless bit 3 of both steps was read at every
  rank and best state of every stream (1,536 of 1,536). The tile's whole
  sign-off run on this bench (run 23) catches it and passes.
- A global route with M2's capacity cut to 0.5, to move long wires off the
  pin layer, was still removing overflow after 22 extra iterations and was
  stopped. The top keeps one adjustment (0.15).
- One mutant survives at the tile in run 12: the reset value of column 4's
  hold count, which cannot be observed. Run 11's draw also left a stuck-at
  on one input of the margin's three-way minimum, which a tie of the two
  compared values makes harmless; neither is proved equivalent by the tool.
- `test=gap` and `test=reliability` measure the store at 24 steps only; the
  reliability cases' expectations for word B at 12 and 16 idle words
  assume that depth.
