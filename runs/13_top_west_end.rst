Top route markers at the west end, port fences that hold their buffers
=======================================================================

This session kept the build folder of runs 18 to 22. The top was rebuilt
from its floorplan on the tile's abstract that obstructs the whole outline
(run 24, commit 112f3b1 with the route's marker report every fourth pass,
461cdcc), and the tile had one more whole sign-off run on the current
bench (run 23). Every top stage ran on twelve threads.

Tile with the new bench
-----------------------

Run 23 is the tile's whole sign-off run on the bench of commit 112f3b1,
whose ``test=gap`` drains the store in every end state. The rank select's
OR-chain survivor of run 19 is caught, and two survivors remain, the ones
argued unobservable before::

    PASS  mutants      2 of 2 items passed, 1686 s
            note: survivor 21 (all): rtl/survivor_store.sv:76: store.winner_gap[48] stuck at 1 ...
            note: survivor 106 (control): rtl/survivor_store.sv:214: bit 12 of a constant inverted in 'hold_count <= '0;' ...
    SIGNOFF PASS decoder_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures are those of run 20 (setup +58.8 ps, hold +8.1 ps, 15.40 mW).

Where the top's markers lie
---------------------------

With the tile's strips closed, the top's first global route needed 28
extra iterations and 34 minutes to remove its overflow, against 7 minutes
in run 21, and ended at 16.5% of the capacity with none. Setup was
-11.9 ps on tx_out_data[140] and hold +10.0 ps. The uncapped detailed
route then went 15,527, 7,173, 6,848, 4,093 and 3,734 markers in its first
five passes, at 23 to 28 minutes a pass, no faster than run 22.

The marker report of the fifth pass (scripts/drc_markers.py, 20 um bins)
put 3,456 of the 3,734 markers in the first 20 um of the die::

    3734 markers in build/decoder_top/reports/route_drc.rpt-4.rpt
    busiest 20 um bins (lower-left corner):
        1527  x      0.0  y     60.0
        1154  x      0.0  y    120.0
         712  x      0.0  y     80.0
          76  x    540.0  y    100.0
          63  x      0.0  y    100.0

The next group, about 150 markers, lay around the erasure counters at
x = 540 to 600 um. The route was stopped there, since at that rate it
could not end in the session, and the cause was read from the placement.

Cause
-----

Cell area in 10 um bins of the clock-tree database (run 24) shows the
west end at 43% to 72%, against under 10% in most of the spine::

    y      x = 0    10    20    30
    120     71.9  12.5   9.2   9.6
    110     46.1  43.0  29.7  11.8
     80     51.6  45.4  22.0   5.2
     70     43.3  28.6   8.4   8.7

The bin at x = 0, y = 120 held 482 HB4xp67 hold buffers and 178 BUFx2 port
buffers, the one at y = 70 another 373 hold buffers. Each input needs
about 40 ps of hold delay at FF (the budget counts from the mean clock
arrival), so each of the 769 in_* paths gets a port buffer and a hold
buffer. The input port registers sit in an exclusive fence at the west end
of the spine's middle band, and the buffers that repair adds later are not
its members, so the legalizer put them at the nearest sites outside it:
the corners between the fence, the column bands and the west edge, where
the 769 input wires also enter. The counters had the same pattern: their
fence held the registers alone, and the adders, 3,800 cells, were packed
against its sides at 34% to 42% while the fence itself was 20% full.

Fix
---

- The port fences are filled to 20% (port_density) instead of 35%, 43 um
  wide at the west end instead of 25.
- After each repair that adds cells (placement, clock tree, global
  route), join_fences (flow/decoder_top/session.tcl) follows the chain of
  buffers, inverters and delay cells from each port register's data input
  back to its port, over nets with one load, adds them to the fence's
  group and moves them to their register, so the legalizer spreads them
  through the fence. At the clock tree it joined 1,126 of the 1,560 hold
  buffers.
- The counter fence holds the counters' exclusive fan-in, the logic that
  serves the counters alone (exclusive_fanin): 5,017 cells in 88 um at
  20%, instead of 1,193.

A first version joined the buffers where repair had put them, which
packed them at the fence's west edge to 81%. Moving each to its register
gave, at the clock tree (build top_fence)::

    y      x = 0    10    20    30
    120      0.6   6.7   9.9   8.9
    110     51.3  38.5  43.1  50.0
     80     43.2  53.4  45.8  38.4
     70      0.0   6.8   8.3   9.3

The highest bin is now 53% against 72%, and the crowd lies along the
fence's north and south sides, where the placer pulls the registers
toward their column registers. The cell density of the spine at the
clock tree, in 4 um bins from white (empty) through red to black (full),
before and after (``make density-map``, scripts/density_map.tcl and
scripts/density_map.py, which wrote both pictures):

.. image:: ../doc/images/decoder_top_run24_cts_density.png

.. image:: ../doc/images/decoder_top_fence_cts_density.png

The west end's black bins are gone, and the counters form one block of
even density at three quarters of the width.

That version still joined chains as it walked them, so it also took
repair's long-wire buffers after input_valid_reg into the fence and moved
them to the register. Global route of top_fence then gave -85.9 ps on the
input_valid net, which ran 320 um from one BUFx16f::

    wire7471/Y (BUFx16f_ASAP7_75t_L)      29.7   715.1
    wire3218/Y (BUFx24_ASAP7_75t_L)      608.2  1323.3
    column_in_valid[7]_reg/D                     1541.4  -85.9 (VIOLATED)

A chain now joins only when it ends at a port (commit f7b759c). On run
24's clock-tree database the fixed walk joins 1,830 cells, the 768 input
port buffers and 1,062 hold buffers, and no repair buffer. The output
port's buffers do not join, since the scan chain loads each output
register as well; the east end was not crowded.

==================  ==============  ==============
figure              run 24          top_fence
==================  ==============  ==============
place, setup        +5.7            -17.7
place, hold         -16.6           -15.2
clock tree, setup   +26.6           +20.9
clock tree, hold    +7.9            +1.7
hold buffers        1,495           1,560
densest 10 um bin   71.9 um2        53.4 um2
==================  ==============  ==============

At placement the counters' worst path, from out_erasure[3]_reg over the
carry chain of a count, misses by 17.7 ps on an ideal clock; the tree's
repair takes it to +20.9 ps. Hold at the tree is below its 10 ps margin
because the joined buffers move after hold repair; global route repairs
hold again.

Global route of the trial
-------------------------

The extra iterations of the first global route are not the west end's.
A global route stopped after its first pass (congestion report of
top_fence, read with scripts/drc_markers.py) puts 10,002 of its 10,295
overflowed gcells over the north row, 8,086 of them at y = 140 to 180 um,
and 4,351 between x = 360 and 440 um, where the transit bus leaves stage A
in its 8 um channel and crosses tile 4 on M6 with the repeaters of
channel 3. Pattern routing bunches the 257 bus wires into a few gcell rows
there, and the maze iterations spread them over the tile's height. This
costs about half an hour of global route; the detailed route of runs 22
and 24 left few markers over the north row.
