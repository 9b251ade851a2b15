Release 1.1's second clean build: a router marker at a tile's edge
==================================================================

Run 73 is a ``make signoff`` at b1908d4 in a fresh checkout beside the
project's own, with an empty build folder and the pinned thread counts, the
first clean run with the stage-hash fix of 2b851a7. It stopped in the top's
ECO stage, which ends with an error when the router leaves a marker::

    eco: before SS  setup     10.1 ps  hold     -4.8 ps  slew 27  capacitance 0  fanout 0
    eco: before FF  setup    131.9 ps  hold     -9.3 ps  slew 22  capacitance 0  fanout 0
    eco: 298 cells added, 0 resized, 0 removed, 594 nets to route again
    [INFO DRT-0199]   Number of violations = 1.
    Error: eco.tcl, 239 eco: detailed routing left 1 markers, listed in build/decoder_top/reports/eco_drc.rpt

The tile's part had passed: the tile is the file of runs 57 and 72
(final.odb 35447a0f) and its sign-off run gave SIGNOFF PASS with 28 checks.
The run was stopped after the top's sign-off run had begun on the missing
database, since every later step needs the top.

A fifth placement
-----------------

Run 73's top placement is a fifth one (4_place.def 431ddeef). Besides the
two flip-flops of runs 57 to 72, a third one now turns, and the mirroring
count is 6,598 as in run 57::

    flip-flop                       run 57  run 68  run 69  run 72  run 73
    transit.stage_a_data[124]_reg   FN      N       FN      N       N
    tx_out_data[35]_reg             FN      FN      N       N       FN
    tx_out_data[247]_reg            FS      FS      FS      FS      S

The top's detailed route reached 0 markers after 9 passes (peak 22.2 GB).

The marker
----------

The ECO stage's repair added 298 cells, among them wire7216, a repeater
that drives stream[5].tile's scan input buffer through net7212. The router
took net7212 down the channel between stream[4].tile and stream[5].tile,
on the last M3 track before stream[5].tile's west edge (x = 453.141 um,
27 nm from the edge), and joined it to M2 there::

    violation type: Metal Spacing
    	srcs: inst:stream\[5\].tile net:net7212
    	bbox = (453.1550, 164.9610) - (453.1680, 164.9790) on Layer M2

The M2 landing of that via stops 13 nm short of the tile's M2 obstruction,
which covers the whole tile. The marker stood from the fourth pass through
the sixty-fourth, 24 minutes of the stage. On runs 57, 69 and 72, whose
builds are kept, the ECO stage's routes reached 0 markers within seven
passes.

First fix: the net routed again (run 74)
----------------------------------------

The first change to flow/scripts/eco.tcl answered a leftover marker as the
stage answers DRT-1231: the nets that the marker report names lose their
wires and the router runs once more. Run 74 ran the top's ECO stage with
it on run 73's route, at the same 12 threads. The repair and the first route
came out as in run 73, to the same marker, and net7212 routed again took the
same track and left two::

    eco: 1 markers after detailed routing, on 1 nets
    eco: net7212 loses its wires
    Error: eco.tcl, 271 eco: detailed routing left 2 markers, listed in build/decoder_top/reports/eco_drc.rpt

    bbox = (453.1550, 164.9610) - (453.1680, 164.9790) on Layer M2
    bbox = (453.1550, 158.1300) - (453.1680, 158.1480) on Layer M2

Two probes on run 74's saved database, with M3 alone or M2 and M3 blocked
beside the tile's edge, were stopped in their first pass to free the
machine for the next stage run, and gave no result.

Second fix: a strip along the tile's edge (runs 76 and 77)
----------------------------------------------------------

The route must keep net7212 off the tracks next to the tile. So for each
marker against a tile, the stage now blocks the marker's layer and the one
above (M2 and M3) in a strip two M3 pitches wide (72 nm) along that tile's
edge, routes the marked nets again, and removes the strips, since removing
a blockage can't add a marker::

    eco: M2 and M3 blocked along stream\[5\].tile at 453096 126900 453168 196020

Run 76 did this in the stage's own session, after its first route, and
came out exactly as run 74, with the same two markers and no marker against
the strips. The router of that session did not see blockages added after
its first run. The stage therefore saves its database when markers remain
(8_eco_markers.odb, with eco_drc_markers.rpt) and ends, and the Makefile
runs flow/scripts/eco.tcl once more with ``ECO_MARKERS=1``, which loads that
database, adds the strips, routes the marked nets and finishes the round as
usual. Both the release's ECO stage (Makefile) and ECO 1's (eco/eco.mk) take
that second session, in every round.

Run 77 ran that second session, with the command that the Makefile gives,
on run 76's saved first route (which is run 73's and run 74's too: the same
repair, the same 594 nets and the same marker in all three). The first
session was not run again with the final script. The router of the second
session saw the strips and moved net7212 off the tile's edge::

    eco: M2 and M3 blocked along stream\[5\].tile at 453096 126900 453168 196020
    eco: 1 markers after detailed routing, on 1 nets
    eco: net7212 loses its wires
    [INFO DRT-0199]   Number of violations = 375.
    [INFO DRT-0199]   Number of violations = 322.
    [INFO DRT-0199]   Number of violations = 322.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    saved build/decoder_top/8_eco.odb after 1251 s
    eco: after  SS  setup     10.8 ps  hold     19.8 ps  slew 0  capacitance 0  fanout 0
    eco: after  FF  setup    132.7 ps  hold      6.5 ps  slew 0  capacitance 0  fanout 0

The second session's first pass reroutes the whole die, and took 16 of its
21 minutes. net7212 now runs down M3 at x = 452.925 and 452.781 um, at
least 243 nm from the tile's edge, and crosses to x = 453.141 um only below
the tile, in the spine. Run 77's second session also read the first session's input
SPEF, whose nets no longer matched the repaired database (1,001 STA-1651
warnings, no figure read from it); the committed script reads none there,
a change that no run has exercised yet. No misses remained, so there was no second round, and the
finish, GDS and views followed from make.

Neither session changes a database on which the router ends without
markers: the first session then goes on as before, and the DRT-1231 path
destroys the same nets' wires as before, now in the order of their names.
So the released top of run 57 and every other top that release 1.0.1's
flow completes are unchanged by the fix.

The top's sign-off run (run 78)
-------------------------------

The top that run 77 finished was signed off in run 73's checkout, with the
lock compared, and then given its hand-off views and the release's own
checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  routing      6 of 6 items passed, 452 s
    PASS  drc          3 of 3 items passed, 1040 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS decoder_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

==============================  ==================  ==================
figure                          run 72 (top)        run 78 (top)
==============================  ==================  ==================
setup, SS                       +24.6               +21.3
                                (tx_out_data[153])  (tx_out_data[103])
worst internal setup, SS        +36.9               +57.8
hold, FF                        +9.5                +9.4
port skew, clk, func SS         27.1                26.6
clock slew, TT                  35.6                36.9
worst data slew, SS             293.8               297.2
IR drop VDD / VSS               1.115 / 1.363%      1.113 / 1.363%
power, TT                       286.11 mW           286.08 mW
cell area                       4,373.0 um2         4,372.6 um2
DRC windows, markers unjudged   303, 285,828        303, 284,451
==============================  ==================  ==================

Setup at SS is +21.3 ps, 17.8 ps below the recorded +39.1 ps and so inside
the record's 20 ps, on another transit output than in run 72.

.. image:: ../doc/images/decoder_top_routed_run77.png

The top of run 77 drawn from its merged GDS (``make picture``, in run 73's
checkout). net7212 runs in the channel west of stream[5].tile, the sixth
tile from the west in the north row.

The hand-off views were written (``make handoff``) and every own check of
the release passed on this build::

    own checks: 0 failed        (scan shift 2 and 36 chains, four-state, level figures)
    flat timing func SS: PASS   (setup +20.5, hold +19.8)
    flat timing func FF: PASS   (hold +5.9)
    flat timing shift SS: PASS
    flat timing shift FF: PASS
    largest skew -60.2 ps, from column_in_symbols[14]_reg to stream[0].tile/first_step.slicing[2].level[2]_reg
    loop report: PASS           (+167.9 ps in all sixteen tiles)
    check views SS: PASS (largest difference -1.4 ps)
    check views FF: PASS (largest difference -1.2 ps)

Release run of the tile (run 75)
--------------------------------

``signoff run signoff/decoder_tile.toml --release`` on run 73's tile, from
run 73's checkout, gave::

    SIGNOFF PASS decoder_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

What was run and what was not
-----------------------------

Runs 73 to 78 ran in run 73's checkout and build folder. Run 73 was
stopped after its failure, so its own ``signoff`` of the top never ran on a
database and its stage hashes were not written. Runs 74, 76 and 77 ran the
top's ECO stage in the working versions of flow/scripts/eco.tcl described
above; run 77 started from the saved first route of run 76 instead of
running the fixed stage's first session, and its second session read the
input SPEF, which the committed script no longer does. The two strip probes
on run 74's database were stopped without a result. ECO 1 was started on
run 77's top at the end (run 79). Its edit came out as in run 72 (466 cells
and 32 registers added, 321 dead cells removed, 1,055 nets to route), and
its ECO stage had begun its first repair (before it: setup +14.5 ps at SS,
hold -12.3 ps at FF; 48 cells added and 14 resized) when this record was
written. It was then stopped, so ECO 1 has no sign-off run on this top. ``signoff run
--release`` ran for the tile only. No clean ``make signoff`` has run at
43555a6 or later, so release 1.1 is not tagged.
