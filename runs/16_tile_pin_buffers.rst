Top: buffers at the tiles' clock and scan pins, and the clean build
===================================================================

Run 35 left one miss of the project's own checks: the view check
(``make check-views``) found 103 arcs at SS and 58 at FF of decoder_top's
Liberty view outside its 8 ps tolerance against flat timing, all on the
scan ports (scan_in, scan_out and scan_en), the largest -38.8 ps on the
setup of scan_in[13] at SS. Figures are the flow's stage reports
(build/decoder_top/reports/STAGE.txt) and logs, setup at SS and hold at
FF in ps, unless a line names the sign-off run.

Cause
-----

A scratch probe (sta, not kept) read run 35's routed netlists and SPEF
and printed the transition at every tile input pin at SS. 55 of the 896
pins lay over the 60 ps at which the tiles' views are written, all of them
scan_in, scan_en or clk pins::

    SLEW pins over 60 ps: 55 of 896
    SLEW pins over 100 ps: 41 of 896
    SLEW 248.367523 {stream[6].tile/scan_in[1]}
    SLEW 210.755615 {stream[5].tile/scan_in[0]}
    SLEW 210.710648 {stream[12].tile/scan_en}
    SLEW 107.697510 {stream[9].tile/clk}

The scan ports lie on the north edge at the centre, and each chain's net
runs from there to its tile, where the last repeater can be tens of um
away. The tiles' views are scalar, written at a 60 ps input transition,
and can't follow a slower edge; on the output side each tile's scan_out
pin drove the long net itself, where the view sees a lumped load (up to
-8.8 ps on scan_out[19]). The tile's scan_en pin carries 49.4 fF (its SS
view).

Change (commits 8d6f6ca and 35c7bf5)
------------------------------------

flow/decoder_top/clock_tree.tcl, at the start of the clock tree stage,
places a buffer beside each tile scan pin, on the tile's side of the net:
BUFx2 on scan_in, BUFx4 on scan_out and BUFx16f on scan_en. The buffers
and their short nets are marked do-not-touch, so that repair neither takes
them out nor lengthens those nets, and their supply pins are connected by
the script, since global_connect passes over such cells. Each tile's clock
pin gets a BUFx4 of its own on its column's trunk net (the trial of run 39).

A first trial with BUFx2 on scan_en as well (run 40) showed that pin at
307.4 ps, since BUFx2 drives its 49.4 fF; BUFx16f was then chosen from the
kit's buffer drives and confirmed by the clock tree stage alone.

Trial at global route (run 40)
------------------------------

On run 34's placement (the top's build of run 35), twelve threads, to
global route, with BUFx2 on scan_en. The tile pins' transitions at SS on
placement parasitics after the clock tree stage, by pin (scratch probe,
not kept; the scan_en figure from a rerun of the clock tree stage with
BUFx16f)::

    PROBE clk              worst   42.5 ps  over 60: 0
    PROBE in_valid         worst   61.9 ps  over 60: 1
    PROBE rst              worst   90.0 ps  over 60: 4
    PROBE scan_en          worst   53.7 ps  over 60: 0   (307.4 ps with BUFx2)
    PROBE scan_in          worst   21.2 ps  over 60: 0
    PROBE scan_out         worst   16.4 ps  over 60: 0

The clock tree stage gave +24.7 / +2.3 ps with 1,384 hold buffers (run 35:
+28.5 / +0.8 with 1,461), global route +18.2 / +9.8 ps with 81 hold buffers
(run 35: 738) and no overflow on any layer.

make signoff from a clean checkout (runs 41 to 43)
--------------------------------------------------

Each attempt ran in a fresh clone of the repository with an empty build
folder, ``make signoff`` and nothing else.

- Run 41, at 8d6f6ca: the top's synthesis stopped at its count of tile
  instances (``selection contains 0 elements instead of the asserted 16``).
  The sub-make for the top took DESIGN_JSON from the calling make's
  environment, the tile's design description. Fixed in 35c7bf5: DESIGN_JSON
  and OUT follow LEVEL unless they are given on the command line.
- Run 42, at 35c7bf5: both levels routed (the top's detailed route on nine
  threads, 0 markers after 18 passes, 2,419 s); the top's ECO stage stopped
  at slew repair::

      [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'scan_pin_stream_5__tile_scan_in_1_/A' is dont_touch. Cannot insert a buffer.
      [ERROR RSZ-3006] Failed to insert buffer before loads for net net817

  Fixed in d95ddbf: the pin buffers stay free, only their short nets are
  kept from repair. The same commit gave the tile 8 threads and the top 7
  up to its detailed route and 12 from its ECO on, since the tile's route on
  6 threads had taken 84 minutes and the top waited 25 for it.
- Run 43, at d95ddbf: the whole target ran in 2 h 48 min and ended with ``signoff: failed: top-signoff own-checks``. The tile's
  netlist, DEF, abstract and Liberty views came out byte for byte equal to
  run 32's (the GDS and SPEF differ only in their time stamps), and its sign-off run
  passed (27 checks), as did a ``--release`` run on the same build (run 44).
  The top: clock tree +29.3 / +2.5 ps (1,195 hold buffers), global route
  +22.3 / +10.0 ps (68 hold buffers, no overflow), detailed route 0 markers
  after 17 passes (3,042 s on 7 threads, peak 23.1 GB), ECO one round (42
  cells, +11.5 / +3.1 ps in the flow's view). Its sign-off run failed::

      FAIL  slack        32 of 36 items passed
              fail hold/func/FF: -0.005148 ns (at least 0), in_symbols[334] to input_symbols[334]_reg/D; 117 of 7937 endpoints miss, by 0.1943 ns in all
              fail hold/func/TT: -0.002213 ns (at least 0), in_symbols[334] to input_symbols[334]_reg/D; 9 of 7937 endpoints miss
      FAIL  record       18 of 19 items passed
              fail cell_area_um2: 4296.9, recorded as 4387.8 (within 87.8)

  with output setup at +1.3 ps at SS (tx_out_data[147]), port skew 24.3 ps
  at SS and clock slew 41.3 ps at TT. Flat timing failed on the same ports
  (hold -1.4 ps at SS, -5.7 ps at FF), and the own checks scan-shift,
  four-state, level figures and the loop report passed. The view check
  failed in a new way (84 arcs at SS, 1 at FF, largest +12.2 ps): see
  below.

Port budgets in the flow (commit 3b6bb48, run 45)
-------------------------------------------------

Sign-off's FF path for in_symbols[334] and the flow's, on the same
database and SPEF, agree on the capture clock (351.6 ps) and the data path,
and differ in the clock arrival at the port reference: 305.9 ps at
sign-off's reference register (out_reliability[57]_reg, chosen in a session
of FF alone) against 314.1 ps at the flow's (chosen in a session that loads
SS and FF at once). The flow's sessions now tighten the budgets of the clk
ports by 10 ps on either side (constraints/decoder_top.sdc, in the branch
that only the flow takes); with it the flow read run 43's result as hold
-6.9 ps at FF and setup +1.5 ps at SS, where sign-off had -5.1 and +1.3.

Run 45 is the ECO stage and everything after it at 3b6bb48 on run 43's
routed top (make gds views with the routed database and its SPEF held):
502 cells added, 1,004 nets routed again, 0 markers, and in the flow's
view, margin included::

    eco: before SS  setup      0.9 ps  hold     -0.6 ps  slew 11  capacitance 0  fanout 0
    eco: before FF  setup    122.6 ps  hold     -6.7 ps  slew 5  capacitance 0  fanout 0
    eco: after  SS  setup      1.2 ps  hold     17.9 ps  slew 0  capacitance 0  fanout 0
    eco: after  FF  setup    122.7 ps  hold      8.8 ps  slew 0  capacitance 0  fanout 0

Sign-off and own checks on run 45 (runs 46 and later)
-----------------------------------------------------

The top's whole sign-off run on run 45's database, with ``--record``
(run 46, ten cores, about 26 minutes)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed, 1537 s
    SIGNOFF PASS decoder_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=4343.9 wire_length_um=9.4177e+05 power_mw=285.78 period_ns=1 setup_slack_ns=0.000756 hold_slack_ns=0.009378 ...

Setup +0.8 ps at SS is the output port tx_out_data[147] of the transit bus
(+1.3 ps in run 43, +1.2 ps in the flow's view with its 10 ps margin, so
the ECO had nothing to repair there); hold +9.4 ps at FF is a scan path,
input_symbols[64]_reg to input_symbols[263]_reg/SI. The port skew is 24.7
ps at SS against 50, the clock slew 41.2 ps at TT against 60. The record's
figures in runs/signoff.csv changed with it: cell area 4,387.8 to 4,343.9
um2 (fewer hold buffers), wire length 950,183 to 941,771 um, power 285.96
to 285.78 mW.

Own checks on run 45, at f5e743c (make handoff, then make -k flat-timing
clock-pairs loop-report check-views):

- flat timing passes in func and shift at SS and FF: setup +0.3 ps and hold
  +18.3 ps at SS, hold +6.9 ps at FF;
- the loop report passes, +167.9 ps in all sixteen tiles (runs/acs_loop.rst);
- clock pairs: largest skew -59.7 ps at SS, column_in_symbols[47]_reg to
  stream[0].tile (no limit; every boundary meets flat timing);
- the view check fails at SS::

      check views SS: FAIL (85 arcs, largest +12.2 ps)

  41 scan_in hold arcs, 17 scan_in setup arcs, 24 scan_out clock-to-output
  arcs and clk's min_clock_tree_path lie 8 to 12.2 ps from flat timing, now
  with the view pessimistic: the tiles' scan pins see 16 to 54 ps edges from
  the new buffers, and their views are scalar, written at 60 ps. In run 35
  the same arcs were optimistic by up to 38.8 ps. A view of the top written
  from flat timing, or tile views written at the transitions that the top
  gives its pins, would follow; neither was tried. The row stays in
  signoff/pending. At FF one arc lies outside, +10.9 ps (run 43: the same)::

      check views FF: FAIL (1 arcs, largest +10.9 ps)

Scan shift, four-state and level figures ran in run 43 on the database
before the ECO (all pass) and not again on run 45.

What is left
------------

- Release 1.0: one ``make signoff`` at the closing commit that passes whole.
  Run 43 at d95ddbf did not (top hold, fixed at 3b6bb48 in the flow's port
  budgets, which also act at the clock tree and global route, so a clean run
  at 3b6bb48 builds a different top from the clock tree on).
- The view check (above).
- The top's setup margin on the transit outputs is +0.8 ps at SS.
- Four tiles' rst pins see up to 90 ps (placement estimate, run 40), over
  the views' 60 ps; rst is no port arc of the top, and flat timing covers
  it.
- A make of ``images`` in the build of run 45 began to rebuild the top
  from its floorplan, since the SDC had changed, and was stopped at global
  route; the stage databases up to the clock tree were copied back from run
  43's build. The routed, ECO and final databases were not touched.
