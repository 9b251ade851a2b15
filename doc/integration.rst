Valbonne-VD integration
=======================

``decoder_top`` is a hard block of 718.848 x 201.42 um that the module DSP
places eight times, once for each receive lane. It takes the equalizer's
soft symbols on its west edge and gives the decoded steps to the outer
Reed-Solomon decoder on its east edge, while the transit bus of the transmit
direction crosses it from east to west. Its mesh runs on M8 and M9, and the
parent feeds it over supply pins on M9. Inside are the sixteen tiles in two
rows and the spine between them, as the specification's physical plan
describes.

The views handed off are those of release 1.2. They come from the build of
run 81, a ``make signoff`` in a clean checkout (runs/25_release_1_2.rst).
Every figure below comes from that build: its hand-off folder
(build/handoff), the sign-off reports of decoder_top and decoder_tile, the
own checks and the final databases. Two figures could not be had from it,
and the text says so where they stand. The guides of releases 1.0.1 and 1.1
are this document at the tags release-1.0.1 and release-1.1.

Outline and placement
---------------------

=====================  =====================================================
item                   value
=====================  =====================================================
outline                718.848 x 201.42 um (0.1448 mm2), LEF class BLOCK
core                   1.08 to 717.768 um in x, 1.08 to 200.34 um in y
                       (716.688 x 199.26 um)
routing inside         M2 to M7 for signals, the grid on M1, M2 and M6 to M9
obstructions           M1 to M7 over the whole outline, M8 on each mesh
                       strap, none on M9
orientation            R0 as built, or mirrored (MX, MY, R180), which the
                       LEF allows with SYMMETRY X Y
supply per copy        286 mW at TT in the bench workload (run 81), about
                       0.41 A on each rail at 0.7 V
=====================  =====================================================

The parent may route over the block only on M8 between the mesh straps and
on M9 between the supply pins. Both layers carry the mesh as pairs of 1.6 um
straps, 1.6 um apart at a pitch of 10.8 um, which leaves 6.0 um free between
one pair and the next. M8 holds 37 horizontal straps across the width (19 VSS
and 18 VDD), and M9 the 132 vertical supply pins of the power section
(hand-off LEF of run 81).

A quarter turn would put the west and east pins, which are on the
horizontal layers M4 and M6, on horizontal edges, so it is not allowed. A
copy mirrored about the y axis (MY) puts the soft input on the east edge and
the decoded output on the west edge, and the transit direction flips with
it.

Pins
----

Every signal pin sits on the outline. Spans are measured from the south
edge for the west and east edges and from the west edge for the north edge
(hand-off LEF of run 81).

=================================================  =====  ======  ==============
ports                                              edge   layers  span (um)
=================================================  =====  ======  ==============
in_valid, in_symbols[767:0]                        west   M4, M6  75.5 to 125.9
tx_out_valid, tx_out_data[255:0]                   west   M6      128.0 to 194.9
out_valid, out_data, out_reliability, out_erasure  east   M4, M6  75.6 to 125.9
tx_in_valid, tx_in_data[255:0]                     east   M6      128.0 to 194.9
csr_*, reg_clk, reg_rst_n                          north  M7      337.0 to 356.4
clk                                                north  M7      359.44
rst_n, scan_en, scan_in[35:0], scan_out[35:0]      north  M7      362.4 to 381.2
=================================================  =====  ======  ==============

The soft input and the decoded output enter the spine, between the two
rows of tiles. The transit pins sit beside the north row. The parent must
bring 1,026 wires to the west edge and 642 to the east edge of each copy.

Clocks
------

``clk`` (1.0 GHz in function, 10 ns in shift) and ``reg_clk`` (200 MHz in
function, 10 ns in shift) are asynchronous to each other. ``clk`` enters at
the middle of the north edge, and a balanced trunk carries it to the eight
columns. There it clocks each column's two tiles and a tap in the spine for
the column's registers. The two transit stages, which sit in channels of the
north row, have a tap in each channel. ``reg_clk`` drives a small tree at
the register port, under its pins, with a separate buffer for the registers
at the north edge.

The Liberty views carry each clock's insertion delay to the earliest and
the latest register, at nominal delay and with the views' 60 ps transition
at the clock pin. The views are written from flat timing, so for ``clk``
the tiles' own registers count as they are (hand-off views of run 81):

==========  ======  ============  ============  ============
clock       edge    SS (ps)       TT (ps)       FF (ps)
==========  ======  ============  ============  ============
clk         rise    459 to 578    350 to 441    287 to 361
clk         fall    496 to 625    373 to 471    303 to 384
reg_clk     rise    105 to 117    79 to 91      64 to 75
reg_clk     fall    120 to 131    88 to 100     69 to 81
==========  ======  ============  ============  ============

The port budgets below count from the mean arrival at the top's
registers, without the tiles'. Sign-off measured it at 536 ps (SS), 406 ps
(TT) and 331 ps (FF) for ``clk`` and 128, 92 and 73 ps for ``reg_clk``,
midway between early and late arrival with 5% OCV and the SDC's BUFx4
driving each clock pin (run 81). The port registers of ``clk`` lie within
23.4 ps of that mean at SS, against the specification's 50 ps, and those of
``reg_clk`` within 6.0 ps. The worst clock slew at a register is 30.5 ps
at TT, at ``column_in_symbols[144]_reg`` (run 81).

The views' insertion delays are scalar values for a 60 ps edge and do not
follow the edge that the parent delivers. A slower edge delays the whole
tree, because the first buffer sees it. How much cannot be had from run
81's build, whose reports time ``clk`` at the views' 60 ps only. It was
measured once, on run 10's database, an earlier top with another clock
tree, when the views were first written (commit 250cdfd), and no run record
keeps that measurement. There the insertion delay of ``clk`` at SS grew by
7, 13 and 20 ps for an input transition of 25, 50 and 100 ps against an
ideal edge. The parent should
drive ``clk`` with an edge near 60 ps or add the difference to its skew
budget.

Resets
------

Both resets are active low. Each sets its two-flop synchronizer
asynchronously and is released through it. Every register behind them is
reset synchronously from a registered copy of the synchronizer's output, so
both clocks must run while a reset is held.

===========  ==================  =========================================
pin          minimum length      timing
===========  ==================  =========================================
rst_n        16 clk cycles       asserts at once, and reaches its
                                 synchronizer within 1.0 ns inside
reg_rst_n    4 reg_clk cycles    the same
===========  ==================  =========================================

The interface specification's section on resets gives the cycle in which
each port accepts its first transfer after a reset. A reset of one domain
alone leaves the other running, and the transit path has no reset.

Power
-----

The block is fed over its M9 pins alone. In run 81 these are the mesh's
66 VDD and 66 VSS straps, each 1.6 um wide and 199.278 um long (y from
1.071 to 200.349 um), in pairs at a pitch of 10.8 um. The VSS straps start
at x = 4.28 + 10.8k um and the VDD straps at x = 7.48 + 10.8k um (left
edges), for k = 0 to 65. The parent's M9 mesh can continue every strap
across the block at the same x, or reach each strap from above through V9.
Every strap must be connected, since the block's static drop was found with
all of them held at the supply.

The static drop limit of 3% per rail is shared inside the block, 1% in the
tile and 2% in the top, because the two add. The drop from the parent's
supply to these pins is not part of it and is the parent's to budget.

==========  ==============  =====================  ==========
level       share           measured (VDD, VSS)    run
==========  ==============  =====================  ==========
tile        1%              0.202%, 0.175%         run 81
top         2%              1.187%, 1.315%         run 81
==========  ==============  =====================  ==========

Each level lies within its share, and the sums (1.39% on VDD and 1.49% on
VSS) lie within the specification's 3%. The top's worst drop on both rails
is found at clock cells near the west end of the spine: on VDD at x =
22.3 um, y = 119.6 um, on VSS at x = 20.8 um, y = 119.3 um (run 81).

Port budgets
------------

Every data port has a budget in the SDC, counted from the mean clock
arrival at the top's registers (see the clock section). An input delay
is the time that the parent may take after that clock edge to bring the
data to our pin, and an output delay is the time that the parent needs
after our pin. A minimum of 0 ps means that the parent's data must not
change before that clock edge, and that our outputs may change right after
it.

==============================  =======  =========  ==========  ============
ports                           clock    func max   shift max   min (both)
==============================  =======  =========  ==========  ============
in_valid, in_symbols            clk      400 ps     400 ps      0 ps
out_*                           clk      500 ps     500 ps      0 ps
tx_in_*, tx_out_*               clk      450 ps     450 ps      0 ps
csr_*                           reg_clk  2.0 ns     2.0 ns      0 ps
scan_en, scan_in/out[34:0]      clk      250 ps     2.0 ns      0 ps
scan_in[35], scan_out[35]       reg_clk  2.0 ns     2.0 ns      0 ps
==============================  =======  =========  ==========  ============

In function ``scan_en`` must be held at 0, and the SDC holds it there.
Sign-off assumes that the parent drives every data input with the kit's
BUFx4 (RVT) and loads every output with 4 fF, with at most 320 ps of
transition anywhere.

Scan
----

The block has 36 chains, each with its own scan input and output. In shift
mode both clocks run at 10 ns (100 MHz) in phase, ``scan_en`` is high, and
every chain shifts one bit at each rising edge of its clock. ``scan_en``
also opens every clock gate. Chains may invert, because the kit's scan
flip-flop has only an inverting output. Lengths and polarities are those
that the scan shift check found on run 81, where all 36 chains shift.

==========  ==========================  ============  =======  ============
chains      flip-flops                  length        clock    polarity
==========  ==========================  ============  =======  ============
2s          tile s, first chain         1,441         clk      inverting
2s + 1      tile s, second chain        1,442         clk      straight
32          the top's core flip-flops   1,169         clk      inverting
33          the top's core flip-flops   1,169         clk      inverting
34          the top's core flip-flops   1,169         clk      inverting
35          register port (reg_clk)     76            reg_clk  straight
==========  ==========================  ============  =======  ============

``scan_en`` is timed on ``clk``. It may switch only while the clocks run at
the shift period, and the flow gives its paths ten core cycles for setup
(nine for hold). The Liberty views time it in a single cycle at 1 GHz,
where it needs up to 743 ps of setup at SS (run 81), so the parent must
apply the same multicycle to ``scan_en`` or time it in shift mode only.

Views
-----

``make handoff`` writes the views into build/handoff from the databases in
build/decoder_top and build/decoder_tile, and checks each as it is written.
``make check-views`` then holds the Liberty views to flat timing.

.. list-table::
   :header-rows: 1
   :widths: 28 34 38

   * - file
     - made by
     - checked by
   * - decoder_top.gds
     - the top's stream-out, with the tile's GDS merged in
     - one top cell, every tile instance holds the tile's layout, no empty
       cell
   * - decoder_top.lef
     - write_abstract_lef, with M1 to M7 obstructed over the outline, the
       M8 obstruction redrawn strap by strap, the M9 obstruction dropped and
       SYMMETRY X Y added
     - reads back with the outline, all 1,822 pins, and the supplies on M9
       alone
   * - decoder_top_SS.lib, decoder_top_TT.lib, decoder_top_FF.lib
     - write_timing_model in a flat timing session of both levels'
       netlists and SPEF, one corner a session, with the port budgets'
       reference pins from the top's own session
     - SS and FF against flat timing at every port (``make check-views``)
   * - decoder_top.v, decoder_tile.v
     - the final netlists
     - sign-off's gate simulation and equivalence at each level
   * - decoder_top.spef, decoder_tile.spef
     - the final extraction
     - every driver annotated in flat timing
   * - decoder_top_func.sdc, decoder_top_shift.sdc
     - write_sdc from the project's SDC, read as sign-off reads it
     - read alone in a fresh session, with the same slack at SS, TT and FF
   * - SHA256SUMS
     - sha256sum of the files above
     - nothing further

The netlists keep the physical cells (taps, fill and decaps), which have no
Liberty and stay black boxes in timing. ASAP7 has one set of extraction
rules, so each level's one SPEF serves all three corners. The tile's SPEF
belongs to every one of the sixteen instances and is read with the
instance's path.

The SDC files stand alone, in ps and fF. Each port budget names the
register whose clock arrival was nearest the mean at all three corners as
its reference pin, so the file fits this netlist alone. Sign-off picks that
register at each corner, so the worst slacks with the written file differ
from sign-off's by up to 1.9 ps in run 81 (setup at FF, +149.0 ps against
+147.0 ps), and hold by up to 0.4 ps (FF, +8.0 ps against +7.6 ps).

The views describe run 81's databases, whose sha256 sums stand in
build/handoff/SHA256SUMS. Clean builds of the same flow route the top
differently (runs 57, 60, 68, 69, 72, 73, 80 and 81), so a rebuilt top needs
views of its own.

Liberty views
~~~~~~~~~~~~~

The Liberty views are written from flat timing: the top's netlist and
SPEF, with each of the sixteen tiles read as the tile's netlist and SPEF,
one corner a session (scripts/handoff_liberty.tcl). Written from the top
with the tiles' own Liberty views, as the flow's ``views`` target still
writes the top's, the arcs that cross a tile would take the tiles' scalar
arcs at a 60 ps edge. The port budgets count from the reference pins that
a session of the top with the tiles' views chooses (flat timing's reference
step), as sign-off's do. With the tiles' registers in the mean another
register would become the reference, and every clock-to-output arc would
move with it, although the writer sets its own input and output delays.

The Liberty views are written at nominal delay, without uncertainty or
OCV. Every data input and both clock pins get a fixed 60 ps transition in
place of a driver, whose delay the model would otherwise count into every
arc. The views have scalar setup and hold arcs at the inputs, taken at that
transition, a clock-to-output table against the load at each output, and the
insertion delays above. ``VDD`` and ``VSS`` appear as pins without arcs.

The parent's derates apply to the clock-to-output arcs as to any cell arc,
but the setup and hold arcs carry no OCV. How much sign-off's 5% at SS adds
to the setup and hold requirement of an input cannot be had from run 81's
build, whose views are written without OCV and whose reports give slacks,
not requirements. It was measured once, on run 10's database at commit
250cdfd, with no run record to keep it, and both grew by up to 38 ps on
``tx_in_data`` and 28 ps on ``in_symbols``. The parent should keep
that much hold margin at the ``in_*`` and ``tx_in_*`` pins beyond what the
views show.

The view check (``make check-views``) compares every arc with flat timing of
both levels' netlists and SPEF, in the views' own terms: nominal delays, the
views' 60 ps transition on every input, 4 fF on every output, and each
output's pin capacitance added to its load as the reader does. An arc may
differ by at most 8 ps, the hold uncertainty of both clocks, so that a view
error alone can't make a hold check at the pins fail. On the hand-off views
of run 81 it passes, with 0 of 5,857 arcs outside 8 ps at either corner:

================================  ==================  ==================
ports                             view less flat, SS  view less flat, FF
================================  ==================  ==================
in_*, csr_*, tx_in_* (inputs)     0.0 ps              0.0 ps
out_*, csr_ack, csr_rdata         -1.5 to -0.2 ps     -1.4 to -0.2 ps
tx_out_*                          -0.3 to -0.2 ps     -0.3 to -0.2 ps
rst_n, reg_rst_n, scan_en         0.0 ps              0.0 ps
scan_in                           0.0 ps              0.0 ps
scan_out                          -0.4 to -0.2 ps     -0.4 to -0.2 ps
clock insertion                   0.0 ps              0.0 ps
================================  ==================  ==================

The check has failed on every wrong view it was given, among them views
written through the tiles' Liberty views and a flat view with the wrong
reference register. Runs 35, 45, 47 and 54 give those failures
(runs/15_top_channel_taps.rst to runs/18_repeatability.rst).

Flat timing
-----------

Flat timing (``make flat-timing``) times both levels' netlists and SPEF in
one session with the project's SDC, in func and shift at SS and FF. Its port
budgets count from the reference pins that a session of the top with the
tiles' views chooses, as in sign-off. With the tiles' netlists read, their
46,128 registers would otherwise join the mean arrival and move the
reference. On run 81 all four sessions pass:

==========  ==============  ==============
session     setup (ps)      hold (ps)
==========  ==============  ==============
func SS     +27.3           +19.7
func FF     +146.3          +6.3
shift SS    +789.0          +19.7
shift FF    +912.7          +6.3
==========  ==============  ==============

The add-compare-select loop has +167.9 ps in all sixteen tiles (the loop
report of run 81). The worst hold path at FF crosses a tile boundary:
``stream[8].tile/out_data[9]_reg`` to the spine's
``column_out_data[121]_reg``, +6.3 ps, where sign-off, which times the
tiles through their views, reads +7.6 ps at its worst endpoint, a scan
path in the spine.

Changes from release 1.1
------------------------

Release 1.2 is a new layout of the top from the same floorplan scripts. Its
outline, pins and power pins are those of releases 1.0.1 and 1.1 (the
hand-off LEF of run 81), and the tile is the same file, so a parent that
integrated release 1.1 places this block unchanged. At the ports the
register port takes ``reg_rst_n`` one reg_clk edge later each way, as the
interface's section on the register port reset gives it. ID is unchanged.
The chains now hold 1,169 flip-flops each in chains 32 to 34 and 76 in
chain 35, and the clock, power and timing figures above are those of the
new top.

What was not run
----------------

- LVS of the top traced the GDS's metal to the pins of each tile and did
  not look inside, as the kit has no LVS deck. The tile's inside was checked
  by the tile's own sign-off run in run 81, on the same GDS file.
- The top's IR drop was solved with each tile as its abstract, its power
  (15.38 mW, the tile's sign-off run in run 81) drawn at the instance. The
  tile's own drop comes from its own run. The two are added, not solved as
  one grid.
- DRC of the top ran on 303 of the die's 1,512 windows of 10 um, and that
  of the tile on 36 of its 56 windows (run 81). The top's 284,369 markers in
  the 17 rules that stock blocks break too were not judged.
- The power of run 81 comes from a workload simulation without cell delays,
  so glitch power is left out.
- Sign-off timed the top through the tile's Liberty views. Flat timing and
  the view check are the project's own scripts.
- The TT Liberty view is written but not compared with flat timing.
- The flow's own view of the top (``make views LEVEL=decoder_top``) is
  still written through the tiles' views. Checked on run 49's build (run
  54), it fails: 82 arcs at SS outside 8 ps (56 on ``scan_in``, 24 on
  ``scan_out``, 2 of ``clk``'s insertion), up to +12.2 ps, and ``clk``'s
  earliest insertion at FF, +11.0 ps. It is not handed off; the hand-off
  folder holds the flat view.
- The growth of ``clk``'s insertion delay with the input transition and the
  growth of the input arcs under OCV were measured on run 10's database
  only, and no run record keeps them. Run 81's build does not give them.
- No view has been read into a parent design. The abstract was read back
  into OpenROAD, and the SDC into OpenSTA, alone.
