Repeatability: a second clean build of the top, and the fences' order
=====================================================================

Run 49 (runs/17) left one step open: a ``make signoff`` from a clean
checkout at a commit after be2f7eb, to show that the top comes out as it
did. Figures are the flow's stage reports (build/decoder_top/reports/
STAGE.txt) and logs, setup at SS and hold at FF in ps, unless a line names
the sign-off run.

The flow's own view of the top (run 54)
---------------------------------------

``make check-views VIEW_DIR=build/decoder_top`` on run 49's build compares
the Liberty view that the flow's ``views`` target writes for the top, through
the tiles' Liberty views, with flat timing. It fails, as that kind of view
failed on run 45::

    check views SS: FAIL (82 arcs, largest +12.2 ps)
    check views FF: FAIL (1 arcs, largest +11.0 ps)

At SS the 82 arcs are 56 on ``scan_in``, 24 on ``scan_out`` and 2 of
``clk``'s insertion; at FF the one arc is ``clk``'s earliest insertion
(311.2 ps in the view, 300.2 ps flat). That view is not a hand-off view:
build/handoff holds the flat one, which passed on the same build (run 49).

make signoff at 5d5261d (run 55)
--------------------------------

A fresh clone at 5d5261d, whose flow files are those of be2f7eb and
7342b28, an empty build folder and ``make signoff``, from 16:55. The tile
came out byte for byte as in runs 32, 43 and 49 (netlist, DEF, abstract and
the three Liberty views compared), and its sign-off run passed::

    SIGNOFF PASS decoder_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The top did not repeat. Its synthesis netlist was the same file, but its
floorplan database was not, and the two tops took different paths from the
global placer's first iteration::

    run 49  [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00000231 HPWL: 936240939
    run 55  [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00000386 HPWL: 936249527

=============  ===============  ===============
stage          run 49           run 55
=============  ===============  ===============
placement      +12.7 / -17.6    +55.8 / -17.6
clock tree     +1.2 / +7.0,     +26.8 / -1.1,
               1,074 hold buf.  1,492 hold buf.
global route   +15.1 / +9.1     +21.6 / +10.0
detailed       3,013 s          2,788 s, 0 markers
route
ECO            two rounds,      one round, 350 cells;
               689 cells;       after +1.0 / +6.9
               after +27.3 /
               +8.0
=============  ===============  ===============

The top's sign-off run passed every check but the record::

    FAIL  record       18 of 19 items passed, 0 s
            fail setup_slack_ns: 0.01299, recorded as 0.039058 (within 0.02)
    SIGNOFF FAIL decoder_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

=========================  ======================  ======================
figure (sign-off)          run 49                  run 55
=========================  ======================  ======================
setup, SS                  +39.1 (tx_out_data      +13.0 (tx_out_data
                           [143])                  [140])
internal setup, SS         +67.1                   +38.6
hold, FF                   +9.6                    +9.4
port skew clk, SS          22.5                    20.8
clock slew, TT             30.6                    34.2
IR drop VDD / VSS          1.105 / 1.598%          1.243 / 1.273%
power                      285.85 mW               285.97 mW
cell area                  4,358.9                 4,365.6
=========================  ======================  ======================

Both builds meet every limit; the setup figure that the record holds to
20 ps is set by where the ECO's repair of the transit output paths stops,
and that moved by 26 ps between two placements. Run 55 was stopped after
the top's sign-off run: its hand-off views and own checks were not run.

The cause: fences ordered by address
------------------------------------

The floorplans of runs 49 and 55, written as DEF, differ only inside the
GROUPS section: each fence holds the same cells, in another order, and
nothing else in the database differs. The fence scripts built their
member lists with ``lsort -unique`` on odb handles, whose text holds the
object's address, so each session sorted the same cells differently. From
the global placer's first iteration on, the two tops differ. Commit
9510277 returns instances once each in name order (``unique_by_name`` in
flow/decoder_top/session.tcl) in registers_after, registers_before,
with_neighbours and the synchronizer list.

Run 56 repeats the top's stages at 9510277 outside ``make signoff``, in a
folder of its own, on run 49's synthesis netlist (the same file as run
57's) and the tile's early views:

- two floorplan sessions at one thread each wrote byte-identical
  databases, with the same cells in each of the 43 regions as runs 49 and
  55, and the same database as run 57's floorplan at seven threads;
- the grid, placement, clock tree and global route at seven threads, from
  that floorplan, wrote 3_pdn.odb, 4_place.odb (and its DEF), 5_cts.odb
  and 6_grt.odb byte for byte equal to run 57's.

The top's detailed route, ECO and final stages were not repeated in run 56.

make signoff at 9510277 (run 57)
--------------------------------

A fresh clone at 9510277, an empty build folder and ``make signoff``, from
18:46 to 21:14 (2 h 28 min; the top's sign-off run of run 55 shared the
cores for its first two minutes; during the top's detailed route, run 56
took seven threads for eleven minutes and a local run of ``make ci`` six
threads for eleven more). It ended with ``signoff: every step passed``.

The tile came out byte for byte as in runs 32, 43, 49 and 55 (netlist,
DEF, abstract and the three Liberty views compared with run 49's; its GDS
and SPEF differ from run 49's only in their time stamps, and klayout's
LayoutDiff finds the two GDS files' layouts equal), and passed::

    SIGNOFF PASS decoder_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The top, stage by stage:

=============  ==============  ============  =====================================
stage          setup SS (ps)   hold FF (ps)  notes
=============  ==============  ============  =====================================
placement      +79.2           -17.6
clock tree     +27.5           -0.2          1,522 hold buffers
global route   +10.3           +8.9          91 hold buffers, 333 repair buffers,
                                             no overflow on any layer
detailed       --              --            0 markers after 18 passes, 2,700 s on
route                                        7 threads, peak 21.0 GB
ECO            -2.1 before,    -5.1 before   313 cells added, 10 resized, 641 nets
               +20.2 after     +4.9 after    routed again, 0 markers; 12 slew
                                             misses at SS and 11 at FF before,
                                             none after; one round
=============  ==============  ============  =====================================

ECO figures are the flow's view, with its 10 ps port margin. The top's
sign-off run passed, the record included (against the figures of run 50)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS decoder_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Setup at SS is +29.4 ps on the output port tx_out_data[142] (internal
paths +33.6 ps, out_erasure[23]_reg to counters.count[235]_reg), hold +9.6
ps at FF, port skew 26.1 ps at SS (against 50), clock slew 36.9 ps at TT
(against 60), IR drop 1.113% on VDD and 1.358% on VSS, power 286.19 mW,
cell area 4,376.4 um2. The lock check is not applicable in a clone
outside the project's folder; it ran in runs 58 and 59.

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
    check views FF: PASS (largest difference -1.4 ps)

Flat timing: setup +28.0 ps and hold +19.8 ps at SS, setup +132.0 ps and
hold +4.6 ps at FF in func; shift +786.7 / +19.8 at SS and +893.8 / +4.6 at
FF. The worst hold at FF is again on stream[0].tile's output side (+4.6
ps; stream[8].tile +6.8 ps, every other tile +8.0 ps or more). The loop
has +167.9 ps in all sixteen tiles (runs/acs_loop.rst, written again with
``make loop-report RUN=57`` on the same build). Clock pairs: largest skew
-60.3 ps at SS, stream[0].tile's input side, and up to +47.7 ps on its
output side. The view check compared 5,857 arcs at each corner, none
outside 8 ps.

The layout picture (doc/images/decoder_top_routed.png) was run 57's final
DEF, drawn by flow/scripts/image.py. It is now drawn from run 57's merged
GDS by ``make picture`` (19_second_clean_build.rst).

Release (runs 58 and 59)
------------------------

Runs 58 and 59 are ``signoff run --release`` of both levels at 9510277,
from the project's folder with its build folder pointing at run 57's build
(the tile on three cores, the top on eleven, side by side)::

    SIGNOFF PASS decoder_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS decoder_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check ran and passed at both levels, and the record passed at
both against runs/signoff.csv, which still holds the figures of run 50
(release 1.0's build); it was not written again. Release 1.0.1 is 9510277
on run 57's build.

What is left
------------

- The top's detailed route, ECO and final stages have not been run twice
  at one commit; that they repeat, as the tile's do, is expected, not
  shown.
- The setup figure that the record holds to 20 ps is set by where the
  ECO's repair of the transit output paths stops: +39.1, +13.0 and +29.4
  ps on three placements of one design. A change that moves the top's
  placement can fail the record while every limit is met.
- Flat hold at FF across stream[0].tile's outputs is +4.6 ps in run 57
  (+6.6 ps in run 49), the thinnest figure of the build; sign-off, through
  the tiles' views, reads +9.6 ps.
- The flow's own Liberty view of the top fails the view check (run 54) and
  is not handed off.
- The flow's final report reads the SDC before the extracted wires (+33.0
  ps with the 10 ps margin against sign-off's +29.4 ps).
- Run 55's hand-off views and own checks were not run.
