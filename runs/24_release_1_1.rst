Release 1.1: the clean build at 54d32b8
=======================================

Run 80 is a ``make signoff`` at 54d32b8 in a fresh checkout beside the
project's own, so that ``signoff run`` compares the lock, with an empty
build folder, on 15 cores with the pinned thread counts. It built and signed
off release 1.0.1's tile and top, wrote their hand-off views and ran the own
checks, then ran ECO 1 on the top that it had routed, with its sign-off run,
hand-off views and own checks, and wrote the stage hashes. Slacks are in ps,
setup at SS and hold at FF. ECO 1 was still running when this record was written; the record gives
what had ended by then.

The tile
--------

The tile is the file of runs 57, 72 and 73 again (final.odb identical to run
73's) and its sign-off run gave::

    SIGNOFF PASS decoder_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with setup +58.8 ps and hold +8.1 ps, as recorded.

A sixth placement of the top
----------------------------

The top's placement is a sixth one (4_place.def 1298dbb3). It differs from
run 73's in one flip-flop only, tx_out_data[35]_reg, which turns back to N;
the detailed placer mirrored 6,597 instances::

    flip-flop                       run 57  run 68  run 69  run 72  run 73  run 80
    transit.stage_a_data[124]_reg   FN      N       FN      N       N       N
    tx_out_data[35]_reg             FN      FN      N       N       FN      N
    tx_out_data[247]_reg            FS      FS      FS      FS      S       S

The detailed route reached 0 markers after 12 passes in 52 minutes
(``DRT-0267 ... peak = 21559.43 (MB)``).

The ECO stage's marker session in a clean build
-----------------------------------------------

The top's ECO stage met the same marker as run 73, at the same place, on
another repeater net of its repair (net7172): one M2 spacing marker 13 nm
from stream[5].tile's west edge::

    eco: before SS  setup     -9.1 ps  hold    -10.7 ps  slew 11  capacitance 0  fanout 0
    eco: before FF  setup    112.7 ps  hold    -12.9 ps  slew 2  capacitance 0  fanout 0
    eco: 324 cells added, 7 resized, 0 removed, 657 nets to route again
    eco: router markers remain, 1 in build/decoder_top/reports/eco_drc_markers.rpt

    violation type: Metal Spacing
    	srcs: inst:stream\[5\].tile net:net7172
    	bbox = (453.1550, 164.9610) - (453.1680, 164.9790) on Layer M2

The marker stood from the fourth of the first session's 45 passes to its
last. The Makefile then ran the second session (``ECO_MARKERS=1``), as
committed in 43555a6 and e0a51be, for the first time in a clean build and
without an input SPEF. It blocked the strip along the tile's edge and routed
the net clean in five passes::

    eco: M2 and M3 blocked along stream\[5\].tile at 453096 126900 453168 196020
    eco: 1 markers after detailed routing, on 1 nets
    eco: net7172 loses its wires
    [INFO DRT-0199]   Number of violations = 365.
    [INFO DRT-0199]   Number of violations = 351.
    [INFO DRT-0199]   Number of violations = 351.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    saved build/decoder_top/8_eco.odb after 1430 s
    eco: after  SS  setup    -19.3 ps  hold     24.0 ps  slew 8  capacitance 1  fanout 0
    eco: after  FF  setup    134.3 ps  hold      8.4 ps  slew 2  capacitance 1  fanout 0
    eco: misses remain after this round

A second round repaired the rest, and its router ended clean without the
marker session::

    eco: before SS  setup     -6.3 ps  hold     15.1 ps  slew 8  capacitance 1  fanout 0
    eco: 10 cells added, 6 resized, 0 removed, 29 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    eco: after  SS  setup     22.6 ps  hold     16.1 ps  slew 0  capacitance 0  fanout 0
    eco: after  FF  setup    123.6 ps  hold      3.4 ps  slew 0  capacitance 0  fanout 0

These are the flow's figures with its 10 ps port margin.

The top's sign-off run
----------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  routing      6 of 6 items passed, 536 s
    PASS  drc          3 of 3 items passed, 1215 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS decoder_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

==============================  ==================  ==================
figure                          run 78 (top)        run 80 (top)
==============================  ==================  ==================
setup, SS                       +21.3               +32.6
                                (tx_out_data[103])  (tx_out_data[142])
worst internal setup, SS        +57.8               +55.4
hold, FF                        +9.4                +9.2
port skew, clk, func SS         26.6                27.4
clock slew, TT                  36.9                36.9
worst data slew, SS             297.2               297.9
IR drop VDD / VSS               1.113 / 1.363%      1.118 / 1.358%
power, TT                       286.08 mW           285.94 mW
cell area                       4,372.6 um2         4,372.1 um2
DRC windows, markers unjudged   303, 284,451        303, 284,587
==============================  ==================  ==================

The hand-off views were written (``make handoff``) and every own check of
the release passed::

    own checks: 0 failed        (scan shift 2 and 36 chains, four-state, level figures)
    flat timing func SS: PASS   (setup +31.3, hold +20.4)
    flat timing func FF: PASS   (hold +5.4)
    flat timing shift SS: PASS
    flat timing shift FF: PASS
    largest skew -59.5 ps, from column_in_symbols[14]_reg to stream[0].tile/first_step.slicing[2].level[2]_reg
    loop report: PASS           (+167.9 ps in all sixteen tiles)
    check views SS: PASS (largest difference -1.3 ps)
    check views FF: PASS (largest difference -1.2 ps)

ECO 1 on run 80's top
---------------------

The edit came out as in runs 72 and 79::

    eco: 466 cells and 32 registers added, 48 registers changed, 321 dead cells removed
    eco: 160 reused nets take their new loads behind a buffer of their own
    eco: 1055 nets to route
    saved build/decoder_top-eco1/7_route.odb after 1832 s

Its ECO stage's first round ended with two slew misses, and a second round
began::

    eco: before SS  setup     24.2 ps  hold     15.5 ps  slew 21  capacitance 1  fanout 0
    eco: before FF  setup    124.8 ps  hold     -7.2 ps  slew 5  capacitance 1  fanout 0
    eco: 48 cells added, 14 resized, 0 removed, 97 nets to route again
    eco: after  SS  setup     23.0 ps  hold     20.9 ps  slew 2  capacitance 0  fanout 0
    eco: after  FF  setup    124.2 ps  hold      9.6 ps  slew 2  capacitance 0  fanout 0
    eco: misses remain after this round
    eco: 4 cells added, 0 resized, 0 removed, 7 nets to route again

The rest of ECO 1 (its GDS, sign-off run, hand-off views and own checks)
and the stage hashes had not run when this record was written, so release
1.1 is not tagged on it yet.

