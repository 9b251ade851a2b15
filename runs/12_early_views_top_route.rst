Tile rebuilt, top on the tile's early views, uncapped top route
================================================================

This session started with an empty build folder, so both levels were built
again from synthesis at commit e9ea0af (runs 18 to 22 in the table). Every
stage ran on eight threads.

Tile
----

The tile now carries the four-state-safe rank select (commit e9ea0af), so
its netlist differs from run 12's: 19,524 cells from synthesis. Global
route gave setup +54.4 ps and hold +10.0 ps with no overflow, and detailed
route ended at 0 markers after nine passes (15,845, 4,846, 4,462, 444, 46,
8, 6, 6, 0), 112 minutes beside the top's first stages. The ECO stage found
nothing to fix on the extracted wires::

    eco: before SS  setup     58.8 ps  hold     25.0 ps  slew 0  capacitance 0  fanout 0
    eco: before FF  setup    309.2 ps  hold      8.1 ps  slew 0  capacitance 0  fanout 0
    eco: nothing to fix, build/decoder_tile/8_eco.odb is a copy of 7_route.odb

Its whole sign-off run (run 19) passed every check but record::

    FAIL  record       16 of 17 items passed, 0 s
            fail wire_length_um: 1.4766e+05, recorded as 1.5153e+05 (within 3.03e+03)
    SIGNOFF FAIL decoder_tile (not signed off): 27 passed; failed: record; not applicable: ...

The wire is 2.6% shorter than run 12's, more than the 2% that record
allows, since the netlist changed. The run with ``--record`` (run 20) wrote
the new figures into runs/signoff.csv and passed::

    SIGNOFF PASS decoder_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Other figures of run 19: setup
+58.8 ps at SS, hold +8.1 ps at FF, 15.40 mW, 5,404.6 um2 of die. The
mutant check passed with three survivors, one of them new, on the rank
select's OR chain (rtl/survivor_store.sv, the AND of rank_select and
best_row, stuck at 0 on bit 3); it is listed under open items and needs a
better test.

Early views
-----------

A clean ``make signoff`` took about 9 hours in sequence: the tile to GDS,
then the top. The top's floorplan and placement need only the tile's
outline and pins, fixed at the tile's floorplan, and its tree and repairs
need the tile's clock insertion and port timing. The tile now writes early
views from its global route (``make early-views``): the abstract, and
Liberty at SS, TT and FF, each corner in a session of its own with
parasitics estimated from a global route of the stage's settings. The
top's stages up to detailed routing read them, and its ECO stage and
everything after it read the finished tile's views, so the ECO repairs
what the difference leaves. The top reached detailed routing 2 h 40 min
after the clean start, with the tile still in detailed route.

scripts/compare_views.py gives the largest change of each arc type from
the early to the final view (final minus early, ps)::

    == SS
    hold_rising            largest change   -13.01  at rst from clk (rise_constraint)
    max_clock_tree_path    largest change    -9.29  at clk from - (cell_rise)
    min_clock_tree_path    largest change    -9.69  at clk from - (cell_rise)
    rising_edge            largest change   -51.07  at out_reliability[5] from clk (cell_rise)
    setup_rising           largest change   +13.09  at rst from clk (rise_constraint)
    == FF
    hold_rising            largest change    -8.38  at in_valid from clk (fall_constraint)
    max_clock_tree_path    largest change    -9.28  at clk from - (cell_fall)
    rising_edge            largest change   -24.31  at out_reliability[5] from clk (cell_rise)
    setup_rising           largest change   +12.35  at scan_en from clk (fall_constraint)

The finished tile's clock arrives about 9 ps earlier than the early view
says, so tile-to-spine paths lose that much hold at the top's column
registers. The top's hold margin is 10 ps, and its ECO stage repairs hold
on the final views. The script fails when a file has no timing group; it
was run once on the tile's LEF to see that.

The abstracts did not agree. write_abstract_lef obstructs the bounding box
of the shapes on each layer, and the tile's detailed router had put M2 to
M4 wires between x = 0.405 and 1.08 um and above y = 68.063 um, outside
the rows, where the early abstract left the layers open::

    <      RECT  1.08 0 77.112 68.063 ;
    ---
    >      RECT  0.391 0 77.112 68.243 ;

A top routed on the early abstract could wire into those strips and short
to the tile's wires. The abstract now obstructs the whole outline on every
occupied layer, and the early and final abstracts are the same file. The
top route below ran on the earlier abstract; whether its wires enter the
strips was not checked, since the route did not finish.

Top
---

The top (13,275 cells of its own logic from synthesis) placed at the
density of 0.30 and built its tree in 42 minutes from the floorplan to the
end of global route:

==================  =======  =======  ========  ==========
stage               setup    hold     overflow  hold cells
==================  =======  =======  ========  ==========
placement           +5.7     -16.6    --        --
clock tree          +23.6    +8.3     --        1,468
global route        -30.9    +9.6     0         --
==================  =======  =======  ========  ==========

Global route used 15.48% of the capacity with no overflow. The one miss
at global route is tx_out_data[140], from transit stage B over two planned
repeaters and the output buffer to the port, each segment about 135 ps::

    transit_repeater_1_data_140_/Y (BUFx12f_ASAP7_75t_L)   142.9   838.8
    transit_repeater_0_data_140_/Y (BUFx12f_ASAP7_75t_L)   137.3   976.2
    output1350/Y (BUFx12f_ASAP7_75t_L)                      131.3  1107.5
    tx_out_data[140] (output)              1077.35 1108.21  -30.86 (VIOLATED)

The next worst tx_out bit has +3.2 ps. The detailed route started anyway,
since only one endpoint missed and the ECO stage repairs setup on the
extracted wires.

The uncapped detailed route converged steadily but slowly. Its passes left
14,641, 7,017, 6,090, 3,540, 3,122, 2,805, 2,504, 2,332, 2,104, 1,870,
1,433, 1,389, 1,284 and 1,152 markers, against top_d's 18,772, 11,073,
10,372 and 6,959 on the old placement. The first pass took 30 minutes and
the later ones 8 to 18, at 15 GB (peak 19.5 GB). With 1,152 markers after
3 h 25 min, the route could not end, and the ECO, finish and sign-off
follow, before this landing, so it was stopped. Where the remaining
markers lie was not read: the router writes its report only at the end.

Pictures
--------

The routed tile of run 18 is doc/images/decoder_tile_run18.png, and the
placed top of run 21 (tiles, spine and grid) doc/images/decoder_top_run21_placed.png.
Both come from ``make images`` (flow/scripts/image.py).

What was not done
-----------------

- The top was not routed to the end, extracted or signed off in this
  session, and the flat timing, clock pairs, loop report and view check
  were not run on it.
- The top's wires were not checked against the strips that the early
  abstract left open.
- The tile's survivor on the rank select's OR chain got a test in
  ``test=gap`` after run 20 (noiseless bursts draining the store in each
  end state, with a check that reliability 8 was read at every rank and
  best state). A mutants-only run of the tile caught it
  (``12,all,caught,test=gap``: 29 caught, one equivalent, one survivor of
  all, and 19 caught, one survivor of control); the top's bench passed 16
  of 16 items with it. No whole sign-off run used this bench. The other
  two survivors (the margin's minimum on a tie, and column 4's hold-count
  reset value) were argued unobservable again, with proofs on scratch
  extracts that the project does not keep; the tool's proofs did not
  decide them.
