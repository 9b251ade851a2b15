A clean make signoff with ECO 1: the release passes, the ECO misses setup
==========================================================================

Run 69 is a ``make signoff`` in a fresh clone of 0c56c9c with an empty build
folder, on 15 cores with the pinned thread counts: the tile, the top, both
sign-off runs, the hand-off views and own checks of release 1.0.1's flow,
then ECO 1 on the top that this build routed, its sign-off run, hand-off
views and own checks, and the stage hashes. Slacks are in ps, setup at SS
and hold at FF.

Run 68: where two clean builds part
-----------------------------------

Run 68 was the same ``make signoff`` at 7cceaf0. It was stopped 28 minutes
in, in the top's detailed route, once it was clear that its ECO sign-off
would fail (below). Its files were compared with run 57's, the build of
release 1.0.1, stage by stage:

==============================  ==========  ==========  ==========
file                            run 57      run 68      run 69
==============================  ==========  ==========  ==========
decoder_tile, every stage       same        same        same
decoder_tile/early views        same        same        same
decoder_top/1_synth.v           3e5de118    3e5de118    3e5de118
decoder_top/2_floorplan.odb     b73230ba    b73230ba    b73230ba
decoder_top/3_pdn.odb           722cd4b6    722cd4b6    722cd4b6
decoder_top/4_place.def         0f117c97    e4ed2dfd    7f9b8569
decoder_top/6_grt.odb           1f574954    65a899b1    f488f51e
==============================  ==========  ==========  ==========

The first eight hex digits of each file's sha256. The three placements
differ only in the orientation of one or two flip-flops, and the place
logs only in the count of the detailed placer's mirroring step::

    run 57  [INFO DPL-0020] Mirrored 6598 instances
    run 68  [INFO DPL-0020] Mirrored 6597 instances
    run 69  [INFO DPL-0020] Mirrored 6597 instances

    4_place.def, run 57 against run 68:
    <     - transit.stage_a_data\[124\]_reg SDFHx4_ASAP7_75t_L + PLACED ( 447282 160380 ) FN ;
    >     - transit.stage_a_data\[124\]_reg SDFHx4_ASAP7_75t_L + PLACED ( 447282 160380 ) N ;
    4_place.def, run 68 against run 69:
    <     - transit.stage_a_data\[124\]_reg SDFHx4_ASAP7_75t_L + PLACED ( 447282 160380 ) N ;
    >     - transit.stage_a_data\[124\]_reg SDFHx4_ASAP7_75t_L + PLACED ( 447282 160380 ) FN ;
    <     - tx_out_data\[35\]_reg SDFHx4_ASAP7_75t_L + PLACED ( 270864 137160 ) FN ;
    >     - tx_out_data\[35\]_reg SDFHx4_ASAP7_75t_L + PLACED ( 270864 137160 ) N ;

So the top's builds part at ``optimize_mirroring`` in its placement stage
(flow/decoder_top/stage_place.tcl), which turns a near-tie flip-flop one way
or the other from session to session at the same inputs and thread count.
Run 56's two placements that matched were alike by chance. Everything after
the placement differs from there on. The base's stage scripts are left as
they are (release 1.0.1's flow); the step is an open item.

The ECO's [frozen] exceptions
-----------------------------

From its clock tree on, run 68's top named the base repair's wire buffers
otherwise: the nine that ECO 1 removes on run 57's top (wire2391, wire2392,
wire6745 to wire6751) are wire7018 to wire7026 and others there, since the
repair numbers its buffers as it goes. The committed exceptions would have
failed its frozen check twice over, as a run with a changed list showed on
run 57's build::

    fail placement: 2 changes: _13921_ (removed), wire6745 (removed)
    fail listed: 1 frozen.except names that match no change: wire9999

So 0c56c9c gives the sign-off run the list that the edit wrote for the
build at hand (``-D frozen=build/decoder_top-eco1/frozen.toml``). The
configuration's default is still the committed list of the recorded build,
which CI reads. Before the run, eco/frozen_names.py requires the cells named
by the top's synthesis to be those of the committed list, since synthesis
repeats, and prints the repair-named ones. It was seen to fail on a list with
one synthesis name dropped (exit 1, ``FAIL synthesis cell only in the
committed list: _13921_``) and on a missing file (exit 2), and passes on
run 63's and run 67's lists (312 synthesis names each).

Run 69
------

Started at 0c56c9c, and followed here until the ECO's timing rounds. The
release 1.0.1 part passed every step in 3 h 5 min: the tile and the top
built, SIGNOFF PASS at both levels (the record included), hand-off views,
and every own check (scan shift, four-state, level figures, flat timing,
clock pairs, loop report, view check). The ECO's edit then ran as on run
57's top (466 cells and 32 registers added, 48 registers changed, 321 dead
cells removed, 895 nets routed), but the release's ECO stage, run unchanged
in the ECO's folder, could not close setup on this top::

    eco: before SS  setup    -84.0 ps  hold     21.2 ps  slew 22  capacitance 2  fanout 0
    eco: before FF  setup    145.1 ps  hold      4.0 ps  slew 7  capacitance 2  fanout 0
    eco: 37 cells added, 14 resized, 0 removed, 79 nets to route again
    eco: after  SS  setup    -50.1 ps  hold     19.8 ps  slew 6  capacitance 0  fanout 0
    eco: after  FF  setup    144.8 ps  hold     -1.5 ps  slew 0  capacitance 0  fanout 0
    eco: misses remain after this round

A second round started from -50.1 ps, added 3 cells and resized 1 (8 nets
to route again), and was stopped in its detailed route to free its memory
for run 70::

    eco: before SS  setup    -50.1 ps  hold     19.9 ps  slew 6  capacitance 0  fanout 0
    eco: 3 cells added, 1 resized, 0 removed, 8 nets to route again

So release 1.1 is not tagged. The run was stopped before the ECO's
sign-off run, hand-off views and own checks, and ``make signoff`` did not
reach its end.

The release 1.0.1 part
----------------------

The tile came out byte for byte as in run 57 (final.odb, final.v and every
stage before), so its sign-off figures are run 57's: SIGNOFF PASS, 27
checks, setup +58.8 ps, hold +8.1 ps, record passed. The top is a third
routing of the same design:

===============================  ====================  ====================
figure                           run 57 (1.0.1)        run 69
===============================  ====================  ====================
router passes to 0 markers       18                    9
top ECO stage                    one round, 313 cells  two rounds, 323 and
                                                       then 8 cells
setup, SS (sign-off)             +29.4                 +33.6 (out_erasure[7]
                                                       to counters.count[235])
hold, FF (sign-off)              +9.6                  +8.0
port skew, clk, func SS          26.1                  25.3
clock slew, TT                   36.9                  36.8
worst data slew, SS              317.9                 286.9
IR drop VDD / VSS                1.113 / 1.358%        1.112 / 1.366%
power                            286.19 mW             285.90 mW
cell area                        4,376.4 um2           4,372.7 um2
flat setup, SS                   +28.0                 +33.6
flat hold, SS / FF               +19.8 / +4.6          +21.5 / +6.7
loop, all sixteen tiles          +167.9                +167.9
clock pairs, largest at SS       -60.3                 -58.7
view check, SS / FF              -1.4 / within 1.4     -1.4 / -1.2 (0 of
                                                       5,857 outside 8 ps)
scan shift, four-state, level    pass                  pass (36 of 36
figures                                                chains; IR 1.112 /
                                                       1.366%)
===============================  ====================  ====================

The top's sign-off run (SIGNOFF PASS, 29 checks, the record included)::

    PASS  slack        36 of 36 items passed, 66 s
    PASS  clocks       16 of 16 items passed, 379 s
    PASS  drc          3 of 3 items passed, 1101 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS decoder_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock is not applicable in the clone, which has no locked limits beside
it. ``signoff run --only lock`` of all three configurations at 0c56c9c, in
the project's own checkout, passed (2, 2 and 1 items), and ``signoff lock``
gave LOCK PASS.

ECO 1 on run 69's top
---------------------

Setup at SS fails on the paths from the core reset register to the
erasure counters (2,051 endpoints in the group "erasure counters, to",
-2,883.8 ps in total). The worst, in the flow's report after the first
round (reports/8_eco.txt), against the same path on run 69's released top
(an sta session on build/decoder_top/final.odb with its SPEF at SS)::

    released top                                ECO 1, after round 1
    582.1  clock arrival at core_reset_reg      594.4
     71.5  core_reset_reg/QN (SDFHx1)           122.2 (SDFHx3, 17 loads, 22.1 fF, 119 ps slew)
     51.5  gain1865/Y                            75.8
    125.5  _13352_/Y (NOR2x2)                   145.8
    1386.2 arrival at counters.count[286]/D     1508.9
    +72.1  slack                                -50.1

In the released top, core_reset_reg's output net (_00040_) has one load,
the repair buffer gain1865, which isolates the register from the reset
fan-out and the counters' clear. The edit connects the sixteen new
ERASE_MASK next-state gates (OA211x2, eco1_1 to eco1_53) to that same net,
since eco/cones.py reuses the routed netlist's net of the same function,
and the net at the register's pin is that net. Its load grows from one
buffer to seventeen gates, the register's output slows by 50.7 ps, the
gates after it by 59.7 ps together, and with the clock 12.3 ps later the
path loses 122.7 ps. The repair sized the register up
(SDFHx3) but could not buffer the driver further on (``RSZ-0075
makeBufferedNet failed for driver _13352_/Y``). Its own estimate said the
endpoint was fixed (``-43.3`` to ``+22.0`` ps, with wire load models where
new cells had no parasitics), and the extracted wires disagreed.

On run 57's top the same edit made the same connection (16 OA211x2 on
_00040_, checked in build/decoder_top-eco1/7_route.odb of that build), but
that top's counter paths had more margin and one round closed them (-35.6
to +21.7 ps). In run 69's top the counters' clear is the worst path family
before the ECO (+33.6 ps at sign-off, out_erasure[7]_reg to
counters.count[235]_reg), so the added load breaks it.

The fix lies in the edit, not in the base. The clock leaf that the sixteen
new registers join (registers.threshold[0]'s,
clknet_4_4__leaf_clock_tap_4_out) grew from 19 to 35 sinks in both builds;
on run 69's top it moved core_reset_reg's clock by +12.3 ps.

Fan-out buffers in the edit (runs 70 and 71)
--------------------------------------------

The edit now puts the new loads of a reused net behind a buffer of its own
(BUFx4, ``eco1_fanout_N``) wherever a reused net gains more than one load
among the new cells, so that the released net carries one added pin. Both
runs ran ``make eco1`` with ECO_OUT in a folder of their own on run 69's
routed top, in run 69's clone, with the edit script of the working tree.

Run 70 placed each such buffer, like the other new cells, at the mean of
the pins that it connects to::

    eco: 466 cells and 32 registers added, 48 registers changed, 321 dead cells removed
    eco: 160 reused nets take their new loads behind a buffer of their own
    eco: 1055 nets to route
    eco: before SS  setup    -28.7 ps  hold     20.6 ps  slew 25  capacitance 3  fanout 0
    eco: before FF  setup    145.2 ps  hold      3.3 ps  slew 8  capacitance 3  fanout 0

Setup before the ECO stage's repair went from -84.0 to -28.7 ps, on the
same path. An sta session on its routed database showed why not further:
the core reset's buffer stood at the mean of its sixteen loads, 68 um from
the register (429.2, 105.8 against 361.3, 103.4 um), and the wire to it
kept registers.core_reset_reg/QN at 124.2 ps. The run was stopped in the
ECO stage's first round to free its memory for run 71.

A fan-out buffer now stands at the pin that drives its input. A copy of the
edit cut after its placement step, on the same top, put the core reset's
buffer at 362.6, 103.5 um, beside the register, with its sixteen loads on
its output. Run 71 is the whole edit with that rule.

Run 71, as far as it had gone when this record was written (the edit and
the start of the ECO stage's first round)::

    eco: 466 cells and 32 registers added, 48 registers changed, 321 dead cells removed
    eco: 160 reused nets take their new loads behind a buffer of their own
    eco: 1055 nets to route
    saved build/decoder_top-eco1c/7_route.odb after 1590 s
    eco: before SS  setup     26.0 ps  hold     21.1 ps  slew 21  capacitance 2  fanout 0
    eco: before FF  setup    145.1 ps  hold     -6.4 ps  slew 6  capacitance 2  fanout 0

Setup before the ECO stage's repair is +26.0 ps at SS, where the edit
without buffers gave -84.0 ps and run 69's released top +33.6 ps at
sign-off. The ECO stage still has a hold miss at FF (-6.4 ps) and 21 slew
pins to repair. Its rounds, the finish, sign-off and own checks had not run
when this record was written, and the run was then stopped.

Stage hashes
------------

``make signoff`` did not reach its stage-hash step. scripts/stage_hashes.py
on the release part of run 69's build gave (first 16 hex digits; the second
column leaves out the SPEF and GDS dates)::

    build/decoder_tile/final.odb         35447a0f3b56a2bc  -   (run 57: the same)
    build/decoder_tile/final.v           8909acc728429018  -   (run 57: the same)
    build/decoder_top/1_synth.v          3e5de11800d98013  -   (run 57: the same)
    build/decoder_top/2_floorplan.odb    b73230bac31ceff4  -   (run 57: the same)
    build/decoder_top/3_pdn.odb          722cd4b665d3dc3f  -   (run 57: the same)
    build/decoder_top/4_place.def        7f9b85698413f890  -
    build/decoder_top/4_place.odb        5fa4380bc169ac2c  -
    build/decoder_top/5_cts.odb          1a7c8302c922abeb  -
    build/decoder_top/6_grt.odb          f488f51eebfb8b6b  -
    build/decoder_top/7_route.odb        a8438ef5292b204a  -
    build/decoder_top/8_eco.odb          274b1b859a2b6a95  -
    build/decoder_top/final.odb          98ed5ad473125caf  -
    build/decoder_top/final.v            3c54c24e1cfb0298  -
    build/decoder_top/final.gds          f99161d63c64b3af  28cd9780f6b42fef

What was run and what was not
-----------------------------

Run 68 (7cceaf0) was stopped in the top's detailed route; only its files up
to global route were compared. Run 69 (0c56c9c) ran from a fresh clone with
an empty build folder. Its release part is complete and passed, and its ECO
part reached the ECO stage's second round and was stopped there. Neither
``signoff run --release`` nor a run of the ECO's sign-off on this build was
made. Runs 70 and 71 ran the edit from the working tree's eco/edit.tcl, in
run 69's clone; run 70 was stopped in the ECO stage's first round, and run
71 is described above as far as it had gone when this record was written.
The fan-out rule was not run on run 57's top, so runs 63 to 67 stand for the
edit without it. The sta session that timed the released path above ran on
run 69's build from a scratch script, not a make target.
