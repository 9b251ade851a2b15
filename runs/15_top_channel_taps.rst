Top: channel taps for the transit stages, a reg_clk tap at the north edge
==========================================================================

Run 33 left two clock misses at the top: port skew of 53.3 ps against
50 ps at SS on one transit stage A register, and 104.2 ps of clock slew at
TT against 60 ps on nine reg_clk register pins. This record's session
started from the build folder of the last one: the top's stages up to
placement come from run 34 (commit e6fc40c, the transit net-name fix), and
the tile is run 32's. Top stages ran on twelve threads. Figures are the
flow's stage reports (build/decoder_top/reports/STAGE.txt) and logs,
setup at SS and hold at FF in ps, unless a line names the sign-off run.

Cause
-----

A probe of run 31's routed database with its SPEF at SS (a scratch
script that printed every clock pin's arrival, slew, place and driving
net, not kept) put the transit registers' clock arrivals over 70 ps, later
the further north they sat::

    stage_a_data, clknet_leaf_33_clock_tap_4_out   9 registers  y 127-131   549.0 ps
    stage_a_data, clknet_leaf_16_clock_tap_4_out   8 registers  y 186-188   578.1 ps
    stage_a_data, clknet_leaf_19_clock_tap_4_out   2 registers  y 140-186   590.4 ps
    stage_a_data, clknet_leaf_1_clock_tap_5_out    9 registers  y 130-132   528.7 ps

Both transit stages lie in exclusive fences that fill a north-row channel
(transit_a and transit_b, 8.4 um by 69 um). They hung on the spine taps of
the columns on either side, and the tree builder's buffers for them, which
belong to no fence, were legalized out of the channel to the spine (y 126)
or the north strip (y 196); every leaf then ran up or down the channel.

The nine reg_clk pins over the slew limit were counter_data registers at
the north edge (y 197 to 200), beside the register port's pins, on leaves
that they shared with register port flip-flops in the spine 80 um away::

    counter_data[6]_reg   361.9 199.7   slew 111.5 ps at SS   clknet_3_5__leaf_reg_clk
    counter_data[24]_reg  355.9 120.9   slew  42.0 ps at SS   clknet_3_5__leaf_reg_clk

Change (commit 8d4cb4f)
-----------------------

flow/decoder_top/clock_tree.tcl now gives the clk registers outside the
spine a tap per channel at their centre, fed from the trunk net of the
column west of them, and adds the tap, the buffers of its tree and its
delay buffers to the fence of its registers. Each channel tap is balanced
like the spine taps. reg_clk's registers outside the spine hang on a
buffer of their own at their centre, fed from the port's net. A channel
tap starts about 180 ps before the balance target. In a first trial it was
still 17 ps short when the tenth round, the last, measured it, so the rounds
went from 10 to 16 (one delay buffer a tap and round).

A first trial without the fence membership showed the cause again: the
tap's delay buffers alternated between y 126 and y 197, and stage A was
clocked 267 ps after the mean (setup -56.1 ps at the clock tree, with
HB4 hold cells on the transit bus). With it, the trial's clock tree gave
setup +28.5 ps and hold +0.8 ps.

At the clock tree, on placement parasitics, the clk registers' arrivals
about their mean went from -48.9 / +28.8 ps (run 34) to -22.0 / +26.0 ps,
reg_clk's worst clock slew at SS from 74.0 to 24.0 ps, and the hold
buffers of the tree stage from 1,908 to 1,461.

Run 35
------

Commit 8d4cb4f, build folder decoder_top, stages from the clock tree on:

==================  ==============  =========================================
stage               setup / hold    notes
==================  ==============  =========================================
placement (run 34)  +73.6 / -17.6
clock tree          +28.5 / +0.8    1,461 hold buffers
global route        +10.3 / +5.3    no overflow; 738 hold buffers (input
                                    port registers), 307 slew buffers
detailed route      --              0 markers after 18 passes, 2,091 s,
                                    peak 18.7 GB
ECO round 1         +23.6 / +9.5    from -2.8 / +2.1 with 18 slew misses
                                    at SS and 11 at FF; 108 cells added,
                                    220 nets routed again (markers 4171
                                    517 483 5 1 1 0)
ECO round 2         +23.5 / +9.5    two slew misses at SS; 6 cells added,
                                    11 nets routed again (markers 404 261
                                    259 0); none left
==================  ==============  =========================================

The detailed route's markers by pass::

    passes 0 to 17: 7607 1428 1110 107 29 17 16 16 2 2 2 1 1 1 1 1 1 0

On run 35's routed database and SPEF at SS, the same probe put the port
registers' groups, relative to the mean of all clk registers, at::

    input_symbols   -19.1 .. -4.6 ps
    out_*            -0.4 .. +20.6 ps
    transit stage A -16.4 .. +34.5 ps
    tx_out (stage B) -15.7 .. -7.5 ps

and reg_clk's worst clock slew at SS at 25.4 ps (111.5 ps in run 31).

The ECO stage's first lines, on the extracted wires with the finished
tile's views::

    eco: before SS  setup     -2.8 ps  hold      9.2 ps  slew 18  capacitance 0  fanout 0
    eco: before FF  setup    116.6 ps  hold      2.1 ps  slew 11  capacitance 0  fanout 0
    eco: 108 cells added, 3 resized, 0 removed, 220 nets to route again
    eco: after  SS  setup     23.6 ps  hold     19.1 ps  slew 2  capacitance 0  fanout 0
    eco: after  FF  setup    126.3 ps  hold      9.5 ps  slew 0  capacitance 0  fanout 0

The finish, the GDS and the views followed. The picture of the finished
top (``make images``, M1 to M4 and the outline) is
doc/images/decoder_top_routed.png.

Run 36: the top's whole sign-off run
------------------------------------

``signoff run signoff/decoder_top.toml -j 12 --record`` on run 35, with
the rows for clocks, structure, rtl, equiv and record taken out of
signoff/pending before it, took about 28 minutes::

    PASS lock, size, structure, design, placement, crossings, equiv, rtl,
         parasitics, electrical, slack, corners, grid, macros, coverage,
         bench, gatesim, power, lvs, exceptions, clocks, constrained, sdc,
         ir, routing, mutants, drc, levels, goals
    N/A  frozen, rebuilt, antenna, faults, record (17 figures were written
         to runs/signoff.csv, not compared)
    SIGNOFF PASS decoder_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its clock items::

    port_skew/func/SS/clk      0.032024 ns (at most 0.05), transit.stage_a_data[155]_reg/CLK at 0.5339, mean 0.5019
    port_skew/func/SS/reg_clk  0.014681 ns (at most 0.25), counter_data[5]_reg/CLK at 0.1246, mean 0.1392
    slew/func/TT               30.397 ps (at most 60), column_in_symbols[144]_reg/CLK; 0 of 3559 pins over

and its figures: setup +20.0 ps, hold +9.5 ps, 285.96 mW, die 144,790 um2,
core 142,807 um2, 950,183 um of wire, 13,264 synthesized cells. The
figures were recorded into runs/signoff.csv by this run (commit 66d8728);
run 10's were there before.

``make level-figures LEVEL=decoder_top`` on run 35: 0% SLVT, 63.9%
utilization of the core, channels 10.368 um, spine 52.380 um, IR drop
1.154% on VDD and 1.317% on VSS from the sign-off report; 7 of 7 pass.
``make scan-shift LEVEL=decoder_top``: all 36 chains shift.

Flat timing and the port reference
----------------------------------

``make flat-timing`` on run 35 first failed in every session::

    flat timing func SS: FAIL (setup slack -9.7 ps, hold slack -9.8 ps)
    flat timing func FF: FAIL (hold slack -1.8 ps)
    flat timing shift SS: FAIL (hold slack -9.8 ps)
    flat timing shift FF: FAIL (hold slack -1.8 ps)

on transit ports only: hold into transit.stage_a_data[138]_reg and setup
out of tx_out_data[142]. Neither miss exists in the top's own timing. The
SDC counts the port budgets from the register nearest the mean clock
arrival, and sign-off takes the mean over the top's registers, the tiles
being macros. Read as netlists, the tiles' 46,000 registers joined the
mean, and the reference moved to a tile register about 30 ps earlier
(a probe session, not kept)::

    mean clk 473.8 ps (flat, every register); 500.7 ps (top's own registers)
    chosen clk  stream[12].tile/store.rank_store[1].reliabilities[39]_reg/CLK

A reference step of scripts/flat_timing.tcl now reads the top's netlist
and SPEF with the tiles' Liberty views, one corner loaded as in sign-off,
and writes the pins that the SDC chose; the timing step names them to the
SDC in ``::port_reference`` (commit b54b7b8). All four sessions then pass:

==========  ==============  ==============
session     setup (ps)      hold (ps)
==========  ==============  ==============
func SS     +19.0           +15.4
func FF     +123.5          +4.1
shift SS    +838.5          +15.4
shift FF    +914.6          +4.1
==========  ==============  ==============

The add-compare-select loop has +167.9 ps in all sixteen tiles. Named a
tile register as its reference, the timing step fails as before (-9.8 ps
hold, -9.7 ps setup), and with a missing reference file it stops with an
error. The first version of the reference step ended on a top-level
``return``, which sta refuses outside a procedure, so the target failed
although all four sessions passed; it now ends with ``exit 0``, and the
target was run again to its end at commit b129017, with the same figures.

``make clock-pairs`` on run 35 reports the clock at the register pairs
across each tile's boundary. The skew is wider than run 10's 26 ps: up to
-52.0 ps at SS on stream[5].tile's input side and +39.4 ps on its output
side. The tiles' own registers sit about 30 ps before the top's, because
the tree is balanced to 1.05 times the early view's insertion delay
(250.4 ps at SS), where the finished tile's view gives 241.2 ps. Flat
timing passes across every boundary (hold at least +25.9 ps at SS and
+7.8 ps at FF), and the target has no limit, so this is left for the next
tree.

View check
----------

The hand-off views (``make handoff``) were first compared with flat
timing by a view check that still drove the inputs with a BUFx4, while
the views are written with a fixed 60 ps transition: 4,904 arcs of 5,857
fell outside 8 ps. With the check's inputs driven as the views are
(commit fa29103) and the views' clock insertion corrected, 103 arcs at SS
and 58 at FF stay outside it, all on the tiles' scan ports::

    check views SS: FAIL (103 arcs, largest -38.8 ps)
    check views FF: FAIL (58 arcs, largest -26.8 ps)
    scan_in[13]   clk  setup_rising  rise   view -168.5   flat -130.0   -38.5
    clk           min_clock_tree_path rise  view  435.1   flat  438.0    -2.9

The view writer took each tile's clock pin for a register, so the top's
min_clock_tree_path on clk was 230.5 ps against the flat 438.0 ps. Each
clock's insertion now counts its registers and its macros' pins plus the
macros' own clock tree paths; reg_clk, without macros, keeps the writer's
values, which the method reproduces.

The scan ports miss because the top's long scan nets reach the tiles at up
to 248 ps of transition, and the tiles' timing views are scalar, written at
60 ps. A probe session (the top's netlist and SPEF with the tiles' views
and the SDC at SS, not kept) read the transition at every tile input::

    tile input pins over 60, 80, 100, 150, 200 ps: 55, 47, 41, 16, 5 of 896
    248.4 ps  stream[6].tile/scan_in[1]
    210.7 ps  stream[12].tile/scan_en
    107.7 ps  stream[9].tile/clk

The scan nets, the scan enable and the clock pins of the columns nearest
the trunk's root are over the views' point; the data pins are not. The cure is in the top: keep the transition at every tile input
near the views' 60 ps, with repeaters on the scan nets and a buffer at
each tile's clock pin. That needs a new clock tree and route and was not
tried in this session. signoff/pending keeps the row.

The hand-off abstract kept write_abstract_lef's obstructions on M1 to M7,
which cover the shapes' bounding box and left a strip of 1.053 um along the
south edge open inside the outline. scripts/handoff_abstract.tcl now
obstructs every layer up to M7 over the whole outline, as the flow's own
abstract does, and fails if one of M1 to M7 has no obstruction.

Run 39: a buffer at each tile's clock pin (trial)
-------------------------------------------------

A trial of the next clock tree ran from run 35's placement to global
route in a scratch folder, with a scratch copy of
flow/decoder_top/clock_tree.tcl (not kept) that drives each tile's clock
pin from a BUFx4 of its own at the pin, fed from the column's trunk net,
in place of the trunk net itself. A probe session on each clock tree
database (placement parasitics at SS, not kept) read the tiles' inputs:

==========================  ==============  ==============
worst transition at SS      run 35          trial
==========================  ==============  ==============
tile clock pins             160.7 ps        58.0 ps
  (pins over 100 ps)        8               0
tile scan_en pins           305.1 ps        305.1 ps
tile scan_in pins           279.8 ps        279.8 ps
tile data pins              92.1 ps         92.1 ps
==========================  ==============  ==============

==================  ==================  ==================
stage               run 35              trial
==================  ==================  ==================
clock tree          +28.5 / +0.8,       +24.7 / +2.3,
                    1,461 hold buffers  1,384 hold buffers
global route        +10.3 / +5.3,       +17.4 / +9.8,
                    738 hold buffers    80 hold buffers
overflow            0                   0
==================  ==================  ==================

The balance ended with the tiles at 610 to 638 ps and the taps at 611 to
625 ps (target 618.8 ps). The trial was not routed and is not in the
flow, which stays as run 35 was built. The scan nets and scan_en into the
tiles still need repeaters at the tiles' pins; with both, the view check
can be judged again.

Release runs
------------

Both levels' sign-off runs were repeated with ``--release`` at commit
fa29103 on the same databases (the tile's of run 32, the top's of run 35),
each in a folder of its own::

    SIGNOFF PASS decoder_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS decoder_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Run 37 is the tile's, run 38 the top's; record passes at both levels
against runs/signoff.csv. They show that the release bars hold on these
databases. They are not release 1.0, which needs one ``make signoff`` from a
clean checkout at the closing commit with the project's own checks passing,
and the view check still fails.

What was not run
----------------

- No ``make signoff`` from a clean checkout. The top's stages up to
  placement are run 34's (commit e6fc40c), the rest run 35's (8d4cb4f).
  The commits after 8d4cb4f change no stage that builds a database: the
  SDC's new branch is taken only by flat timing, and the view writer's
  change gives the tile's views unchanged.
- The loop report, clock pairs and view check ran once each on run 35.
- The TT views were written but not compared with flat timing.
