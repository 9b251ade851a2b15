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

![decoder_top after the uncapped detailed route and ECO of run 31 (M1 to M4 and the outline, make images): sixteen tiles around the spine](doc/images/decoder_top_routed.png)

The design is **not signed off**. The tile, rebuilt from a clean start in
this record's session, gives **SIGNOFF PASS** with 28 checks passed (run 32,
runs/14) and the figures of run 20. The top was rebuilt from synthesis on
the tile's early views and, for the first time uncapped, routed to 0
markers: its detailed route converged in 19 passes and about 40 minutes
(run 31, runs/14), after the transit bus was placed in its pins' track
order and its middle segment no longer doubled back over tile 4, repair's
buffers joined the fences they serve, and the clock trunk lost its double
width, whose wires left Rect Only markers at narrow pins. Its whole
`signoff` run (run 33) passes slack, slew, routing, DRC, LVS and IR drop,
and fails on a fault of the written netlist that the transit repeaters'
net names caused (fixed in the floorplan stage, not yet rebuilt), on two
clock misses and on the record of run 10's figures. Every open miss
stands in signoff/pending.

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
32 from bdb3068, whose tile stages the later commits do not change.

| target | specification | measured | where |
|---|---|---|---|
| tile sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks passed (run 32, clean rebuild; runs 23 and 20 before it); figures recorded in run 20 | tile `signoff run`, run 32 (runs/14) |
| top sign-off | SIGNOFF PASS | **SIGNOFF FAIL**, 18 checks passed: structure, rtl and equiv on the written netlist's transit naming fault (fixed at e6fc40c, not rebuilt), clocks open (port skew and clock slew), record against run 10's figures; the rest failed only on stale pending rows, now removed | top `signoff run`, run 33 on run 31 (runs/14) |
| clock, tile | 1.0 GHz at SS, hold at FF, 5% OCV | setup +58.8 ps, hold +8.1 ps after extraction | tile `signoff run`, run 19 |
| add-compare-select loop, tile | no negative slack | +136 ps, path metric to path metric | tile flow report, run 8 (before R14) |
| slew, capacitance, fanout | kit limits | tile: none over (49 scan enable pins in run 8) | tile `signoff run`, run 19 |
| throughput | at least 121.4 GBd | 121.6 GBd | bench `test=workload` |
| latency at the planned depth | at most 24 cycles | 28 at 24 steps, so 24 at the plan's depth | bench `test=workload` |
| tile cells | planned 22,000 | 19,524 (synthesis) | run 19 |
| top cells (own logic) | planned 12,000 | 13,264 (synthesis) | run 33 |
| SLVT share | at most 25% per level | 0% in the tile and in the top | `make level-figures`, runs 8 and 10 |
| static IR drop | tile 1%, top 2% | tile: `ir` passes | tile `signoff run`, run 19 |
| tile DRC and LVS | clean | `drc` and `lvs` pass | tile `signoff run`, run 19 |
| tile die area | at most 5,500 um2 | 5,404.6 um2 | tile `signoff run`, run 19 |
| clock, top | 1.0 GHz at SS, hold at FF, 5% OCV | setup +32.7 ps, hold +6.0 ps (`slack` passes; the netlist's transit fault aside) | top `signoff run`, run 33 on run 31 |
| add-compare-select loop, all 16 tiles | no negative slack | +136.4 ps in every instance, flat | `make flat-timing`, after run 10 |
| top routing and DRC | clean | uncapped detailed route: 0 router markers after 19 passes (run 31); `routing`, `drc` (303 of 1,512 windows) and `lvs` pass | top `signoff run`, run 33 (runs/14) |
| static IR drop, top | 2% | VDD 1.261%, VSS 1.479% | top `signoff run`, run 33; `make level-figures` |
| top die area | at most 146,000 um2 | 144,790 um2 | top `signoff run`, run 33 |
| clocks, top | port skew at most 50 ps at SS, clock slew at most 60 ps at TT | port skew 53.3 ps on one of 1,672 port registers (transit stage A); clock slew 104.2 ps on 9 of 3,559 pins of the reg_clk tree | top `signoff run`, run 33 |
| power, top | workload | 286.5 mW | top `signoff run`, run 33 |
| clock at the spine-to-tile register pairs | registers within about 20 um, tree balanced to the tile | skew within 26 ps at SS, 22 ps at FF, all 16 tiles | `make clock-pairs`, after run 10 |
| scan chains | every chain shifts | 2 of 2 (tile), 36 of 36 (top) | `make scan-shift` |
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
TT and FF, both levels' netlists and SPEF, and a stand-alone SDC for each
mode. doc/integration.rst tells how to place and connect the block and how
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
| `make flat-timing` | both levels' netlists and SPEF in one sta session, func and shift at SS and FF, and the add-compare-select loop report of all sixteen tiles |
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

- The routed top of run 31 was judged by a whole `signoff` run (run 33,
  runs/14). Its slack, slew, routing, LVS and IR drop now pass; the
  pending rows of run 10 for them failed only because nothing under them
  fails any more, and are removed. Its structure, rtl and equiv checks
  fail on a fault of the written netlist: the transit repeaters left each
  tx_out port's name on the net behind the port, which the netlist joined
  to the port again (257 loops, two drivers on each tx_out bit). The
  floorplan stage is fixed (commit e6fc40c); the top has not been rebuilt
  on it, so flat timing, the clock pairs, the loop report and the view
  check were not run on this netlist.
- The top's uncapped detailed route now ends with no marker (run 31,
  runs/14). The crowding at the west end (runs/13), the transit bus's
  overflow over tile 4, where its middle segment doubled back, and the
  Rect Only markers of the double-width clock trunk are gone. The ECO
  stage repaired 20 slew misses at SS on the extracted wires in its first
  round and two pins of one scan net in its second; sign-off has not yet
  judged this route.
- Seven in ten of the top's 2,228 hold buffers serve the input port
  registers, about two for each input, and come from the specification's
  input hold budget, which counts from the mean clock arrival
  (scripts/hold_buffers.tcl, runs/14). They are left as its cost.
- The top's detailed route holds about 19 GB, and a second route beside it
  ran the machine out of memory (run 29): run one top route at a time.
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
- The view check (`make check-views`) failed on run 10's views at the tile
  scan ports (24 to 31 ps off flat timing), because the tile's Liberty
  views then assumed an ideal clock edge and a BUFx4 driver at every
  input. The views are now written with a fixed 60 ps transition on every
  input and no driver; the check has not been run on views written that
  way.
- One mutant survives at the tile in run 12: the reset value of column 4's
  hold count, which cannot be observed. Run 11's draw also left a stuck-at
  on one input of the margin's three-way minimum, which a tie of the two
  compared values makes harmless; neither is proved equivalent by the tool.
- `test=gap` and `test=reliability` measure the store at 24 steps only; the
  reliability cases' expectations for word B at 12 and 16 idle words
  assume that depth.
