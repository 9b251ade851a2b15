Top at the frozen RTL: clock tree, route and the first whole sign-off run
=========================================================================

The top was built from its synthesis (13,275 cells of its own) on the
frozen tile's abstract and timing views, with the clock structure of
runs/05. Stage figures at SS (setup) and FF (hold), in ps, from the flow's
reports:

================  ======  =====  ============  ========
stage             setup   hold   hold buffers  overflow
================  ======  =====  ============  ========
clock tree        +80.0   +6.2   1,878         --
global route      +22.9   +10.0  72 more       0
================  ======  =====  ============  ========

The first global route of this build showed one scan input, scan_in[31],
reaching stream[15].tile at 1.55 ns of transition and -35.7 ps of setup,
unrepaired: the tiles' timing views carry no transition limit on their
pins, so neither repair_design nor repair_timing saw a violation there. The
top's SDC now sets the kit's 320 ps limit on the whole design, and the
rebuilt global route has the figures above.

Detailed routing did not converge. Uncapped, the router left 19,263
markers after its first pass and 10,355, 9,889, 6,653 and 5,629 after the
next four, about ten minutes each on eight threads; we stopped it. Most
markers are shorts and end-of-line keep-outs on M2 to M4 in the spine::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   1151     73    613     23    497     23    120      2     59      1      2
    eolKeepOut           0   1083      0    879      0   1438      0    472      0    102      0     12

A trial global route with M2's adjustment raised to 0.5 overflowed and was
still in its 27th extra iteration after 20 minutes, so it was stopped too.
For this first full pass the top's detailed routing is capped at three
passes (route_end_iteration in flow/decoder_top/config.tcl), and the
database is taken with its markers to fill, GDS and sign-off.

With the cap the router stopped after four passes (0 to 3) at 6,653
markers, and the database went on to fill, extraction, GDS and views.

The first whole sign-off run of this database (run 9) errored in every
check that reads the netlist: the trunk and delay buffers of the clock
structure drove nets of their own names, which no Verilog reader accepts::

    ERROR: Cannot add cell `\clock_delay_counters6305' because a signal with the
    same name was already created

The same clash left those 19 nets without parasitics. The clock script now
names such nets with an _out suffix, and flow/decoder_top/eco_net_names.tcl
renamed the 19 nets of this routed database as an ECO (no cell or wire
changes). Run 9 also showed the south row of tiles one tile height below
its place in the GDS: without the tile's LEF, the GDS stream made an empty
stand-in for the tile, and the mirrored instances were offset by its zero
height. gds.py now reads the block's LEF, and the GDS was streamed again.
The crossing entries named the register port's flip-flops as the RTL does,
while synthesis named some after the nets they drive (counter_data,
counter_index); they are corrected, and a later ``--only crossings`` run
passes (10 of 10 items).

The second whole run (run 10, on the renamed database and the new GDS)
read every netlist: structure, equivalence, RTL, gate simulation, power,
parasitics, bench, coverage and mutants pass. It fails::

    FAIL  routing      4 of 42 items passed (6,600 router markers)
    FAIL  drc          3 of 25 items passed (37,608 markers, 36,850 of them V6.S.1-2-3)
    FAIL  lvs          shorts: 258 shorts: VDD to VSS to _00237_ to _00296_, ...
    FAIL  ir           drop/VDD: 3.4303 % (at most 2), drop/VSS: 3.0021 % (at most 2)
    FAIL  clocks       port_skew/func/SS/clk: 0.088996 ns (at most 0.05), counters.count[47]_reg/CLK
                       slew/func/TT: 82.658 ps (at most 60), core_reset_synchronizer.first_stage_reg/CLK
    FAIL  slack        hold/func/SS: -0.001237 ns, input_symbols[243]_reg/QN to column_in_symbols[483]_reg/D
    FAIL  electrical   slew/func/SS: 39 pins over; worst _13482_/B 0.4223 ns (at most 0.32)
    FAIL  crossings    entries that named registers as the RTL does (corrected since)
    OPEN  levels       decoder_tile says OPEN
    figures: setup_slack_ns=0.063524 hold_slack_ns=-0.001237 power_mw=291.29 synth_cells=13259

Each miss stands in signoff/pending. Causes and next steps:

- Routing, DRC router markers and LVS shorts come from the capped route.
  The markers gather at the west end and in the counters' region, the two
  crowded places of the first global route. The next run spreads those
  regions before routing rather than raising M2's adjustment, which
  overflowed.
- V6 spacing is in the grid's stacked vias from M2 to M7 (add_pdn_connect
  without a cut pitch); the closing notes give -cut_pitch for V6.
- Port clock skew is the price of the useful skew in runs/05: sign-off
  counts the erasure counters and the input port registers among the port
  registers and holds them within 50 ps of the mean. The next clock tree
  drops both offsets and leaves those paths to repair.
- IR drop is fed over the 22 M9 pin shapes of the mesh (32.4 um pitch);
  the top's 2% share needs a denser mesh or more pins.

Flat timing of both levels' netlists and SPEF (``make flat-timing``, after
the rename) gives setup +12.9 ps and hold -2.4 ps at SS (-0.4 ps at FF),
with every driver annotated, and the add-compare-select loop at +136.4 ps
in every one of the sixteen tiles,
and the scan shift simulation passes all 36 chains of the routed top
(tile chains 1,439 and 1,440 flip-flops, top chains 1,158 and 75). This
run's picture stood in doc/images/decoder_top_routed.png until later runs
replaced it.

``make clock-pairs`` reads the same flat session for the register pairs
across each tile's boundary: the column registers and the tile's own first
and last registers are within 26 ps of each other at SS (largest -26.0 ps,
stream[11].tile's output register to its column register) and 22 ps at
FF, the balance that runs/05 aimed at.
