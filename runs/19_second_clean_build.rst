A second clean build: the top routes differently; stage hashes
==============================================================

Run 57 (18_repeatability.rst) is the build of release 1.0.1. Its record
left one thing unshown: that the top's detailed route, ECO and final stages
repeat in a second clean build, as its stages up to global route do (run
56). Run 60 is that second build, a ``make signoff`` in a fresh clone at
73b8e95, whose flow, RTL and constraints are those of 9510277 (73b8e95 adds
only run records), with the same pinned thread counts. Its build was not
kept, so its figures are those that the run printed.

Run 60 against run 57
---------------------

Run 60 passed every step, as run 57 did, but its top is another routed
database. The tile came out identical.

===============================  ====================  ====================
figure                           run 57                run 60
===============================  ====================  ====================
top detailed route               0 markers after 18    0 markers after 8
                                 passes                passes
top ECO                          one round, 313 cells  two rounds, 325 cells
                                                       and then 11
top setup, SS (sign-off)         +29.4                 +31.0
top hold, FF (sign-off)          +9.6                  +8.4
port skew, SS                    26.1 (clk, func);     32.7
                                 32.8 (all modes)
clock slew, TT                   36.9                  37.0
IR drop VDD / VSS                1.113 / 1.358%        1.111 / 1.354%
power                            286.19 mW             285.95 mW
flat setup, SS                   +28.0                 +30.5
flat hold, SS / FF               +19.8 / +4.6          +19.1 / +4.9
loop, all sixteen tiles          +167.9                +167.9
clock pairs, largest at SS       -60.3                 -60.1
view check, largest              -1.4                  within 1.4
tile setup / hold                +58.8 / +8.1          +58.8 / +8.1
wall time                        2 h 28 min            3 h 14 min
memory                           21.0 GB peak in the   34.5 GB peak
                                 top's detailed route  resident, as printed
===============================  ====================  ====================

Both builds meet every limit, and the record passed in both. Run 57's
report holds two port skew figures: ``clk`` in func at SS, 26.1 ps against
50 ps, and the report's ``port_skew_ns``, the largest over both modes, 32.8
ps (``clk`` in shift at SS, against 500 ps). Run 60's 32.7 ps may be the
second kind, but which figure it printed can't be checked, since its report
was not kept. Likewise the two memory figures may not measure the same
thing.

Where the two builds part was not found. Run 56 showed that the top's
floorplan, grid, placement, clock tree and global route repeat byte for byte
at 9510277, and the two detailed routes clearly differ (8 passes against
18). Whether run 60's global route was run 57's, and so whether the
detailed route is the first stage that differs, can't be told without run
60's databases.

Stage hashes
------------

``make stage-hashes`` (scripts/stage_hashes.py) now runs at the end of
``make signoff`` and writes build/stage_hashes.txt: the sha256 of 1_synth.v,
every .odb, 4_place.def, every .spef, final.def, final.v and final.gds of
both levels. A diff of two builds' files names the first stage at which they
part. The odb files, DEF and netlists carry no date and repeat byte for byte
between sessions at a fixed thread count. Each SPEF carries its time of
writing in its ``*DATE`` line and the GDS in the dates of its BGNLIB and
BGNSTR records, so for those the file is hashed a second time with the date
line left out or the date fields cleared. A GDS written twice from one
layout a few seconds apart gave two sha256 sums but one without dates.

The hashes of run 57, from ``make stage-hashes`` with ``HASHES_OUT`` outside
the build folder::

    file                                sha256                                                            sha256 without dates (SPEF *DATE, GDS BGNLIB and BGNSTR)
    build/decoder_tile/1_synth.v        53e4b95dfd8a84dc394ef654a45ca73b58992ca45a51cd6cf8f05918a95902eb  -
    build/decoder_tile/2_floorplan.odb  bb324ed8f7e8bcc72a80c288a79b87dc6b0b96a9bb519e855580f57313e37ac6  -
    build/decoder_tile/3_pdn.odb        dfdd20d6634c25d0136eb1db710faf74d10ccdb404d27caca6af903e67782ea4  -
    build/decoder_tile/4_place.def      9666c77152181c6feb4bd551451ce500be813ad1bd0d38cda2dd07669196c478  -
    build/decoder_tile/4_place.odb      8add43502ab4ef6626ff8479e5cc00226ad1ffbb6df7bfdd4ee9d7eca758cb59  -
    build/decoder_tile/5_cts.odb        4d6cf18ca6fa9f7e4c218c1b749a0e81a129098364cc7d43b2a1e2016488b33f  -
    build/decoder_tile/6_grt.odb        616d2f42f6e46df04541258fa2d5a6e077a1c495efb1447cb31eec435347c00e  -
    build/decoder_tile/7_route.odb      4c11e4d2ec460d129c8f9b844c1b61e39761e9a5ab5da34c98a81f0234e86ca1  -
    build/decoder_tile/7_route.spef     632c60039a04ac701dc8c5abf98af01793c0f1369d07c98ce05cf28a628f3af1  1ec3081bbbcf763532d345a54831574c6ab2bff6003e0f4ca343f0d1fbe09423
    build/decoder_tile/8_eco.odb        4c11e4d2ec460d129c8f9b844c1b61e39761e9a5ab5da34c98a81f0234e86ca1  -
    build/decoder_tile/final.def        42e05aff1157149b6d72f83183efc95337034cf19d2a28e58641917d90e7260a  -
    build/decoder_tile/final.gds        ae0bee80d907d865c32a585a3e3a00ece65e04b564276c1d5fcd80c1072ff66c  f2ffa0432adecf5263fabec769c5ee6ac88da94f33fd5a513f01dbf6d60ab17f
    build/decoder_tile/final.odb        35447a0f3b56a2bcee0fc704f7c40c9a9a80013d4e5168ccf7ad4f390ef023df  -
    build/decoder_tile/final.spef       6d1265ad89bc4940748c0918a5c17053b77861dda5bed5555b59e1e6c80b9760  f500ba88c7ce18c65147d7ade8a867a17f83c7bed328b095c2c0b96709cedae7
    build/decoder_tile/final.v          8909acc72842901814e48006ce57fc08c3e04c51e63051f4cec51109eed18512  -
    build/decoder_top/1_synth.v         3e5de11800d980134d439e992c355c69278a465304c004cf42d0dc94ccab6b6f  -
    build/decoder_top/2_floorplan.odb   b73230bac31ceff4f55f91d3764bbe6df8d963bfbfcafb16c3b7fec15867f5f1  -
    build/decoder_top/3_pdn.odb         722cd4b665d3dc3f1e4700bbc3557f3281ececd475a0e699ae42dbda673c0b3a  -
    build/decoder_top/4_place.def       0f117c975cc16d25c5625fc94421833a4345d2aea170370bc96aa0901006e350  -
    build/decoder_top/4_place.odb       592b0bca951c14c0ca790aa188ace7858aa3c7138c9a001fd2f941065634c6a1  -
    build/decoder_top/5_cts.odb         96b8a77b181450a2b19c11b917c12ce10f88cd05442e6bc810debb2a0f89591a  -
    build/decoder_top/6_grt.odb         1f574954c334698266b2b59d3cb92cfec4007fc4acb1149ccc8ece1192d22d24  -
    build/decoder_top/7_route.odb       6e3bba3310e7519a741816df7a31e86b9e416b42c51ae928dd4de1a44233eff3  -
    build/decoder_top/7_route.spef      d02cae413cab3ffe8ccb3486f0ca82fda103c6aa260d76f1cfab8f6ea60aaab9  0437ef86e4c4490d19e972a8b6c3aa03610648924ee12fb907ac603aa08e981c
    build/decoder_top/8_eco.odb         13d14ba84799e18e864df8e7da2d56dd8d0b9c7bce266f82c919c673078c20e1  -
    build/decoder_top/8_eco.spef        5cf95097bed8c740f2a69b80c92e565daa20db1d5b52f130249c1ce81ee9cb52  af0ab0f72a7d1899a628c3e6d7834077606963b7d5b1ef6fdef5f23350fc259e
    build/decoder_top/final.def         c23c9438a5c6146ffa59d061cae671667f73fab9d5154372fefbb77f5af95b24  -
    build/decoder_top/final.gds         399e65a9ecc4dc76ab2e420b1e6a6d9483a6cab753152763f604c7f1ff160868  1a62bb264c513b415d3d2ad0cd5e166a636505d55c6d548507ccbbab690de54b
    build/decoder_top/final.odb         3649170f4fd3ade766cdbbf223c287212b0d4f1dd7b44c958c228831777420e6  -
    build/decoder_top/final.spef        e405688803d106f83c80ecee986d137b5aef910bd5065fe44ee5fa2faf96f294  de4a558547aeec5740d984a43e5f918618678342843897352f6e4a29b4393248
    build/decoder_top/final.v           a35420cd2ac14fcefcf7bd5008156e0decd6a6ca2044d442f7b079c72adb2a0c  -

The tile's 7_route.odb and 8_eco.odb are one file, because the tile's ECO
had nothing to fix and copied the routed database. The first 16 digits of
both levels' final.v and final.spef are those in runs/acs_loop.rst, and the
tile's 1_synth.v, final.odb and final.gds are those that the tile's sign-off
report lists as its inputs.

Generated reports stay in the build folder
------------------------------------------

The loop report (``make loop-report``, views.mk) copied its result over
runs/acs_loop.rst in every ``make signoff``, so a build changed the checkout
it was built from. It now writes build/flat/acs_loop.rst only, and ``make
record-loop-report RUN=N`` times the build again under that run number and
refreshes the committed copy when a release is recorded. The other steps of
``make signoff`` were read for the same fault and write only into the build
folder: the flow under build/LEVEL, sign-off under build/signoff, the own
checks under build/checks, flat timing and clock pairs under build/flat, the
view check under build/views, the hand-off under build/handoff and now the
stage hashes in build/stage_hashes.txt. The sign-off command's record writes
runs/signoff.csv only when ``--record`` is given, which ``make signoff``
never does.

``make loop-report RUN=57`` with ``FLAT_OUT`` outside the build folder gave
the same table as runs/acs_loop.rst on run 57's build (+167.9 ps in all
sixteen tiles) and left the committed copy as it was::

    loop report: PASS

``make record-loop-report RUN=57`` wrote the same file into runs/ but for its
commit line, which named the commit it ran at. The committed copy was kept
as run 57 wrote it.

The layout picture
------------------

doc/images/decoder_top_routed.png was run 57's final DEF drawn by
flow/scripts/image.py on a 1600 x 1400 canvas, in which the outline filled
a thin band and the tiles were empty abstracts. ``make picture``
(scripts/layout_picture.py) draws the merged GDS, which holds the tiles'
layout, cropped to the die at 1400 x 392 pixels. Signal wires are drawn in
one colour a layer and the supply grid in grey beneath them, and the
picture is drawn at three times its size and averaged down, because
KLayout's own oversampling draws every wire at least one pixel wide and
fills the dense areas solid. The committed picture is that of run 57's
build.

Run 57's sign-off folders written again
---------------------------------------

A dry run of ``make signoff`` (``make -n``) in a clone whose build folder
pointed at run 57's build still ran the recipe's own commands, since the
recipe calls make. Before it was stopped, it had run both levels' sign-off
runs again into run 57's build/signoff, each of which empties its folder
first, and written build/signoff/tile-flow.log with the dry run's command
list. The tile's sign-off folder holds that new run (at 73b8e95, three
jobs). The top's run was stopped midway, and the top's folder was written
again by a whole sign-off run from run 57's checkout at 9510277 on four
jobs::

    SIGNOFF PASS decoder_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS decoder_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both read the databases of run 57, which were not touched, and every figure
in both reports equals the first runs' but the RTL simulation's time (tile
0.736 s against 0.653 s, top 8.099 s against 9.127 s). The first runs'
report.json files and the original tile-flow.log and tile-signoff.log are
lost. The figures in the README and these records are the same in both.
A dry run of ``make signoff`` is not safe, and a build folder that must stay
as it is should be read through a copy or with its files write-protected.

What was not run
----------------

- Run 60's stage hashes do not exist, so the first stage at which runs 57
  and 60 part is not known. The next pair of clean builds will give it.
- Whether the top's detailed route repeats at all between two sessions at
  the same thread count is not shown.
