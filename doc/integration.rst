Valbonne-VD integration
=======================

``decoder_top`` is a hard block of 708.48 x 201.42 um that the module DSP
places eight times, once for each receive lane. It takes the equalizer's
soft symbols on its west edge and gives the decoded steps to the outer
Reed-Solomon decoder on its east edge, while the transit bus of the transmit
direction crosses it from east to west. Its own grid runs on M8 and M9, and
the parent feeds it over supply pins on M9. Inside are the sixteen tiles in
two rows and the spine between them, as the specification's physical plan
describes.

Figures below come from the routed databases of run 10 (the top) and run 8
(the tile) unless a row says otherwise. Those marked "run 10" will change
with the next top run, and the views of that run replace them.

Outline and placement
---------------------

=====================  =====================================================
item                   value
=====================  =====================================================
outline                708.48 x 201.42 um (0.1427 mm2), LEF class BLOCK
core                   4.212 to 704.268 um in x, 1.08 to 200.34 um in y
routing inside         M1 to M7 for signals, the grid on M1, M2 and M6 to M9
obstructions           M1 to M7 over the whole outline, M8 on each mesh
                       strap, none on M9
orientation            R0 as built, or mirrored (MX, MY, R180), which the
                       LEF allows with SYMMETRY X Y
supply per copy        291 mW at TT in the bench workload (run 10), about
                       0.42 A on each rail at 0.7 V
=====================  =====================================================

The parent may route over the block only on M8 between the mesh straps and
on M9 between the supply pins. M8 holds 13 straps of 1.6 um across the
width (run 10). A quarter turn would put the west and east pins, which are
on the horizontal layers M4 and M6, on horizontal edges, so it is not
allowed. A copy mirrored about the y axis (MY) puts the soft input on the
east edge and the decoded output on the west edge, and the transit
direction flips with it.

Pins
----

Every signal pin sits on the outline. Spans are measured from the south
edge for the west and east edges and from the west edge for the north edge.

=================================================  =====  ======  ==============
ports                                              edge   layers  span (um)
=================================================  =====  ======  ==============
in_valid, in_symbols[767:0]                        west   M4, M6  75.5 to 125.9
tx_out_valid, tx_out_data[255:0]                   west   M6      128.0 to 194.9
out_valid, out_data, out_reliability, out_erasure  east   M4, M6  75.6 to 125.9
tx_in_valid, tx_in_data[255:0]                     east   M6      128.0 to 194.9
csr_*, reg_clk, reg_rst_n                          north  M7      331.8 to 351.3
clk                                                north  M7      354.24
rst_n, scan_en, scan_in[35:0], scan_out[35:0]      north  M7      357.2 to 376.0
=================================================  =====  ======  ==============

The soft input and the decoded output enter the spine, between the two
rows of tiles. The transit pins sit beside the north row. The parent must
bring 1,026 wires to the west edge and 642 to the east edge of each copy.

Clocks
------

``clk`` (1.0 GHz in function, 10 ns in shift) and ``reg_clk`` (200 MHz in
function, 10 ns in shift) are asynchronous to each other. ``clk`` enters at
the middle of the north edge and a balanced trunk carries it to the eight
columns. ``reg_clk`` drives only a small tree at the register port, under
its pins.

The Liberty views carry each clock's insertion delay to the earliest and
the latest register, at nominal delay (run 10):

==========  ======  ============  ============  ============
clock       edge    SS (ps)       TT (ps)       FF (ps)
==========  ======  ============  ============  ============
clk         rise    366 to 561    288 to 431    243 to 355
clk         fall    394 to 604    307 to 458    259 to 374
reg_clk     rise    67 to 89      51 to 70      43 to 60
reg_clk     fall    71 to 92      53 to 72      44 to 62
==========  ======  ============  ============  ============

The port budgets below count from the mean arrival at the port registers,
which sign-off measured at 463 ps (SS), 356 ps (TT) and 294 ps (FF) for
``clk`` and 90, 67 and 55 ps for ``reg_clk``, midway between early and late
arrival with 5% OCV and the SDC's BUFx4 driving each clock pin (run 10).

The views take an ideal edge at both clock pins. A slower edge delays the
whole tree, because the first buffer sees it. At SS the insertion delay of
``clk`` grows by 7, 13 and 20 ps for an input transition of 25, 50 and
100 ps (run 10, the top's netlist with the tile's views), so the parent
should drive ``clk`` with a sharp edge or add that much to its skew budget.

Resets
------

Both resets are active low, assert asynchronously and are released through
two-flop synchronizers. Every register behind them is reset synchronously,
so both clocks must run while a reset is held.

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

The block is fed over its M9 pins alone. In run 10 these are the mesh's
22 VDD and 22 VSS straps, 1.6 um wide and 199.3 um long (y from 1.071 to
200.349 um), in pairs at a 32.4 um pitch: VSS at x = 7.412 + 32.4k um and
VDD at x = 10.612 + 32.4k um, for k = 0 to 21. The parent's M9 mesh can
continue every strap across the block at the same x, or reach each strap
from above through V9. Every strap must be connected, since the block's
static drop was found with all of them held at the supply.

The next top run redraws the mesh, and every M9 strap of the new mesh
becomes a supply pin along its full length. The count and pitch of these
pins will change, so the parent must take them from that run's LEF.

The static drop limit of 3% per rail is shared inside the block, 1% in the
tile and 2% in the top, because the two add. The drop from the parent's
supply to these pins is not part of it and is the parent's to budget.

==========  ==============  =====================  ==========
level       share           measured (VDD, VSS)    run
==========  ==============  =====================  ==========
tile        1%              0.24%, 0.19%           run 8
top         2%              3.43%, 3.00%           run 10
==========  ==============  =====================  ==========

The top's figure is over its share and stands among the open items. The
next run's denser mesh is meant to close it.

Port budgets
------------

Every data port has a budget in the SDC, counted from the mean clock
arrival at the block's own port registers (see the clock section). An
input delay is the time that the parent may take after that clock edge to
bring the data to our pin, and an output delay is the time that the parent
needs after our pin. A minimum of 0 ps means that the parent's data must
not change before that clock edge, and that our outputs may change right
after it.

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

In function ``scan_en`` must be held at 0, and the SDC holds it there. The
block's analysis assumes that the parent drives every data input with the
kit's BUFx4 (RVT) and loads every output with 4 fF, with at most 320 ps of
transition anywhere.

Scan
----

The block has 36 chains, each with its own scan input and output. In shift
mode both clocks run at 10 ns (100 MHz) in phase, ``scan_en`` is high, and
every chain shifts one bit at each rising edge of its clock. ``scan_en``
also opens every clock gate. Chains may invert, because the kit's scan
flip-flop has only an inverting output.

==========  ==========================  ============  =======  ============
chains      flip-flops                  length        clock    polarity
==========  ==========================  ============  =======  ============
2s          tile s, first chain         1,439         clk      inverting
2s + 1      tile s, second chain        1,440         clk      straight
32 to 34    the top's core flip-flops   1,158 each    clk      straight
35          register port (reg_clk)     75            reg_clk  inverting
==========  ==========================  ============  =======  ============

``scan_en`` is timed on ``clk``. It may switch only while the clocks run at
the shift period, and the flow gives its paths ten core cycles for setup
(nine for hold). The Liberty views time it in a single cycle at 1 GHz, where
it needs up to 917 ps of setup at SS, so the parent must apply the same
multicycle to ``scan_en`` or time it in shift mode only.

Views
-----

``make handoff`` writes the views into build/handoff (``HANDOFF_OUT``) from
the databases in build/decoder_top and build/decoder_tile, and checks each
as it is written. ``make check-views`` then holds the Liberty views to flat
timing.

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
     - write_abstract_lef, with the M8 and M9 obstructions redrawn and
       SYMMETRY X Y added
     - reads back with the outline, all 1,822 pins, and the supplies on M9
       alone
   * - decoder_top_SS.lib, decoder_top_TT.lib, decoder_top_FF.lib
     - the flow's timing model script, one corner a session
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
from sign-off's by up to 3.9 ps (setup at FF, run 10).

Liberty views
~~~~~~~~~~~~~

The Liberty views are written at nominal delay, without uncertainty or
OCV, with the SDC's driver on every data input and none on the clocks. They
have setup and hold arcs at the inputs, a clock-to-output table against the
load at each output, and the insertion delays above. ``VDD`` and ``VSS``
appear as pins without arcs. Two effects make the input arcs optimistic for
hold, and the parent must cover them:

- The parent's derates apply to the clock-to-output arcs as to any cell
  arc, but the setup and hold arcs carry no OCV. With the sign-off's 5% at
  SS, both the setup and the hold requirement of an input grow by up to
  38 ps on ``tx_in_data`` and 28 ps on ``in_symbols`` (run 10).
- Each input's arcs carry the delay that the SDC's BUFx4 takes to charge
  the pin, which the parent's own driver then adds again. Setup is
  pessimistic and hold optimistic by that much, up to 32 ps on
  ``in_symbols``, whose pins carry up to 17 fF, and 24 ps on
  ``tx_in_data`` (run 10).

Together the two leave hold up to 59 ps optimistic at SS (``in_symbols[14]``,
run 10), so the parent should keep about 60 ps of hold margin at the
``in_*`` and ``tx_in_*`` pins beyond what the views show.

``make check-views`` compares every arc with flat timing of both levels'
netlists and SPEF, in the views' own terms: nominal delays, the SDC's
drivers and loads, and each output's pin capacitance added to its load as
the reader does. An arc may differ by at most 8 ps, the hold uncertainty of
both clocks, so that a view error alone can't make a hold check at the pins
fail. On the databases of run 10:

================================  ==================  ==================
ports                             view less flat, SS  view less flat, FF
================================  ==================  ==================
in_*, csr_*, tx_in_*              -1.4 to +0.1 ps     -1.1 to 0.0 ps
out_*                             -1.7 to -0.3 ps     -1.4 to -0.3 ps
tx_out_*                          -5.4 to -0.4 ps     -6.6 to -0.4 ps
rst_n, reg_rst_n                  -1.5 to 0.0 ps      -1.2 to 0.0 ps
scan_en                           -9.3 to +0.3 ps     0.0 to +4.6 ps
scan_in[31:0], scan_out[31:0]     -31.2 to +29.1 ps   -24.1 to +22.9 ps
scan_in[35:32], scan_out[35:32]   -1.5 to +0.1 ps     -1.2 to 0.0 ps
clock insertion                   0.0 to +1.4 ps      0.0 to +1.3 ps
================================  ==================  ==================

The check fails on the scan ports of the tile chains and, at SS, on
``scan_en``. Their paths cross a tile's pins, and the tile's own views take
an ideal edge at its clock pin and the SDC's driver at its inputs. In the
top, stream[0].tile's clock pin sees 113 ps of transition at SS, which
delays the tile's first clock buffer by about 20 ps, and a long scan wire
brings 61 ps of transition to stream[5].tile's scan input. The same error
lies under every path across a tile boundary in sign-off, which times the
top through the tile's views, so flat timing (``make flat-timing``) is the
figure to trust there. The transit outputs come nearest the limit among
the rest, because a Liberty pin can only lump their port nets of up to
26 fF.

A view written from an older database fails by far more. Views written
before the net-name ECO of run 10, when 19 clock nets had no parasitics,
differ by up to 126 ps and at every arc of ``clk``. A view written from the
global route of run 10 differs by up to 148 ps, and by 41 ps on the setup
of ``in_symbols[0]``.

What was not run
----------------

- LVS of the top traced the GDS's metal to the pins of each tile and did
  not look inside, as the kit has no LVS deck. The tile's inside was checked
  by its own run (run 8), on the same GDS file.
- The top's IR drop was solved with each tile as its abstract, its power
  (15.62 mW from its own run) drawn at the instance. The tile's own drop
  comes from its own run. The two are added, not solved as one grid.
- DRC of the top ran on 299 of the die's 1,491 windows of 10 um (run 10).
- Sign-off timed the top through the tile's Liberty views. Flat timing and
  the view check are the project's own scripts.
- The TT Liberty view is written but not compared with flat timing.
- No view has been read into a parent design. The abstract was read back
  into OpenROAD, and the SDC into OpenSTA, alone.
