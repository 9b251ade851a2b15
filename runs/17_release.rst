Release: the top's view from flat timing, the ECO's port reference
==================================================================

Run 45 left two things open: the view check (``make check-views``) failed
at SS with 85 arcs on the scan ports up to +12.2 ps, and the top's setup
margin at SS was +0.8 ps on the transit output tx_out_data[147], where the
flow's own view, with its 10 ps port margin, read +1.2 ps. Figures are the
flow's stage reports (build/decoder_top/reports/STAGE.txt) and logs, setup
at SS and hold at FF in ps, unless a line names the sign-off run.

The top's view from flat timing (commit 7342b28, run 47)
--------------------------------------------------------

The hand-off Liberty of decoder_top was written by the flow's view script
from the top's database with the tiles' Liberty views. Those are scalar,
written at a 60 ps edge at every pin, and every arc that crosses a tile took
them, while the top's pin buffers (runs/16) give the tiles' scan and clock
pins 16 to 54 ps. ``make handoff`` now writes the view in a flat sta session
of both levels (scripts/handoff_liberty.tcl): the top's netlist and SPEF,
each tile as the tile's netlist and SPEF, one corner a session, with the
SDC's fixed 60 ps transition on the top's own inputs as before.

Three views of run 45 at SS, each against ``make check-views``:

======================================  ============  =================
view                                    arcs outside  largest (ps)
                                        8 ps
======================================  ============  =================
top with the tiles' views (run 45)      85            +12.2 (scan ports)
flat, the SDC's own reference pins      1,422         +13.0 (outputs)
flat, the top's reference pins          0             -1.4
======================================  ============  =================

The second view matched flat timing to 0.0 ps at every input arc and the
clock insertion, and put all 1,422 clock-to-output arcs 8.1 to 13.0 ps
high. In a flat session the SDC's port budgets
count from the register nearest the mean clock arrival over every register,
the tiles' 46,000 included, which is another register than the top's own
session chooses. The writer's output arcs follow that reference: with the
reference pins of flat timing's reference step (the top with the tiles'
views, as sign-off sees it) the output tables came out equal to the old
view's to the last digit (tx_out_data[0]: 855.57141 ps at the first load
point in both), and the check passes. A variant with the SDC's derates set
to 1.0 before writing changed no arc; it is not in the script. The FF view
of the second kind passed at FF (largest +6.3 ps); FF with the reference
pins ran in run 49.

The view written by the flow's ``views`` target of the top (build/decoder_top)
is still written through the tiles' views; the hand-off folder holds the
flat one.

The ECO's port reference (commit 96a7ac5, run 48)
-------------------------------------------------

The flow's sessions load SS and FF at once and read the SDC, which places
the port budgets at the register whose clock arrival is nearest the mean,
before the SPEF. Two sessions of run 45's final top with the flow's SDC
(10 ps port margin), one reading the SDC first as the ECO did and one
reading the SPEF first (scratch probe, not kept)::

    PROBE sdc_first SS max 1.2472245508475641
    PROBE sdc_first FF min 8.800904484823988
    PROBE spef_first SS max -9.052980623572378
    PROBE spef_first FF min 1.858735395254577

Sign-off read the same database at +0.8 ps setup at SS without the margin
(run 46), so the SPEF-first session agrees with it within 0.2 ps, and the
SDC-first session had used up the margin on the reference. load_stage in
flow/scripts/settings.tcl now takes the SPEF and reads it at both corners
before the SDC, and the ECO stage passes its round's SPEF. The clock tree
and global route stages still choose the reference on the placement's
estimate or on no wires, which the 10 ps margin is kept for.

Run 48 is the ECO stage at 96a7ac5 on run 43's routed top (7 threads, 41
minutes, in a folder of its own, one round)::

    eco: before SS  setup     -8.6 ps  hold     -8.7 ps  slew 11  capacitance 0  fanout 0
    eco: before FF  setup    113.1 ps  hold    -15.1 ps  slew 5  capacitance 0  fanout 0
    eco: 653 cells added, 9 resized, 0 removed, 1319 nets to route again
    eco: after  SS  setup     20.7 ps  hold     22.3 ps  slew 0  capacitance 0  fanout 0
    eco: after  FF  setup    123.1 ps  hold      9.1 ps  slew 0  capacitance 0  fanout 0

Hold at FF before the ECO, -15.1 ps with the margin, is sign-off's -5.1 ps
of run 43 on the same database. Run 45 had started from -6.7 ps there and
added 502 cells. Nothing after the ECO was run on run 48.

make signoff from a clean checkout at 7342b28 (run 49)
------------------------------------------------------

A fresh clone of the repository at 7342b28, an empty build folder, and
``make signoff`` and nothing else, from 12:58 to 16:06 (3 h 8 min; the
ECO of run 48 shared the cores for its first 3 minutes). It ended
with ``signoff: failed: top-signoff``, the top's record alone.

The tile's netlist, DEF, abstract and Liberty views came out byte for byte
equal to run 43's (and so to run 32's), and its sign-off run passed::

    SIGNOFF PASS decoder_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The top, stage by stage:

=============  ==============  ============  =====================================
stage          setup SS (ps)   hold FF (ps)  notes
=============  ==============  ============  =====================================
clock tree     +1.2            +7.0          1,074 hold buffers (run 43: 1,195)
global route   +15.1           +9.1          136 hold buffers, 310 repair buffers,
                                             no overflow on any layer
detailed       --              --            0 markers after 19 passes, 3,013 s on
route                                        7 threads, peak 24.8 GB
ECO round 1    -10.8 before,   -11.1 before  685 cells added, 8 resized, 1,385 nets
               +27.6 after     +8.2 after    routed again; 4 slew misses left at SS
ECO round 2    +27.3 after     +8.0 after    4 cells added, 1 resized, 9 nets;
                                             nothing left
=============  ==============  ============  =====================================

ECO figures are the flow's view, with its 10 ps port margin; each round's
detailed route ended with 0 markers. The second round is the first top
ECO to need one: the first round's repairs left four pins over the slew
limit on the extracted wires.

The top's sign-off run passed every check but the record::

    PASS  slack        36 of 36 items passed, 65 s
    PASS  clocks       16 of 16 items passed, 348 s
    PASS  ir           2 of 2 items passed, 479 s
    PASS  drc          3 of 3 items passed, 1156 s
    FAIL  record       18 of 19 items passed, 0 s
            fail setup_slack_ns: 0.039058, recorded as 0.000756 (within 0.02)
    SIGNOFF FAIL decoder_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

Setup at SS is +39.1 ps on the output port tx_out_data[143] (internal
paths +67.1 ps), where run 46 had +0.8 ps: the ECO now repairs the port
paths to the flow's margin. Hold is +9.6 ps at FF, port skew 22.5 ps at
SS (against 50), clock slew 30.6 ps at TT (against 60), IR drop 1.105% on
VDD and 1.598% on VSS, power 285.85 mW, cell area 4,358.9 um2. The lock
check is not applicable in a clone outside the project's folder, where the
lock is not found; it ran in runs 52 and 53.

The own checks all passed::

    PASS scan shift: decoder_tile, all 2 chains
    PASS scan shift: decoder_top, all 36 chains
    PASS four-state
    PASS level figures: decoder_tile, all 4 figures
    PASS level figures: decoder_top, all 7 figures
    flat timing func SS: PASS
    flat timing func FF: PASS
    flat timing shift SS: PASS
    flat timing shift FF: PASS
    loop report: PASS
    check views SS: PASS (largest difference -1.4 ps)
    check views FF: PASS (largest difference -1.3 ps)

Flat timing: setup +36.8 ps and hold +19.7 ps at SS, setup +140.4 ps and
hold +6.6 ps at FF in func; shift +834.3 / +19.7 at SS and +912.3 / +6.6 at
FF. The worst hold at FF crosses a tile boundary, stream[0].tile's
out_data[9]_reg to column_out_data[9]_reg. The loop has +167.9 ps in all
sixteen tiles (runs/acs_loop.rst, written again with ``make loop-report
RUN=49`` on the same build). Clock pairs: largest skew -61.3 ps at SS,
stream[0].tile's input side. The view check compared 5,857 arcs at each
corner, none outside 8 ps.

The layout picture (doc/images/decoder_top_routed.png) is run 49's final
DEF, drawn by flow/scripts/image.py.

Record and release (runs 50 to 53)
----------------------------------

Run 50 is ``signoff run signoff/decoder_top.toml --record`` on run 49's
build at 7342b28, eight cores::

    SIGNOFF PASS decoder_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

It wrote the top's figures into runs/signoff.csv, committed at be2f7eb
with an empty signoff/pending, since the view check's row closed. Run 51
is the tile's ``--release`` run on run 49's build at 7342b28 (PASS, 27
checks).

Runs 52 and 53 are ``signoff run --release`` of both levels at be2f7eb, from
the project's folder with its build folder pointing at run 49's build (the
tile on three cores, the top on eleven, side by side)::

    SIGNOFF PASS decoder_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS decoder_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Here the lock check ran and passed at both levels, and the top's record
passed against the figures of run 50. Release 1.0 is be2f7eb on run 49's
build.

What is left
------------

- No ``make signoff`` has run at be2f7eb or later from a clean checkout.
  be2f7eb changes only runs/signoff.csv and signoff/pending, which the flow
  does not read, and the tile has come out byte for byte the same in runs
  32, 43 and 49; the top has not been built twice at one commit, so that a
  clean run at the closing commit would repeat run 49 is expected, not
  shown.
- The flow's own Liberty view of the top (``make views LEVEL=decoder_top``)
  is still written through the tiles' views and was not checked on run 49.
- The flow's final report reads the SDC before the extracted wires (worst
  setup +41.8 ps at SS with the 10 ps margin, sign-off +39.1 ps without).
- Flat hold at FF is +6.6 ps across stream[0].tile's outputs, the thinnest
  figure of the build; sign-off, through the tiles' views, reads +9.6 ps.
