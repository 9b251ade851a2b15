Tile after R14: planned scan enable tree and two ECO rounds
============================================================

The tile was rebuilt from synthesis on the R14 RTL (the lowering by rank,
commit c7f4eaf): 19,648 cells, the die unchanged at 78.192 x 69.120 um.

Scan enable
-----------

Run 8's scan enable came from repair_design as a chain of BUFx16f buffers,
each driving the next and twenty-odd flops over boxes up to 60 um, and its
extracted slew broke the limit at 49 pins. The tile now builds the tree
before the timing-driven placement (scan_enable_tree in
flow/scripts/scan.tcl): the 2,883 loads are split by recursive bisection
into groups of at most 16, each with a buffer at its centre::

    scan: scan enable tree level 0 has 256 BUFx4f_ASAP7_75t_L buffers
    scan: scan enable tree level 1 has 16 BUFx8_ASAP7_75t_L buffers

Repair at global route keeps a 20% slew and capacitance margin. Global
route: setup +62.3 ps, hold +10.0 ps, no overflow. Detailed route ended at
0 markers after 14 passes (96 minutes on six threads of a loaded machine).

ECO rounds
----------

The extracted database had 4 slew misses at SS (none on the scan enable).
The first ECO round repaired them and rerouted, and came out with 5 others,
on one 33-load net of the new rank select (a BUFx10 over 46 um)::

    eco: before SS  setup     67.3 ps  hold     26.8 ps  slew 4  capacitance 0  fanout 0
    eco: after  SS  setup     66.9 ps  hold     26.1 ps  slew 5  capacitance 0  fanout 0
    _32511_/A2                            320.00  328.66   -8.66 (VIOLATED)

A second round on that result found repair_design doing nothing: it judges
nets on its own estimate, which passed the net. The ECO now also splits
each net that the extracted wires leave over the limit, giving the half of
its loads that holds the misses to a buffer of their own, and make runs up
to three rounds while misses remain (ECO_ROUNDS). The second round::

    eco: 1 nets split for slew on the extracted wires
    eco: 1 cells added, 0 resized, 0 removed, 2 nets to route again
    eco: after  SS  setup     66.7 ps  hold     26.3 ps  slew 0  capacitance 0  fanout 0
    eco: after  FF  setup    312.7 ps  hold      7.4 ps  slew 0  capacitance 0  fanout 0

The second round ran as a command of its own on a copy of the first round's result, with
the committed eco.tcl; make runs it the same way.

Sign-off of the first round's database
--------------------------------------

A whole run on the first round's tile (build tile_r14) passed every check
but three: electrical (the 5 pins above, 0.3287 ns at FF), rtl and record.
rtl failed because the [[retimed]] list still named run 8's folded
registers; with R14 the folded and merged survivor bits are others, and
the list now names the nine that the check reported without a partner
(``signoff run --only rtl`` then passes, 6 of 6 items). record failed
because setup slack (+66.9 ps against +18.3) and wire length (151,504 um
against 139,066) moved more than 2% from run 8's recorded figures.

Other figures of that run: hold +7.4 ps at FF, IR drop 0.171%, 15.47 mW on
the workload, DRC and LVS clean, mutants passed with two survivors, both
unobservable by reasoning and neither proved so by the tool: column 4's
hold-count reset value (known since run 8) and a stuck-at on one input of
the margin's three-way minimum (store.winner_gap), which a tie of the two
compared values makes harmless.

Sign-off of the second round's database (run 12)
------------------------------------------------

The second round's tile went through finish, GDS and views and a whole
sign-off run, recorded in runs/signoff.csv::

    SIGNOFF PASS decoder_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +66.7 ps at SS and hold +7.4 ps at FF after extraction, clock slew
43.0 ps, port skew 20.8 ps, IR drop 0.171%, 15.47 mW on the workload,
5,404.6 um2 of die. Mutants: 29 of 30 caught with one proved equivalent,
and 19 of 20 in control logic, the survivor being column 4's hold-count
reset value. The stuck-at on the margin's minimum did not survive this
run's draw. The tile views that the top reads are this run's.

================================  ============  ============  ============
figure                            run 8         first round   second round
================================  ============  ============  ============
setup at SS                       +18.3         +66.9         +66.7
hold at FF                        +6.4          +7.4          +7.4
slew misses (SS / FF)             26 / 49       5 / 5         0 / 0
cell area um2                     3,014         3,008         --
================================  ============  ============  ============
