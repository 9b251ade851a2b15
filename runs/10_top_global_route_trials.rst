Top: placement and global route trials before the uncapped route
=================================================================

Run 10's detailed route did not converge, and its markers gathered at the
west end of the spine and around the erasure counters. These trials
changed the top's floorplan, clock tree and hold repair one cause at a
time and judged each at placement or global route. All ran on the tile
views of run 8 (the tile outline and pins did not change with R14). Slacks
are the flow's, at SS for setup and FF for hold, in ps.

Clock taps
----------

The input port registers' early tap and the counters' late tap are gone
(flow/decoder_top/clock_tree.tcl). Every tap is balanced to one target, the
latest tile, as sign-off holds each port register within 50 ps of the mean.
The core reset synchronizer, which the placer had put at the rst_n pin on
the north edge 80 um from the nearest clock leaf (82.7 ps of clock slew in
run 10), now sits in the register port's fence in the spine. Balance after
the tree (build top_b)::

    clock balance round 7: target 507.1 ps, tiles 505 505 505 505 505 505 505 505,
      registers 0 507, 1 506, 2 506, 3 512, 4 500, 5 512, 6 508, 7 498

Erasure counters by column (rejected)
-------------------------------------

Each stream's counter went into its column's output fence. Placement then
missed by 115.7 ps (TNS -4,487 ps over 2,048 counter endpoints): the flags
that the counters add come from the output port registers at the east end,
not from the columns, so stream 8's counter took them 650 um back west::

    Startpoint: out_erasure[8]_reg
    Endpoint: counters.count[274]_reg
    counters.count[274]_reg/D (SDFHx1_ASAP7_75t_L)  945.81 1061.49 -115.68 (VIOLATED)

The counters are back in one fence at three quarters of the width, now
filled to 20% rather than the spine's 35% (counter_density), which gives
them 35 um of width instead of 20: +51.8 ps at placement.

Hold repair
-----------

With the taps balanced, the tree step inserted 4,122 hold buffers (run 10:
1,878). Traced to their endpoints, 3,578 of them served the in_* inputs,
2,278 of those between the pin and its input buffer. The in_* budget counts
from the mean clock arrival, and the 5% derate on each side of a 300 ps
tree leaves every input about 40 ps short at FF::

    263.2 ^ column_in_symbols[352]_reg/CLK    (reference, early)
    306.4 ^ input_symbols[5]_reg/CLK          (capture, late)

Four or five BUFx2 an input met that. Hold repair may now use the kit's
delay cells (hold_cells in the top's settings, freed only around
repair_timing -hold): 1,621 HB4xp67 in place of 4,122 buffers on the same
placement (build top_c), setup +22.2 and hold +7.7 after the tree.

West end
--------

The global route of that placement (build top_b) was still removing
overflow after 22 extra iterations and was stopped. A routing of the same
database with its congestion report showed 2,109 congested gcells, every
one west of x = 50 um, horizontal, on the input nets and hold buffers::

    violation type: Horizontal congestion
        srcs: net:in_symbols[194] net:in_symbols[335] ...
        comment: capacity:27 usage:32 overflow:5

Part of it lay in the strips beside the south row's end tiles, which the
wider core now reaches: buffers that spilled there could leave only on M6
or through the spine. Those strips lost their rows (a placement blockage
would not do: the placer counts every blockage into each fence's fixed
area and stopped with GPL-0301 at 1,009% in the counters' fence).

With both changes (build top_d) the tree took 1,373 hold cells and global
route ended without overflow::

    Total         12224801       1684587           13.78%             0 /  0 /  0

The transit bus
---------------

The two transit stages sit in north-row channels 2 and 4 (between columns
2 and 3, and 4 and 5), so the bus runs over the north row on M6, where the
tiles leave the layer free but for the grid's straps. At placement the
transit groups had +236 (tx_in to stage A), +716 (A to B) and +99 ps (B to
tx_out). After global route's repair, though, top_d missed setup on
tx_out_* by up to 76.2 ps and 31 pins broke the slew limit::

    tx_out_data[1] (output)              1036.22 1112.39  -76.17 (VIOLATED)
    output1673/A                          320.00  581.61 -261.61 (VIOLATED)

The resizer put the bus's repeaters over the tiles, and legalization moved
them into channels up to 40 um away. The top now places those repeaters
itself (flow/decoder_top/transit.tcl): one BUFx4f a bit in each channel
that a segment crosses (5 and 6 east of stage A, 3 between the stages, 0
and 1 west of stage B), 1,285 in all, each channel's in a fence that other
cells may share.

Detailed route of top_d
-----------------------

top_d went into the uncapped detailed route. Its first four passes left
18,772, 11,073, 10,372 and 6,959 markers (run 10: 19,263, 10,355, 9,889
and 6,653), about 18 minutes a pass on eight threads, and the fifth pass
was killed by the machine's memory limit (17 GB for the router, with two
other flows and a sign-off run beside it). A first pass of the same
database in a session of its own wrote its markers: 9,023 of the 18,772
lay between x = 500 and 550 um, at the erasure counters' fence, and 4,999
west of x = 50 um, many of them M3 shorts to VDD at x = 2.3 um beside the
west end straps::

    violation type: Short
        srcs: net:VDD net:in_symbols[615]
        bbox = (2.3400, 80.7130) - (2.3580, 80.7470) on Layer M3

Cell area in 10 um slices of the spine explains the first: the placer had
packed the counters' adders to 40 to 58% just west of their fence and the
west end's buffers to 48%, while the rest of the spine held 5 to 10%. The
top's placement density goes from 0.55 to 0.30, and the end strap pairs
move 3 um into the core, clear of the pins' escape.

Further builds
--------------

top_e added the planned transit repeaters: after the tree the transit
groups had +201 (tx_in to stage A), +507 (A to B) and +154 ps (B to
tx_out), against top_d's -76 ps at global route. Its global route ran with
M2's capacity cut to 0.5, to move the spine's long wires off the pin
layer, and was still removing overflow after 22 extra iterations (38
minutes); we stopped it, and the top keeps one adjustment of 0.15.

top_f places at 0.30 with the moved end straps. Its global route (run 17)
ended without overflow, with setup -3.1 ps and hold +10.0 ps.

================================  =======  =======  ========  ===========
build                             setup    hold     overflow  hold cells
================================  =======  =======  ========  ===========
top_b, placement (per column)     -115.7   --       --        --
top_b, clock tree                 +22.3    +9.2     --        4,122
top_c, clock tree, delay cells    +22.2    +7.7     --        1,621
top_b, global route               --       --       stopped   --
top_d, global route               -76.2    +8.7     0         1,373
top_e, clock tree                 +5.9     +8.4     --        1,546
top_e, global route, M2 0.5       --       --       stopped   --
top_f, clock tree                 +21.6    +9.3     --        1,636
top_f, global route               -3.1     +10.0    0         --
================================  =======  =======  ========  ===========
