Top: the transit bus in track order, buffers in their fences, a trunk without wide wires
=========================================================================================

The build folder was empty at the start of this record's session, so the
tile was rebuilt from synthesis (its early views at global route: setup
+54.4 ps, hold +10.0 ps) and the top from synthesis on those views. Every
top stage ran on twelve threads, the tile's detailed route beside it on
three. Runs 27 to 31 are top runs from the floorplan or the placement, each
judged at placement and global route before any detailed route; figures are
the flow's stage reports (build/LEVEL/reports/STAGE.txt), setup at SS and
hold at FF in ps.

==  ============================================  =============  =============  ===========  =================================
#   change (commit), each on top of the last      placement      clock tree     hold cells   global route
==  ============================================  =============  =============  ===========  =================================
27  join_channels (first version), on the         -12.5 / -15.2  +17.3 / +1.5   1,566        stopped after 27 extra
    fences of 2eebb72                                                                        iterations
28  transit bus in track order (03b2818)          +5.8 / -16.3   +9.4 / +1.7    1,518        50,463 overflow after the first
                                                                                             pass; stopped after 27 extra
                                                                                             iterations
29  middle segment after stage A's inverter       -35.5 / -13.0  +14.9 / +2.8   1,721        -25.9 / +10.0, no overflow,
    (4396113)                                                                                386 s
30  buffers inside a fence join it, cells at a    +38.5 / -13.0  +24.1 / +2.3   1,706        -24.5 / +9.3, no overflow
    tile's edge stay (33e0328)
31  trunk at single width (2b56177), counters     +73.6 / -17.6  +22.8 / +0.2   1,927        +20.2 / +5.7, no overflow,
    on column 6's reset (840644b)                                                            530 s
==  ============================================  =============  =============  ===========  =================================

Transit bus
-----------

In run 27 the placer had drawn the transit stages' registers together
toward the middle of their channels: 136 of stage A's 256 data registers
lay more than 5 um from their bit's pins, up to 40 um, and the bus crossed
the north row's tiles on the diagonal. place_transit
(flow/decoder_top/session.tcl) now puts every repeater and stage register
in the row of its bit's pins at its channel's centre after each global
placement; all 256 lie within 0.3 um of their bit (run 28).

Global route still overflowed. The first pass of run 28, read from a
global route with no extra iteration (its congestion report with
scripts/drc_markers.py), put the overflow on M6 over tile 4::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M6             1824389        317911           17.43%             5 /  0 / 34440
    Total         11790754       1663789           14.11%            10 / 43 / 50463

    busiest 20 um bins (lower-left corner):
         594  x    380.0  y    160.0
         592  x    420.0  y    160.0
         585  x    420.0  y    140.0

and its nets were the middle segment's. Stage A's scan flop has only QN,
and the inverter after it sat in stage A's fence, but transit.tcl had put
the middle segment's repeaters on the QN net. The bus went from channel 4
to channel 3's repeater and back to the inverter in channel 4, then on to
stage B, crossing tile 4 three times::

    net transit_repeater_3_data_178__out
       transit_repeater_3_data_178_   Y  BUFx10_ASAP7_75t_L   358.45  174.42  transit_channel_3
       _11527_                        A  INVx4_ASAP7_75t_L    444.47  175.77  transit_a

The middle segment now starts at that inverter's output (commit 4396113).
Run 29's global route needed ten extra iterations instead of more than 27,
and M6 demand fell to 157,160 (8.61%).

Buffers in their fences
-----------------------

Run 29 missed setup by 25.9 ps on counter 15 (18 endpoints). Its repair at
global route had reached +20.1 ps; a probe of the stage (a scratch copy
of flow/scripts/grt.tcl that printed the worst slack after each step, not
kept) showed the loss after the last legalization and incremental route::

    PROBE after_setup_repair wns 2.010502875293696e-11
    PROBE after_hold_repair wns 2.010502875293696e-11
    PROBE after_hook wns 2.010502875293696e-11
    PROBE after_incremental wns -2.5908275524955116e-11

The counters' fan-out buffers from repair (gain1571, gain1577, gain1658 on
the failing path) were not members of the exclusive counter fence, so the
legalizer put them outside it, up to 12 um from the cells they drive.
join_groups now adds every buffer that is driven from a fence and loads
only its cells to that fence, at placement, after the tree, at global route
and in the ECO (flow/decoder_top/eco.tcl, a new hook of flow/scripts/eco.tcl).
Run 30 on the same floorplan: placement +38.5 ps against -35.5, the
counters +23.4 ps at global route.

Run 30's one miss was out_valid_reg, -24.5 ps, at the end of the buffer
tree of pipeline_reset[7], which reset both the counters' 512 registers and
the output port, about 900 loads over 180 um of the spine. Repair took it
from -37.6 only to -22.6. The counters now take column 6's copy of the
reset (RTL commit 840644b; every copy holds the same value in every cycle,
and the top's bench passes 16 of 16 items on it). Run 31 meets setup at
global route with +20.2 ps.

Detailed route of run 29
------------------------

Run 29's uncapped detailed route converged as no earlier top route had::

    passes 0 to 26: 9354 1978 1557 221 124 114 113 103 98 95 94 94 85 79 79
                    79 71 111 93 76 76 73 73 72 69 118 106

against run 25's 15,527, 7,173, 6,848, 4,093 and 3,734 in its first five
passes. Pass 0 took 13 minutes and the passes from the fourth on one to two.
Every marker of the 24th pass's report was Rect Only, on the clock trunk
and the tiles' clock nets::

    69 markers in build/decoder_top/reports/route_drc.rpt-24.rpt
    by type and layer:
          51  Rect Only                M5
          15  Rect Only                M4
           3  Rect Only                M6

The trunk's non-default rule had double width, and where those wires met
the cells' and tiles' pins and vias the shapes were not rectangles, which
the kit forbids on M2 to M7. The trunk now keeps double spacing at single
width (commit 2b56177). Run 29's route was then killed by the kernel's
out-of-memory handler in its 27th pass (29 GB resident) while run 31's
global route ran beside it; it was a trial of the placement, not a
candidate for sign-off, since join_groups came after it.

Detailed route of run 31
------------------------

Run 31 (commit 840644b, build folder top_c, renamed decoder_top after the
route) met setup at global route with +20.2 ps and hold with +5.7 ps, no
overflow. Its uncapped detailed route ended with no marker after 19
passes; the stage took 2,401 s, with the first pass about 13 minutes::

    passes 0 to 18: 8322 1793 1320 108 30 18 17 15 15 3 3 2 2 1 1 1 1 1 0

The last markers, at the eighth pass, were eleven M3 shorts and four M3
spacing markers between signal wires and the grid's VDD and VSS via
stacks, around the counters; the router cleared them.

ECO on the extracted wires
--------------------------

The ECO stage read the finished tile's views and the route's extraction::

    eco: before SS  setup     36.5 ps  hold     23.9 ps  slew 20  capacitance 0  fanout 0
    eco: before FF  setup    141.0 ps  hold      3.1 ps  slew 13  capacitance 0  fanout 0
    eco: 65 cells added, 1 resized, 0 removed, 126 nets to route again
    eco: after  SS  setup     37.0 ps  hold     24.2 ps  slew 2  capacitance 0  fanout 0
    eco: after  FF  setup    141.0 ps  hold      3.1 ps  slew 0  capacitance 0  fanout 0

Its detailed route went 3348, 360, 339, 3, 1, 1, 0 markers. Two pins of
one scan net in the register port (_19758_/A and csr_rdata[3]_reg/SI,
351 ps against 320) were left for the second round.

Its second round repaired those two pins with five cells and routed them
clean (442, 231, ..., 3, 2, 0 markers)::

    eco: after  SS  setup     36.9 ps  hold     24.2 ps  slew 0  capacitance 0  fanout 0
    eco: after  FF  setup    141.2 ps  hold      3.1 ps  slew 0  capacitance 0  fanout 0

The finish, the GDS (135 cells, the tiles' included) and the views
followed. The picture of the finished top (``make images``,
flow/scripts/image.py, M1 to M4 and the outline) is
doc/images/decoder_top_routed.png.

Transit wires by layer
----------------------

scripts/net_layers.py on run 31's final DEF::

    1280 nets matching ^transit_repeater_[0-9]+_data_[0-9]+__out$: 156811.4 um routed
      M2          48761.7 um   31.1%
      M3          29225.9 um   18.6%
      M4          37654.1 um   24.0%
      M5          11608.7 um    7.4%
      M6          29066.6 um   18.5%
      M7            494.3 um    0.3%

The tiles obstruct M1 to M5, so a segment that crosses a tile on M6 has
about 83 um there, as bit 140 between channels 1 and 0 does (82.7 um on
M6 at y = 181.8 um, 16.8 um above its pins' row, reached on M5 in both
channels). Most segments do not: bit 10 of the same segment runs 88.4 um
on M2 and bit 250 84.7 um on M4. The bits near the edges of the north row
leave it and run beside the tiles, through the top of the spine and
through the 5 um strip above the north row: at about 83 um a crossing,
the M6 length makes up some 350 of the 1,280 segments. The route is clean and the transit paths meet
timing, but the spine still carries part of the bus, against the plan. No
per-net layer range was tried.

Sign-off of run 31 (run 33)
---------------------------

``signoff run signoff/decoder_top.toml -j 12`` on run 31's final database.
Slack, electrical, routing, lvs and ir failed only on their stale pending
rows: nothing under them fails any more, and the rows are removed::

    FAIL  electrical   13 of 14 items passed, 77 s
            fail pending/slew/*: nothing fails under the pending row decoder_top:electrical:slew/*: remove the row
    FAIL  slack        36 of 37 items passed, 78 s
            fail pending/hold/*: nothing fails under the pending row decoder_top:slack:hold/*: remove the row
    FAIL  lvs          7 of 8 items passed, 370 s
            fail pending/shorts: nothing fails under the pending row decoder_top:lvs:shorts: remove the row
    FAIL  ir           2 of 3 items passed, 558 s
            fail pending/drop/*: nothing fails under the pending row decoder_top:ir:drop/*: remove the row
    FAIL  routing      6 of 7 items passed, 576 s
            fail pending/*: nothing fails under the pending row decoder_top:routing:*: remove the row

structure, rtl and equiv failed on a fault of the written netlist::

    FAIL  structure    4 of 6 items passed, 34 s
            fail loop: 257 combinational loops not listed under [[allow]] what = "loop":
              (_11201_, transit_repeater_0_data_254_, transit_repeater_1_data_254_), ...
            fail drivers: 257 nets with drivers that can fight not listed under [[allow]]
              what = "drivers": tx_out_data[0], tx_out_data[100], ...

transit.tcl had moved each tx_out port to its new repeater's output net
and left the port's name on the net behind it, between stage B's inverter
and the repeater of channel 1. The database is right, but a netlist names
a net after its port, so the written netlist joined that net to the port
again, with a second driver and a loop through both repeaters::

    INVx4_ASAP7_75t_L _11201_ (.A(_01137_), .Y(tx_out_data[254]));
    BUFx10_ASAP7_75t_L transit_repeater_1_data_254_ (.A(tx_out_data[254]), ...

The port's net now takes the port's name and the net behind it the
repeater's (commit e6fc40c); a floorplan written with it has the channel 0
repeater driving tx_out_data[254] and no assign. The routed top has not
been rebuilt on it.

The rest of the run::

    OPEN  clocks       13 of 16 items passed, 354 s
            fail port_skew/func/SS/clk: 0.053345 ns (at most 0.05), transit.stage_a_data[48]_reg/CLK at 0.5555, mean 0.5021; 1 of 1672 port registers over
            fail slew/func/TT: 104.19 ps (at most 60), counter_data[6]_reg/CLK; 9 of 3559 pins over
    FAIL  drc          3 of 4 items passed, 1508 s
            fail pending/*: nothing fails under the pending row decoder_top:drc:*: remove the row
            note: the deck ran on 303 of the die's 1512 windows; --seed draws others
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/decoder_tile: nothing fails under the pending row decoder_top:levels:decoder_tile: remove the row
    FAIL  record       17 of 19 items passed, 0 s
            fail core_area_um2: 1.4281e+05, recorded as 1.3949e+05 (within 2.79e+03)
            fail setup_slack_ns: 0.032713, recorded as 0.063524 (within 0.02)
    figures: ... synth_cells=13264 die_area_um2=1.4479e+05 core_area_um2=1.4281e+05 cell_area_um2=4401.6
      wire_length_um=9.5234e+05 power_mw=286.49 period_ns=1 setup_slack_ns=0.032713 hold_slack_ns=0.005953 ...
    SIGNOFF FAIL decoder_top (not signed off): 18 passed; failed: equiv, rtl, structure, routing, ir, drc,
      lvs, slack, electrical, levels, record; open: clocks; not applicable: frozen, antenna, rebuilt, faults

The drc and levels rows are removed too. Two clock misses stay open with
new figures: one transit stage A register in its north-row channel is
clocked 53.3 ps after the mean of the port registers, and nine clock pins
of the register port's reg_clk tree see 104.2 ps of slew at TT. The
record's figures are run 10's and are not rewritten from a netlist with
the naming fault. ``make level-figures LEVEL=decoder_top`` on this run
passes all seven figures, with IR drop of 1.261% on VDD and 1.479% on VSS
against the top's 2% share. Flat timing, the clock pairs, the loop report,
the view check and the hand-off views were not run on it, since their
netlist is the faulty one.

Hold buffers by path group
--------------------------

scripts/hold_buffers.tcl follows each hold buffer to the register, tile pin
or port that it serves. Run 31 at global route::

    hold_buffers: 2228 hold buffers in build/top_c/6_grt.odb
      input_port                 1565
      transit_b                   165
      transit_a                   152
      erasure_counters            114
      output_port                  80
      column_in_*                  73
      column_out_*                 48
      register_port                11
      logic                        10
      no group                      5
      branching                     5

Seven in ten serve the input port registers, about two for each of the 769
inputs. Their cause is the specification's input hold budget, which counts
from the mean clock arrival; with 5% derate on each side of a 300 ps tree
each input is about 40 ps short at FF. The tree no longer taps those
registers early, so no clock offset causes them, and they are left as the
cost of the budget. The transit stages' 317 come from the tx_in and tx_out
port budgets in the same way. The script fails on a database without hold
buffers (seen on run 31's floorplan database).

What was not done
-----------------

- Runs 27 to 30 were trials; their databases are not kept.
- The top was rebuilt on the netlist fix (commit e6fc40c, build folder
  top_d, run 34) only to global route: placement +73.6 / -17.6 ps, as in
  run 31, and global route +22.2 / +8.9 ps with no overflow. Its detailed
  route, ECO, finish and sign-off were not run.
- The top's power grid and IR drop were not judged again: the grid is that
  of run 13 (runs/08).
