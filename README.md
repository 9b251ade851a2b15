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

![decoder_top after routing: sixteen tiles around the spine](doc/images/decoder_top_routed.png)

The design is **not signed off**. The tile, at the frozen RTL, passes every
sign-off check but one in a whole `signoff` run: the slew on its scan enable
tree is over the limit at 49 pins. The top is routed with its designed clock
trunk. Its second whole `signoff` run (run 10) fails on the
routing of a detailed route capped at four passes, IR drop, port clock skew,
slew and 1.2 ps of hold; every miss stands in signoff/pending and runs/07
records it.

The RTL is frozen at commit 74028e2. A later RTL change needs a reason from
a report, a review or a failing test, stated in its commit.

## Targets and results

Figures name the run that made them (runs/README.rst has the table).

| target | specification | measured | where |
|---|---|---|---|
| clock, tile | 1.0 GHz at SS, hold at FF, 5% OCV | setup +18.3 ps, hold +6.4 ps after extraction | tile `signoff run`, run 8 |
| add-compare-select loop, tile | no negative slack | +136 ps, path metric to path metric | tile flow report, run 8 |
| slew, capacitance, fanout | kit limits | tile: 49 scan enable pins over (0.357 ns at FF) | tile `signoff run`, run 8 |
| throughput | at least 121.4 GBd | 121.6 GBd | bench `test=workload` |
| latency at the planned depth | at most 24 cycles | 28 at 24 steps, so 24 at the plan's depth | bench `test=workload` |
| tile cells | planned 22,000 | 19,657 (synthesis) | run 5 |
| top cells (own logic) | planned 12,000 | 13,275 (synthesis) | run 5 |
| SLVT share | at most 25% per level | 0% in the tile and in the top | `make level-figures`, runs 8 and 10 |
| static IR drop | tile 1%, top 2% | tile 0.24% | tile `signoff run`, run 8 |
| tile DRC and LVS | clean | `drc` and `lvs` pass | tile `signoff run`, run 8 |
| clock, top | 1.0 GHz at SS, hold at FF, 5% OCV | setup +63.5 ps, hold -1.2 ps (one endpoint) | top `signoff run`, run 10 |
| add-compare-select loop, all 16 tiles | no negative slack | +136.4 ps in every instance, flat | `make flat-timing`, after run 10 |
| top routing and DRC | clean | 6,600 router markers after a capped route; 37,608 DRC markers, 36,850 of them V6 spacing in the grid | top `signoff run`, run 10 |
| static IR drop, top | 2% | VDD 3.43%, VSS 3.00% | top `signoff run`, run 10 |
| clock at the spine-to-tile register pairs | registers within about 20 um, tree balanced to the tile | skew within 26 ps at SS, 22 ps at FF, all 16 tiles | `make clock-pairs`, after run 10 |
| scan chains | every chain shifts | 2 of 2 (tile), 36 of 36 (top) | `make scan-shift` |
| control outputs after reset | never unknown | no X in 1,291 clk and 256 reg_clk edges | `make four-state` |
| coverage | 90% of lines and branches | 100% and 100% | `signoff run --only coverage`, CI |
| mutants | 85% (all), 70% (control) | top 100% and 100%; tile 100% and 95% | CI, and the tile's `--only bench,mutants` run after run 8 |

## Using it

The project needs these tools on the path: `signoff` (the sign-off command,
which judges everything built here), `yosys` with `read_slang`, `openroad`
and `sta`, `verilator`, `iverilog`, `klayout`, `jq`, `tclsh` and GNU make,
and the ASAP7 platform under `$FLOW_HOME`.

The test command, which CI runs, is

    make ci

It runs the bench, coverage and mutants on the RTL, takes the tile through
placement with its floorplan and scan check, and runs `signoff run --early` on
the placed tile and on the top's synthesized netlist.

The flow runs one stage a target, each saving a database under
build/LEVEL/. A level's own stage scripts in flow/LEVEL/ replace the
generic ones in flow/scripts/, and its hooks there add to them:

    make synth floorplan pdn place cts grt route finish gds views LEVEL=decoder_tile
    make gds views LEVEL=decoder_top
    signoff run signoff/decoder_tile.toml --out build/signoff/decoder_tile
    signoff run signoff/decoder_top.toml --out build/signoff/decoder_top

`make signoff` does all of this from a clean checkout and then runs the
project's own checks; it takes a few hours and runs outside CI. The own
checks are also targets of their own:

| target | check |
|---|---|
| `make scan-shift LEVEL=...` | shifts a pattern through every scan chain of the routed netlist (Verilator) |
| `make four-state` | no unknown value on out_valid, csr_ack or tx_out_valid after both resets (Icarus, RTL) |
| `make level-figures LEVEL=...` | SLVT share, utilization, channels and spine, IR drop against each level's share |
| `make flat-timing` | both levels' netlists and SPEF in one sta session, func and shift at SS and FF, and the add-compare-select loop report of all sixteen tiles |
| `make clock-pairs` | clock arrival and skew at the spine-to-tile register pairs |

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
wrap), `test=registers`, `test=core_reset`, `test=reg_reset`,
`test=core_reset_csr` (rst_n in each cycle of a read), `test=both_resets`
(from a random start), `test=reliability` (two paths that tie after
differing in one coded bit), `test=gap` (gaps of 8 idle words at 19 in 20,
long gaps, checked for latency and decision depth at the ports) and
`test=reg_reset_write` (reg_rst_n in each cycle of a write, with a host that
clears its outputs skewed). The tile is tested where it stands, through the
top's bench.

## Open items

- The top's misses from run 10 (signoff/pending): detailed routing did not
  converge and was capped (6,600 markers, 258 shorted nets in LVS), V6
  spacing in the grid's M2-to-M7 via stacks (36,850 DRC markers),
  IR drop over the 2% share on both rails, port clock skew up to 89 ps from
  the input port and counter taps' useful skew, 39 slew pins, and one hold
  endpoint at -1.2 ps. runs/07 gives the causes and the next steps.
- The tile's scan enable tree is over the slew limit at 49 pins (worst
  0.357 ns at FF against 0.32), listed in signoff/pending. A buffering ECO
  on the routed tile did not converge in detailed routing and LVT swaps
  changed nothing (runs/06); the next tile run repairs slew with a margin at
  global route.
- The transit bus is routed in the spine with the other buses, not on M6
  over the north row as planned, because OpenROAD's global router takes no
  layer range or region for one net. The spine still routes without
  overflow.
- One mutant survives at the tile: the reset value of column 4's hold count.
  It cannot be observed, since an untagged column never counts and its
  count leaves the store unread. Three others survived the run of the
  whole tile sign-off (run 8), which ran only `test=workload`; with
  `test=gap` added to the tile's runs they are caught (30 of 30 and 19 of 20
  in control logic, `signoff run --only bench,mutants` after run 8).
