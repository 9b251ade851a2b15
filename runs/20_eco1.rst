ECO 1: the erasure mask on the routed top of release 1.0.1
==========================================================

ECO 1 adds ERASE_MASK (the interface's ERASE_MASK section) to the routed top
of run 57, the build of release 1.0.1, as the specification's section on ECO
1 describes. The runs here were made on that build, with the ECO's own
folders (build/eco1, build/decoder_top-eco1, build/handoff-eco1,
build/checks-eco1) beside the release's, which they only read. Slacks are in
ps, setup at SS and hold at FF.

Bench
-----

The patch's bench adds ``test=mask``. Run against the release 1.0.1 RTL
(the patched bench and design description in a copy whose rtl/ is that of
73b8e95), it fails, as it should::

    MISMATCH at 70.300 ns: ID 56440118, expected 564402NN
    MISMATCH at 273.000 ns: ERASE_MASK read returned 0, the model allows a5c3
    MISMATCH at 295.300 ns: ERASE_MASK read 00000000 after writing 1234A5C3, expected a5c3
    BENCH FAIL 14643 mismatches in test mask

On the patched RTL, ``signoff run --only design,bench`` passes both checks
with twelve runs (12.3 s of simulation together), and ``--only
coverage,mutants`` passes with 100% of lines (219) and branches (76), 30 of
30 mutants caught (one more proved equivalent) and 20 of 20 in control
logic. Two of the drawn mutants fall in the new logic (a mask copy stuck at
0, the mask's write condition inverted) and both are caught. The released
bench still passes on the released RTL (design 14 of 14, bench 16 of 16).

The bench first had fourteen runs, ``mask`` and ``mask_reset`` beside the
released twelve, and sign-off's design check failed::

    fail bench/runs: 14 runs (at most 12)

``mask`` now runs the reset sequences after its own, and ``reg_reset`` runs
those of the released ``reg_reset_write``, with every check kept.

The patch
---------

``make eco1-patch`` (eco/cones.py) simulated the patched synthesis and the
routed top's netlist on the same 65,536 random states of their registers,
input ports and tile outputs::

    cones: 32 registers added, 48 changed: column_out_erasure[0..31]_reg registers.read_hold[0..15]_reg
    cones: 434 cells copied, 169 nets of the routed netlist reused

The registers changed are the 32 erasure flags and read data bits 15:0,
which the change should alter, and no others. A first try with 8,192
states found only eight of the sixteen read data bits: a read of 0x08 is
served in about one state in 4,000, so some bits differed in no sampled
state. The width was raised to 65,536 before any layout run. Sign-off's
equivalence check, not this simulation, proves the result.

Edit and repair
---------------

``make eco1-edit`` (eco/edit.tcl) on build/decoder_top/final.odb::

    eco: 466 cells and 32 registers added, 48 registers changed, 321 dead cells removed
    eco: 115 new cells joined a fence
    max displacement            2.9 u
    eco: 2 cells held out of the fences that the ECO hook would give them
    eco: 894 nets to route
    saved build/decoder_top-eco1/7_route.odb after 1516 s

Its detailed route ended with 0 markers after four passes and cleanup
(4,145, 635, 616, 20, then 1, 1, 0), with a peak of 20.1 GB on 12 threads.
Scan chains 32, 33 and 34 grew from 1,158 flip-flops each to 1,162, 1,180
and 1,164, and chain 35 (reg_clk) kept its 75.

The release's ECO stage, run unchanged in the ECO's folder, made one round::

    eco: before SS  setup    -35.6 ps  hold     21.0 ps  slew 26  capacitance 2  fanout 0
    eco: before FF  setup    123.5 ps  hold      5.3 ps  slew 5  capacitance 2  fanout 0
    eco: 42 cells added, 16 resized, 0 removed, 88 nets to route again
    eco: after  SS  setup     21.7 ps  hold     20.9 ps  slew 0  capacitance 0  fanout 0
    eco: after  FF  setup    125.3 ps  hold      5.4 ps  slew 0  capacitance 0  fanout 0

These are the flow's figures, with its 10 ps port margin. The finish stage's
final report reads setup +33.2 ps and hold +9.6 ps (run 57: +33.0 and +9.6).
``make eco1-paths`` gives the new and changed paths on the final database::

    eco1 paths: request to ERASE_MASK      SS setup  1286.2  counter_index[3]_reg/QN -> erase_mask[6]_reg/D
    eco1 paths: request to ERASE_MASK      FF hold     74.3  registers.core_reset_reg/QN -> erase_mask[3]_reg/D
    eco1 paths: ERASE_MASK to mask copies  SS setup   429.2  erase_mask[0]_reg/QN -> stream[0].mask_copy_reg/D
    eco1 paths: ERASE_MASK to mask copies  FF hold     73.2  erase_mask[3]_reg/QN -> stream[3].mask_copy_reg/D
    eco1 paths: erasure compares           SS setup   489.4  stream[1].tile/out_reliability[2] -> column_out_erasure[2]_reg/D
    eco1 paths: erasure compares           FF hold     30.7  stream[15].mask_copy_reg/QN -> column_out_erasure[31]_reg/D
    eco1 paths: read data                  SS setup   870.1  counter_index[1]_reg/QN -> registers.read_hold[10]_reg/D
    eco1 paths: read data                  FF hold     11.1  registers.port_reset_reg/QN -> registers.read_hold[4]_reg/D

The 325 um broadcast from ERASE_MASK at the die's centre to stream 0's copy
keeps 429 ps. The picture (``make eco1-picture``) shows the 508 cells
added in red and the 321 removed in blue: each column's compares beside its
tile, the ERASE_MASK bits and read multiplexer at the register port, and the
repair's buffers along the broadcast.

.. image:: ../doc/images/eco1_cells.png
   :alt: ECO 1's cells on run 57's routed top, added in red and removed in blue, over the tiles in grey

Sign-off run (run 64)
---------------------

``make eco1-signoff`` on that build, 1,147 s on 12 jobs::

    PASS  equiv        6 of 6 items passed, 54 s
    PASS  crossings    10 of 10 items passed, 63 s
    PASS  frozen       6 of 6 items passed, 92 s
            note: placement: frozen.except allows 321 changes
    PASS  drc          3 of 3 items passed, 1142 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for decoder_top-eco1: run once with --record, and commit it
    SIGNOFF FAIL decoder_top-eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

``signoff run signoff/decoder_top-eco1.toml --record`` on the same build
(run 65, 1,137 s) wrote the ECO's 17 figures into runs/signoff.csv::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS decoder_top-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen figures are 508 cells added, 321 removed, 2 resized, 0 moved
and 1,512 nets routed again, within the specification's 900 and 2,000.

===============================  ====================  ====================
figure (sign-off)                run 57 (release)      run 64 (ECO 1)
===============================  ====================  ====================
setup, SS                        +29.4                 +31.7
hold, FF                         +9.6                  +9.6
port skew, clk, SS               26.1                  26.7
clock slew, TT                   36.9                  38.0 (a new register)
worst data slew, SS              317.9                 285.1
IR drop VDD / VSS                1.113 / 1.358%        1.113 / 1.358%
power                            286.19 mW             286.27 mW
cell area                        4,376.4 um2           4,405.9 um2
registers                        3,559                 3,591
DRC markers of stock rules       285,150               286,208 (not judged)
===============================  ====================  ====================

Own checks and hand-off views (run 66)
--------------------------------------

``make eco1-handoff`` wrote the eleven hand-off views in 415 s, and its SDC
check passed. ``make eco1-checks``:

=====================  ================================  ====================
check                  ECO 1                             run 57
=====================  ================================  ====================
scan shift             36 of 36 chains                   36 of 36
four-state (patched    no unknown value in 1,291 clk     the same
RTL)                   and 256 reg_clk edges; ID
                       0x5644_0218
flat timing, func SS   setup +29.2, hold +19.3           +28.0, +19.8
flat timing, func FF   setup +134.4, hold +5.0           +132.0, +4.6
flat timing, shift     setup +786.4 (SS), hold +5.0      +786.7, +4.6
                       (FF)
loop, every tile       +167.9                            +167.9
clock pairs, SS        largest -60.1                     -60.3
view check             0 of 5,857, -1.4                  0 of 5,857, -1.4
=====================  ================================  ====================

The same ECO on another routed top (run 67)
-------------------------------------------

The scripts find every object by query, so they were also run on run 55's
routed top (18_repeatability.rst), which the fences' old member order placed
and routed differently, in a clone at 4dc9b28 whose build folder reads run
55's top and tile (``make eco1-gds``, 3,475 s)::

    cones: 32 registers added, 48 changed
    cones: 434 cells copied, 169 nets of the routed netlist reused
    eco: 466 cells and 32 registers added, 48 registers changed, 323 dead cells removed
    eco: 1 cells held out of the fences that the ECO hook would give them
    eco: 46 cells added, 19 resized, 0 removed, 101 nets to route again
    eco: after  SS  setup      5.9 ps  hold     21.0 ps  slew 0  capacitance 0  fanout 0
    eco: after  FF  setup    101.9 ps  hold      8.3 ps  slew 0  capacitance 0  fanout 0

The patch was the same file. Of the 323 cells removed, the 312 that
synthesis named are the same as on run 57's top, but the eleven buffers of
repair at placement and global route have other names (wire2394, wire6698
and others in place of wire2391, wire6746 and others), so the committed
[frozen] exceptions do not fit this build. ``make eco1-record`` in the
clone wrote that build's list before its sign-off run. The flow's setup
after the ECO round is +5.9 ps with its 10 ps port margin, where run 57's
top gave +21.7 ps: run 55's top was the tighter before the ECO too (+13.0
ps at sign-off against run 57's +29.4).

Its sign-off run (1,136 s on 12 jobs) passed every check, the record
against run 65's figures included; the lock is not applicable in a clone::

    PASS  equiv        6 of 6 items passed, 58 s
    PASS  frozen       6 of 6 items passed, 98 s
            note: placement: frozen.except allows 323 changes
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS decoder_top-eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

Its figures: 512 cells added, 323 removed, 5 resized, 0 moved, 1,538 nets
routed again; setup +15.9 ps at SS, hold +8.9 ps at FF, clock slew 43.9 ps,
IR drop 1.273% at worst, 286.05 mW. The hand-off views and own checks were
not run on this build.

What failed on the way
----------------------

- The first edit gave each new register the clock net, scan enable and
  chain place of the nearest scan flip-flop. The review (E1 in the design
  review) showed two of them on reg_clk leaves and chain 35, and two on the
  transit stage's clock tap. That run was stopped in its detailed route.
  Each new register now stands with the register whose job it shares, and
  the script checks its clock's source and its chain. The check was seen to
  fail once: with a scratch copy of eco/edit.tcl whose rule anchors the
  ERASE_MASK bits at ``csr_rdata[0]_reg``, a reg_clk register, the edit
  stopped before placement::

      Error: edit_bad_anchor.tcl, 329 eco: erase_mask\[0\]_reg takes a clock net of reg_clk, not of clk
- New cells that joined the fence of the register they drive stopped the
  legalizer (``DPL-0017 cannot place instance _20375_``, then ``eco1_65``).
  New cells now join a fence only where their first place lies in it.
- The edit's detailed route was killed by the out-of-memory handler at 16.6
  GB while run 61's top route ran beside it (and that route was killed ten
  minutes later); the edit ran again alone.
- The release's ECO hook put two start cells (_14090_ and gain2056), which
  the sweep had left with driver and loads in one fence, into that fence,
  and the round's placement check failed::

      [WARNING DPL-0008] Region placement check failed (2).
      [ERROR DPL-0033] detailed placement checks failed.

  The edit now holds such cells in a group of their own without a region.
- ``make eco`` was first the name of the ECO 1 target too, and make merged
  it with the release's eco stage: it began the tile's synthesis in run 57's
  build folder and was stopped within a minute, having rewritten only
  build/decoder_tile/1_synth.log. The targets are now named eco1.

Stage hashes
------------

``make stage-hashes`` on this build, the first 16 hex digits of each file's
sha256 (the SPEF and GDS carry a date, see 19_second_clean_build.rst), so
that a later build of ECO 1 on the same routed top can name the first stage
at which it parts::

    build/eco1/synth/1_synth.v           7b5d1c25a2a78021
    build/decoder_top-eco1/7_route.odb   afc9f56d86c62ed2
    build/decoder_top-eco1/7_route.spef  67bfaf2bd70a2748
    build/decoder_top-eco1/8_eco.odb     46cbe21a9831cf7f
    build/decoder_top-eco1/8_eco.spef    2b4cb2f1c31bec92
    build/decoder_top-eco1/final.def     25c268b5eb977a5f
    build/decoder_top-eco1/final.gds     7d7eedf9d642a431
    build/decoder_top-eco1/final.odb     7d2ce720b25b1b77
    build/decoder_top-eco1/final.spef    16af0d294579aae4
    build/decoder_top-eco1/final.v       539acc12e55081ab

What was run and what was not
-----------------------------

The edit, repair, finish and GDS of this record ran from the working tree
at 6cb215c: its edit stage ran on the script as it stood before that
commit's last change, which removed an unused variable. The sign-off run,
hand-off views and own checks are above. No clean ``make signoff`` with the
ECO had run by the end of this record, so release 1.1 was not tagged here.
Such a run, from an empty build folder, is what signs it off. The later
ones are runs 69 and 72 (21_release_1_1.rst and 22_release_1_1_build.rst).
