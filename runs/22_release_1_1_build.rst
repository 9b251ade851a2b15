Release 1.1's clean make signoff: every sign-off run passes, the stage hashes fail
==================================================================================

Run 72 is a ``make signoff`` at f7609e4 in a fresh checkout beside the
project's own, so that ``signoff run`` compares the lock, with an empty
build folder, on 15 cores with the pinned thread counts. It built and signed
off release 1.0.1's tile and top, wrote their hand-off views and ran the own
checks, then ran ECO 1 on the top that it had routed, with its sign-off run,
hand-off views and own checks, and wrote the stage hashes. Slacks are in ps,
setup at SS and hold at FF. The run took 5 h 19 min (peak resident memory
30.6 GB) and ended with::

    signoff: failed: stage-hashes

Every sign-off run gave SIGNOFF PASS and every own check passed, at both
levels and on the ECO. Only the last step, which writes the stage hashes,
failed (below), so ``make signoff`` did not pass every step at f7609e4 and
release 1.1 is not tagged there.

A fourth placement of the top
-----------------------------

The tile came out as in runs 57 and 69 (final.odb 35447a0f, the same file).
The top's synthesis, floorplan and grid are those of runs 57, 68 and 69, and
its placement is a fourth one. The four builds differ only in the
orientation of the same two flip-flops, which the detailed placer's
mirroring step turns either way::

    run 72  [INFO DPL-0020] Mirrored 6596 instances

    flip-flop                       run 57   run 68   run 69   run 72
    transit.stage_a_data[124]_reg   FN       N        FN       N
    tx_out_data[35]_reg             FN       FN       N        N

So the four runs so far have taken the four combinations of the two. The
detailed route reached 0 violations after 17 passes, with a peak of 29.9 GB
(``DRT-0267 ... peak = 29887.89 (MB)``), above the 24.8 GB of run 49. The
top's ECO stage took two rounds::

    eco: before SS  setup     14.6 ps  hold     -7.4 ps  slew 20  capacitance 0  fanout 0
    eco: 301 cells added, 0 resized, 0 removed, 600 nets to route again
    eco: after  SS  setup     15.1 ps  hold     25.1 ps  slew 9  capacitance 0  fanout 0
    eco: after  FF  setup    134.8 ps  hold      5.2 ps  slew 8  capacitance 0  fanout 0
    eco: 6 cells added, 2 resized, 0 removed, 15 nets to route again
    eco: after  SS  setup     14.9 ps  hold     25.5 ps  slew 0  capacitance 0  fanout 0

These are the flow's figures with its 10 ps port margin. Sign-off read the
top's setup as +24.6 ps, on the transit output tx_out_data[153], 14.4 ps
below the recorded +39.1 ps and inside the record's 20 ps.

ECO 1 on run 72's top
---------------------

The edit ran with the fan-out rule of f7609e4, under which the new loads
of a reused net hang behind a BUFx4 at the net's driver::

    eco: 466 cells and 32 registers added, 48 registers changed, 321 dead cells removed
    eco: 160 reused nets take their new loads behind a buffer of their own
    eco: 1055 nets to route
    saved build/decoder_top-eco1/7_route.odb after 1432 s

The ECO stage's first round closed every miss, so no second round ran::

    eco: before SS  setup     16.4 ps  hold     22.6 ps  slew 23  capacitance 2  fanout 0
    eco: before FF  setup    135.6 ps  hold    -12.2 ps  slew 5  capacitance 2  fanout 0
    eco: 41 cells added, 13 resized, 0 removed, 79 nets to route again
    eco: after  SS  setup     16.3 ps  hold     23.6 ps  slew 0  capacitance 0  fanout 0
    eco: after  FF  setup    135.5 ps  hold     10.1 ps  slew 0  capacitance 0  fanout 0

eco/frozen_names.py found the edit's list to be the committed one, and the
nine repair buffers that the edit removes happen to carry the same names as
in run 57::

    frozen names: build 321 (312 from synthesis, 9 from repair), committed 321 (312 from synthesis, 9 from repair)
    frozen names: pass, the synthesis names are the same

The ECO's sign-off run, with the lock compared::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 61 s
    PASS  frozen       6 of 6 items passed, 112 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS decoder_top-eco1: 31 passed; not applicable: antenna, rebuilt, faults

The [frozen] figures are 667 cells added, 321 removed, 0 resized, 0 moved
and 1,632 nets routed again, within the specification's 900 and 2,000.
Run 63 on run 57's top, without the fan-out buffers, added 508. The
record compares this ECO with run 65's figures, taken on run 57's top.

==============================  ==================  ==================  ==================
figure                          run 57 (1.0.1)      run 72, release     run 72, ECO 1
==============================  ==================  ==================  ==================
sign-off                        PASS, 29 checks     PASS, 30 checks     PASS, 31 checks
setup, SS                       +29.4               +24.6               +26.2
                                                    (tx_out_data[153])  (tx_out_data[153])
worst internal setup, SS        --                  +36.9 (out_erasure  +40.1 (the same
                                                    [7] to counters)    path)
hold, FF                        +9.6                +9.5                +10.1
port skew, clk, func SS         26.1                27.1                28.5
clock slew, TT                  36.9                35.6                42.7
                                                                        (registers.
                                                                        read_hold[2])
worst data slew, SS             317.9               293.8               289.2
IR drop VDD / VSS               1.113 / 1.358%      1.115 / 1.363%      1.115 / 1.363%
power, TT                       286.19 mW           286.11 mW           286.23 mW
cell area                       4,376.4 um2         4,373.0 um2         4,418.4 um2
flat setup, SS                  +28.0               +23.7               +24.7
flat hold, SS / FF              +19.8 / +4.6        +19.4 / +5.7        +19.1 / +5.5
loop, all sixteen tiles         +167.9              +167.9              +167.9
clock pairs, largest at SS      -60.3               -60.9               -60.8
view check, SS / FF             -1.4 / within 1.4   -1.3 / -1.2         0 of 5,857 (-1.3 / -1.2)
scan chains                     36 of 36            36 of 36            36 of 36 (chains 32 to 34: 1,162, 1,180 and 1,164)
four-state                      pass                pass                pass (ID 56440218)
==============================  ==================  ==================  ==================

The ECO's clock slew rose from 35.6 to 42.7 ps, at the leaf that the
sixteen new ERASE_MASK registers share with registers.threshold[0] and the
register port's read holding registers. That is inside the specification's
60 ps, and the leaf was not split (an open item since run 71).

The ECO's own checks (``make eco1-checks``) all passed::

    PASS scan shift: decoder_top, all 36 chains
    four-state: 1291 clk and 256 reg_clk edges checked, 0 unknown values on out_valid, csr_ack and tx_out_valid, 0 on the data outputs
    flat timing func SS: PASS      (setup +24.7, hold +19.1)
    flat timing func FF: PASS      (hold +5.5)
    largest skew -60.8 ps, from column_in_symbols[6]_reg to stream[0].tile/first_step.slicing[1].level[0]_reg
    loop report: PASS              (+167.9 ps in all sixteen tiles)
    check views SS: PASS (largest difference -1.3 ps)
    check views FF: PASS (largest difference -1.2 ps)
    eco1 paths: ERASE_MASK to mask copies  SS setup   417.9  erase_mask[0]_reg/QN -> stream[0].mask_copy_reg/D
    eco1 paths: erasure compares           SS setup   465.8  stream[9].tile/out_reliability[2] -> column_out_erasure[18]_reg/D
    eco1 paths: read data                  SS setup   849.2  counter_index[1]_reg/QN -> registers.read_hold[10]_reg/D
    eco1 paths: read data                  FF hold     24.0  registers.port_reset_reg/QN -> registers.read_hold[28]_reg/D
    ECO checks: 0 failed

The new paths' worst hold is +24.0 ps at FF (the mask copies +81.8 ps, the
erasure compares +30.2 ps).

.. image:: ../doc/images/eco1_cells_run72.png

The ECO's cells on run 72's top (``make eco1-picture``): 667 added and 321
removed, as sign-off's [frozen] check counts them.

Stage hashes
------------

``make stage-hashes`` is the run's last step, which writes
build/stage_hashes.txt. The step failed, because scripts/stage_hashes.py expected every level's
named files (1_synth.v, 4_place.def and the final files) in the ECO's two
folders too, which hold no synthesis or placement of their own::

    build/eco1/synth/4_place.def         missing
    build/eco1/synth/final.def           missing
    build/eco1/synth/final.gds           missing
    build/eco1/synth/final.v             missing
    build/decoder_top-eco1/1_synth.v     missing
    build/decoder_top-eco1/4_place.def   missing
    make[1]: *** [Makefile:195: stage-hashes] Error 1
    signoff: failed: stage-hashes

Runs 63 to 69 never reached this step with both ECO folders in place. The
script now takes ``FOLDER:NAME,NAME`` for a folder that holds only the named
files, and the Makefile names the ECO's (1_synth.v in build/eco1/synth;
final.def, final.v and final.gds besides the databases and SPEF in
build/decoder_top-eco1). Run at the fix in run 72's checkout it passes on
run 72's build, and it still fails (exit 1) on a named file that is missing
(``build/decoder_top-eco1:1_synth.v``). No clean ``make signoff`` has run
with the fix.

The hashes that the fixed script wrote for run 72's build (first 16 hex
digits; the second column leaves out the SPEF and GDS dates)::

    build/decoder_tile/final.odb         35447a0f3b56a2bc  -   (runs 57 and 69: the same)
    build/decoder_tile/final.gds         4a8dec147a173c3f  f2ffa0432adecf52   (the same without dates)
    build/decoder_top/1_synth.v          3e5de11800d98013  -   (runs 57 and 69: the same)
    build/decoder_top/2_floorplan.odb    b73230bac31ceff4  -   (the same)
    build/decoder_top/3_pdn.odb          722cd4b665d3dc3f  -   (the same)
    build/decoder_top/4_place.def        e2e79662aabfd52c  -
    build/decoder_top/6_grt.odb          dec40fd947d417b9  -
    build/decoder_top/7_route.odb        a7799e8aa665f553  -
    build/decoder_top/final.odb          6a022ae46d2b2634  -
    build/decoder_top/final.v            feedc3e0aefa0226  -
    build/eco1/synth/1_synth.v           7b5d1c25a2a78021  -
    build/decoder_top-eco1/7_route.odb   a605b0b1e70c6869  -
    build/decoder_top-eco1/final.odb     f2d39be7c2300728  -
    build/decoder_top-eco1/final.v       eb91df4bc26a9c1c  -
    build/decoder_top-eco1/final.gds     4e945b05b7470028  18f821d837f5d47b

What was run and what was not
-----------------------------

Everything above comes from the one ``make signoff`` of run 72 and its
build folder, but for the picture and the stage-hash fix, which were run
in run 72's checkout afterwards. ``signoff run --release`` was not run on
this build. The fan-out rule was not run on run 57's top, so runs 63
to 67 stand for the edit without it. During the run, run 71's ECO stage was
resumed on run 69's build to see its first round; it was stopped in its
detailed route when run 72's top route began, to keep the machine's memory
for run 72, and gave no result.
