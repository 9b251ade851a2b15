A clean build of release 1.2's sources that passes every step
=============================================================

Run 81, the build of release 1.2, did not pass every step of ``make
signoff`` (25_release_1_2.rst). Run 85 is a ``make signoff`` at b2c985e in
a fresh checkout beside the project's own, so that ``signoff run`` compares
the lock, with an empty build folder, on 15 cores with the pinned thread
counts. Since release 1.2 (b808892) the commits have changed the
documents, the run records, the layout picture and the loop report's
record, and no input of a layout stage, a sign-off run or an own check::

    README.md                               | 164 +++++++++----------
    doc/images/decoder_top_routed_run81.png | Bin 0 -> 532441 bytes
    doc/integration.rst                     | 190 +++++++++++-----------
    doc/interface.rst                       |  29 ++--
    doc/specification.rst                   |   5 +-
    runs/25_release_1_2.rst                 | 268 ++++++++++++++++++++++++++++++++
    runs/README.rst                         |  75 +++++++--
    runs/acs_loop.rst                       | 104 ++++++-------

The run took 2 h 55 min and ended with::

    signoff: every step passed

Runs 86 and 87 are the tile's and the top's ``signoff run --release`` on
run 85's build, in the same checkout, side by side.

The tile
--------

The tile's final.odb is the file of runs 57, 72, 73, 80 and 81 again
(sha256 35447a0f...)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS decoder_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with setup +58.8 ps and hold +8.1 ps, as recorded.

The top
-------

Synthesis, floorplan and grid are byte-identical to run 81's (1_synth.v
4e35b2c5..., 2_floorplan.odb eb0a9691..., 3_pdn.odb 8c1d6b78...). The
detailed placement is not: it mirrored 6,622 instances (``DPL-0020``)
against run 81's 6,620, and every later top file differs. This is the
eighth placement of the top from a clean build, as the open item on the
mirroring step in runs/README.rst describes.

Global route left no overflow (M2 at 37.3%, 14.1% over all layers), with the
flow's worst setup at +10.5 ps and hold at +8.4 ps after 173 hold buffers.
The detailed route reached 0 violations in 43 minutes
(``DRT-0267 ... peak = 24743.93 (MB)``). The ECO stage took one round and
met no router marker::

    eco: before SS  setup     15.8 ps  hold     23.2 ps  slew 3  capacitance 0  fanout 0
    eco: before FF  setup    116.5 ps  hold      6.7 ps  slew 1  capacitance 0  fanout 0
    eco: 7 cells added, 0 resized, 0 removed, 12 nets to route again
    saved build/decoder_top/8_eco.odb after 1379 s
    eco: after  SS  setup     14.0 ps  hold     23.1 ps  slew 0  capacitance 0  fanout 0
    eco: after  FF  setup    115.1 ps  hold      5.6 ps  slew 0  capacitance 0  fanout 0

These are the flow's figures with its 10 ps port margin.

The top's sign-off run in ``make signoff`` passed every check, the lock and
the record, which holds run 81's figures (run 83), included::

    PASS  bench        16 of 16 items passed, 391 s
    PASS  mutants      2 of 2 items passed, 816 s
    PASS  drc          3 of 3 items passed, 1248 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS decoder_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=================================  ======================  ======================
figure                             run 81 (release 1.2)    run 85
=================================  ======================  ======================
setup, SS                          +28.2                   +25.4
                                   (tx_out_data[141])      (tx_out_data[142])
hold, FF                           +7.6                    +8.0
port skew, clk, func SS            23.4                    21.6
port skew, both modes              28.2                    25.4
clock slew, TT                     30.5                    30.9
worst data slew, SS                314.8                   297.2
IR drop VDD / VSS                  1.187 / 1.315%          1.173 / 1.321%
power, TT                          285.63 mW               285.63 mW
cell area                          4,401.7 um2             4,408.1 um2
DRC markers unjudged               284,369                 283,907
=================================  ======================  ======================

The top's hold at FF is now on a datapath input register,
``input_symbols[29]_reg`` to ``column_in_symbols[53]_reg`` (+8.0 ps), not on
a scan path. The worst data slew is 310.1 ps at FF, on the same pin
(``_19617_/B``), against 320 ps. The worst IR drop points are at x = 22.3
um, y = 119.6 um on VDD and x = 20.8 um, y = 119.3 um on VSS, as in run 81.

The own checks
--------------

Every own check passed::

    own checks: scan-shift LEVEL=decoder_tile OUT=build/decoder_tile passed
    own checks: scan-shift LEVEL=decoder_top OUT=build/decoder_top passed
    own checks: four-state passed
    own checks: reset-skew passed
    own checks: level-figures LEVEL=decoder_tile OUT=build/decoder_tile passed
    own checks: level-figures LEVEL=decoder_top OUT=build/decoder_top passed
    own checks: 0 failed
    flat timing func SS: PASS   (setup +23.9, hold +20.3)
    flat timing func FF: PASS   (hold +6.4)
    flat timing shift SS: PASS  (setup +790.8, hold +20.3)
    flat timing shift FF: PASS
    largest skew -57.0 ps, from column_in_symbols[393]_reg to stream[8].tile/first_step.slicing[1].level[3]_reg
    loop report: PASS           (+167.9 ps in all sixteen tiles)
    check views SS: PASS (largest difference -1.4 ps)
    check views FF: PASS (largest difference -1.2 ps)

``make reset-skew`` printed ``reset skew: 320 cases, 0 clk edges and 0
reg_clk edges with a late clear, 26 late reset registers`` and ``RESET SKEW
PASS``. All 36 chains of the top shift (``scan shift: 0 of 36 chains
failed``), and the four-state run found no unknown value in 1,291 clk and
256 reg_clk edges. The view check found 0 of 5,857 arcs outside 8 ps at SS
and at FF. The worst flat hold at FF is ``stream[5].tile/out_data[9]_reg``
to ``column_out_data[79]_reg``, +6.4 ps, at a tile's outputs as in earlier
builds.

build/stage_hashes.txt holds the sha256 of every stage's files; the top's
final.odb is 0f3667b9....

Runs 86 and 87: the release runs
--------------------------------

Run 86 is the tile's ``signoff run --release`` on run 85's build, and run
87 the top's, side by side at b2c985e (3 and 12 jobs)::

    run 86  PASS  drc          3 of 3 items passed, 1480 s
            PASS  record       17 of 17 items passed, 0 s
            SIGNOFF PASS decoder_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    run 87  PASS  drc          3 of 3 items passed, 1400 s
            PASS  record       19 of 19 items passed, 0 s
            SIGNOFF PASS decoder_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Run 87's figures are those of run 85's own sign-off run of the top, all 98
of them but the bench's simulation time.

The layout picture
------------------

.. image:: ../doc/images/decoder_top_routed_run85.png

Run 85's top, drawn from its merged GDS by ``make picture`` in run 85's
checkout after the run.

What was run and what was not
-----------------------------

Everything above ran in run 85's own checkout and build folder at b2c985e.
``make signoff`` made the layout, its sign-off runs, hand-off views and
checks, and the stage hashes. Runs 86 and 87 and the picture ran
afterwards as commands of their own, at the same commit. No figure was recorded again, so
runs/signoff.csv keeps run 81's. Release 1.2 stays commit b808892 on run
81's build, and its hand-off views and the integration notes stay those of
run 81. Run 85 shows that one ``make signoff`` of release 1.2's sources
passes every step; its own layout is another one, as every clean build's
is, and it was not made a release. The loop report's generator changed
after this run (5c36ad5, the width of its input table's first column);
runs/acs_loop.rst stays run 81's.
