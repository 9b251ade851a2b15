Top clock tree: trunk, taps and balancing
=========================================

The top's clk runs as the plan draws it: from the north pin at the die's
centre down the channel between columns 3 and 4 to the middle of the
spine, then through a balanced binary trunk (BUFx16f, three levels) west
and east to one tap per column. flow/decoder_top/clock_tree.tcl places the
trunk, moves the sinks and has the tree builder build only the trees below
the taps (clock_tree_synthesis -clk_nets). All figures below are from
development runs on a tile abstract and timing views written from an
earlier routed tile, at the clock-tree stage with placement parasitics.

First try: every sink of a column on its tap, tiles included. The builder
balanced each tap's registers on their own and hung the tiles on the tap
with a buffer, so the tiles' own insertion delay (166 to 210 ps at SS in
their timing view) put their registers 115 to 150 ps after the column
registers beside them, and taps with more registers had deeper trees (the
west tap, with the 769 input port registers, 441 ps against 382 in the
east)::

    Clock clk   442.94 source latency input_valid_reg/CLK ^
               -303.30 target latency column_in_valid[7]_reg/CLK ^
    [INFO RSZ-0032] Inserted 5223 hold buffers.
    [ERROR DPL-0036] Detailed placement failed.

The tiles now hang on the trunk's last level, each tap drives only its
column's registers, and delay buffers (BUFx2) in front of the taps and of
the tiles nearest the root bring every column to the latest one. The input
port registers get a tap of their own without delay, because their hold
budget at the in_* pins counts from the mean clock arrival. The erasure
counters get a tap of their own too, balanced 40 ps after the others as
useful skew. Latest tile register and median register per column at SS
(ps), before and after balancing::

    before   tiles 507 502 501 501 464 463 471 465
             taps  424 419 427 419 388 387 389 412, counters 394
    after    tiles 505 501 499 499 513 512 499 514
             taps  506 501 509 500 515 505 504 513, counters 542

============================  ==========  ============  ===========
clock structure               setup (ps)  hold buffers  legalized
============================  ==========  ============  ===========
tree builder below taps       -39.9       5,223         no
tiles on the trunk, balanced  -4.3        1,721         yes
plus input and counter taps   +23.3       2,115         yes
============================  ==========  ============  ===========

The last row also has the reworked erasure counters (runs/04). Most hold
buffers remain on two groups whose needs conflict by about 30 ps at FF:
in_* to the input port registers (data arrives 15 ps after the pin,
against a register clocked after the mean arrival) and the input port
registers to column 0's registers 40 um away. We left both to the repair.

With the tile's global-route layer adjustment of 0.25, the first global
route of this database overflowed in 93 gcells, 60 of them at the west end
(input pins, input port registers and their hold buffers) and 25 by the
counters. At 0.15 it routed with no overflow::

    Total         10429948       1610412           15.44%             3 /  5 / 93
    Total         11649044       1603139           13.76%             0 /  0 /  0

The west cut of R7 therefore holds with the input bus on M4 and M6 and
without the south-row fallback. The transit bus did not move to M6 over the
north row: OpenROAD's global router takes no layer range or region per
net, so the bus shares the spine with the others; the spine still routes
without overflow.
