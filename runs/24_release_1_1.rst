Release 1.1: the clean build at 54d32b8
=======================================

Run 80 is a ``make signoff`` at 54d32b8 in a fresh checkout beside the
project's own, so that ``signoff run`` compares the lock, with an empty
build folder, on 15 cores with the pinned thread counts. It built and signed
off release 1.0.1's tile and top, wrote their hand-off views and ran the own
checks, then ran ECO 1 on the top that it had routed, with its sign-off run,
hand-off views and own checks, and wrote the stage hashes. Slacks are in ps,
setup at SS and hold at FF. The run took 6 h 41 min (peak resident memory
22.1 GB) and ended with::

    signoff: every step passed

Every sign-off run gave SIGNOFF PASS with the lock compared (decoder_tile
28 checks, decoder_top 30, decoder_top-eco1 31), every own check passed on
the base and on the ECO, and the stage hashes were written. Release 1.1 is
tagged at 54d32b8 (``release-1.1``).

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

eco/frozen_names.py found the synthesis names of the removed cells to be the
committed ones. Four of the nine repair buffers that the edit removes carry
other names than in the committed list of run 57's top, which the script
prints and does not judge::

    frozen names: build 321 (312 from synthesis, 9 from repair), committed 321 (312 from synthesis, 9 from repair)
    frozen names: repair cell only in the build's list: wire6741
    ...
    frozen names: repair cell only in the committed list: wire6751
    frozen names: pass, the synthesis names are the same

The ECO stage took two rounds, and its router ended clean in both without
the marker session::

    eco: before SS  setup     24.2 ps  hold     15.5 ps  slew 21  capacitance 1  fanout 0
    eco: before FF  setup    124.8 ps  hold     -7.2 ps  slew 5  capacitance 1  fanout 0
    eco: 48 cells added, 14 resized, 0 removed, 97 nets to route again
    eco: after  SS  setup     23.0 ps  hold     20.9 ps  slew 2  capacitance 0  fanout 0
    eco: after  FF  setup    124.2 ps  hold      9.6 ps  slew 2  capacitance 0  fanout 0
    eco: misses remain after this round
    eco: 4 cells added, 0 resized, 0 removed, 7 nets to route again
    eco: after  SS  setup     23.9 ps  hold     20.0 ps  slew 0  capacitance 0  fanout 0
    eco: after  FF  setup    124.5 ps  hold      9.6 ps  slew 0  capacitance 0  fanout 0

The ECO's sign-off run, with the lock compared::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 78 s
    PASS  frozen       6 of 6 items passed, 134 s
    PASS  drc          3 of 3 items passed, 1505 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS decoder_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults

    frozen      placement: frozen.except allows 321 changes
    goals       cells_added: 678 (at most 900)
    goals       nets_rerouted: 1684 (at most 2000)

==============================  ==================  ==================
figure                          ECO 1, run 72       ECO 1, run 80
==============================  ==================  ==================
cells added, removed            667, 321            678, 321
cells resized, moved            0, 0                0, 0
nets routed again               1,632               1,684
setup, SS                       +26.2               +33.2
                                (tx_out_data[153])  (tx_out_data[142])
worst internal setup, SS        +40.1               +56.9
hold, FF                        +10.1               +9.6
port skew, clk, func SS         28.5                27.9
clock slew, TT                  42.7                40.8
worst data slew, SS             289.2               297.8
IR drop VDD / VSS               1.115 / 1.363%      1.118 / 1.358%
power, TT                       286.23 mW           286.06 mW
cell area, um2                  4,418.4             4,419.0
DRC windows, markers unjudged   303, 287,017        303, 286,414
==============================  ==================  ==================

The ECO's hand-off views (``make eco1-handoff``) and its own checks
(``make eco1-checks``)::

    PASS scan shift: decoder_top, all 36 chains
    four-state: 1291 clk and 256 reg_clk edges checked, 0 unknown values on out_valid, csr_ack and tx_out_valid, 0 on the data outputs
    flat timing func SS: PASS   (setup +32.0, hold +20.2)
    flat timing func FF: PASS   (hold +5.4)
    flat timing shift SS: PASS
    flat timing shift FF: PASS
    largest skew -59.2 ps, from column_in_symbols[14]_reg to stream[0].tile/first_step.slicing[2].level[2]_reg
    loop report: PASS           (+167.9 ps in all sixteen tiles)
    check views SS: PASS (largest difference -1.3 ps)
    check views FF: PASS (largest difference -1.2 ps)
    eco1 paths: ERASE_MASK to mask copies  SS setup   439.8  erase_mask[7]_reg/QN -> stream[7].mask_copy_reg/D
    eco1 paths: ERASE_MASK to mask copies  FF hold     77.6  erase_mask[4]_reg/QN -> stream[4].mask_copy_reg/D
    eco1 paths: erasure compares           SS setup   465.6  stream[1].tile/out_reliability[2] -> column_out_erasure[2]_reg/D
    eco1 paths: erasure compares           FF hold     29.4  stream[15].mask_copy_reg/QN -> column_out_erasure[31]_reg/D
    eco1 paths: read data                  SS setup   876.4  counter_index[1]_reg/QN -> registers.read_hold[14]_reg/D
    eco1 paths: read data                  FF hold     27.9  registers.port_reset_reg/QN -> registers.read_hold[4]_reg/D
    ECO checks: 0 failed

The scan chains 32 to 34 hold 1,162, 1,180 and 1,164 flip-flops, 32 more
than the base's 3 x 1,158.

.. image:: ../doc/images/decoder_top_eco1_routed_run80.png

The top after ECO 1 of run 80, drawn from its merged GDS (``make picture``
with ``PICTURE_GDS=build/decoder_top-eco1/final.gds``, in run 80's
checkout).

.. image:: ../doc/images/eco1_cells_run80.png

Where ECO 1's cells went on run 80's top (``make eco1-picture``): 678
cells added (red) and 321 removed (blue), over the tiles in grey.

Stage hashes
------------

build/stage_hashes.txt holds the sha256 of every stage's files. Against
run 72's list, the tile's files are all the same, the dated SPEF and GDS
files once their dates are left out. The top's synthesis, floorplan and
grid (1_synth.v, 2_floorplan.odb, 3_pdn.odb) are the same, and every
top file from 4_place.def on differs, so the placement is the first stage
at which the two builds part. ECO 1's patched synthesis (build/eco1/synth)
is the same.

What was run and what was not
-----------------------------

Everything above ran in run 80's own checkout and build folder, by ``make
signoff`` alone, except the two pictures, which were drawn from its build
afterwards. ``signoff run --release`` did not run on this build at any
level. The [frozen] exceptions that the sign-off run used are the list that
run 80's edit wrote; four of its nine repair-named cells differ from the
committed list, which was not written again (``make eco1-record`` was not
run).
