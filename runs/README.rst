Runs
====

One row per run that decided something. Slacks are at SS (setup) and FF
(hold) with 5% OCV, in ps, and area is the placed cell area. DRC counts the
router's markers at detailed route and sign-off's markers in the rules that
it judges, on the windows that it draws. A dash is a figure that the stage
does not give or, for run 60, that its build did not keep.

==  ============  ========================  =====  ======  =====  ========  ======  ========  ==============================
#   level         stage reached             WNS    TNS     hold   overflow  DRC     area um2  record
==  ============  ========================  =====  ======  =====  ========  ======  ========  ==============================
1   decoder_tile  synthesis, 4 depths       --     --      --     --        --      2,438     01_first_synthesis.rst
2   decoder_tile  detailed route, GDS       +72    0       +8     0         0       2,815     02_tile_first_route.rst
3   decoder_tile  whole sign-off run        +118   0       +8     0         0       2,815     02_tile_first_route.rst
4   decoder_top   placement                 +14.8  0       -18.5  --        --      --        03_top_first_place.rst
5   both levels   synthesis, frozen RTL     --     --      --     --        --      --        04_second_review.rst
6   decoder_top   clock tree, global        +23.3  0       +9.3   0         --      --        05_top_clock_tree.rst
                  route (trial views)
7   decoder_tile  whole sign-off run        -11.1  -71.1   +7.9   0         0       3,015     06_tile_route_frozen_rtl.rst
8   decoder_tile  whole sign-off run        +18.3  0       +6.4   0         0       3,014     06_tile_route_frozen_rtl.rst
9   decoder_top   whole sign-off run        +43.5  --      -7.6   0         --      4,328     07_top_route.rst
                  (netlist unreadable)
10  decoder_top   whole sign-off run        +63.5  --      -1.2   0         37,608  4,328     07_top_route.rst
11  decoder_tile  whole sign-off run        +66.9  0       +7.4   0         0       3,008     11_tile_r14.rst
                  (R14, one ECO round)
12  decoder_tile  whole sign-off run        +66.7  0       +7.4   0         0       3,008     11_tile_r14.rst
                  (R14, two ECO rounds):
                  SIGNOFF PASS
13  decoder_top   grid alone, sign-off DRC  --     --      --     --        0       --        08_top_grid.rst
14  decoder_top   global route (top_d)      -76.2  -192.3  +8.7   0         --      4,444     10_top_global_route_trials.rst
15  decoder_top   detailed route, killed    --     --      --     0         6,959   --        10_top_global_route_trials.rst
                  after 4 passes (top_d)
16  decoder_top   clock tree (top_e);       +5.9   0       +8.4   --        --      --        10_top_global_route_trials.rst
                  global route stopped
17  decoder_top   global route (top_f)      -3.1   -3.1    +10.0  0         --      --        10_top_global_route_trials.rst
18  decoder_tile  detailed route, ECO, GDS  +58.8  0       +8.1   0         0       3,001     12_early_views_top_route.rst
                  (clean rebuild)
19  decoder_tile  whole sign-off run:       +58.8  0       +8.1   0         0       3,001     12_early_views_top_route.rst
                  record only fails
20  decoder_tile  whole sign-off run,       +58.8  0       +8.1   0         0       3,001     12_early_views_top_route.rst
                  --record: SIGNOFF PASS
21  decoder_top   global route on the       -30.9  -30.9   +9.6   0         --      --        12_early_views_top_route.rst
                  tile's early views
22  decoder_top   detailed route, stopped   --     --      --     0         1,152   --        12_early_views_top_route.rst
                  after 14 passes
23  decoder_tile  whole sign-off run,       +58.8  0       +8.1   0         0       3,001     13_top_west_end.rst
                  drained-store bench:
                  SIGNOFF PASS
24  decoder_top   global route on the       -11.9  -11.9   +10.0  0         --      --        13_top_west_end.rst
                  full-outline abstract
25  decoder_top   detailed route, stopped   --     --      --     0         3,734   --        13_top_west_end.rst
                  after 5 passes
26  decoder_top   clock tree with port      +20.9  0       +1.7   --        --      --        13_top_west_end.rst
                  fences holding their
                  buffers (top_fence)
27  decoder_top   clock tree; global route  +17.3  0       +1.5   --        --      --        14_top_transit_order.rst
                  stopped (transit bus out
                  of track order)
28  decoder_top   clock tree; first global  +9.4   0       +1.7   50,463    --      --        14_top_transit_order.rst
                  route pass (transit in
                  track order)
29  decoder_top   global route; detailed    -25.9  -256.5  +10.0  0         69      --        14_top_transit_order.rst
                  route to pass 26, then
                  out of memory
30  decoder_top   global route (buffers     -24.5  -24.5   +9.3   0         --      --        14_top_transit_order.rst
                  join their fences)
31  decoder_top   detailed route, 0         +20.2  0       +5.7   0         0       --        14_top_transit_order.rst
                  markers after 19 passes
                  (global-route slacks)
32  decoder_tile  whole sign-off run,       +58.8  0       +8.1   0         0       3,001     14_top_transit_order.rst
                  clean rebuild: SIGNOFF
                  PASS
33  decoder_top   whole sign-off run on     +32.7  --      +6.0   0         0       4,402     14_top_transit_order.rst
                  run 31: FAIL (netlist
                  naming fault, clocks)
34  decoder_top   global route on the       +22.2  0       +8.9   0         --      --        14_top_transit_order.rst
                  netlist fix (e6fc40c)
35  decoder_top   detailed route, two ECO   +23.5  0       +9.5   0         0       --        15_top_channel_taps.rst
                  rounds, views (channel
                  taps, 8d4cb4f)
36  decoder_top   whole sign-off run on     +20.0  0       +9.5   0         0       4,388     15_top_channel_taps.rst
                  run 35: SIGNOFF PASS
37  decoder_tile  sign-off run with         +58.8  0       +8.1   0         0       3,001     15_top_channel_taps.rst
                  --release on run 32:
                  SIGNOFF PASS
38  decoder_top   sign-off run with         +20.0  0       +9.5   0         0       4,388     15_top_channel_taps.rst
                  --release on run 35:
                  SIGNOFF PASS
39  decoder_top   global route trial, a     +17.4  0       +9.8   0         --      --        15_top_channel_taps.rst
                  buffer at each tile's
                  clock pin (not kept)
40  decoder_top   global route trial,       +18.2  0       +9.8   0         --      --        16_tile_pin_buffers.rst
                  buffers at the tiles'
                  clock and scan pins
41  both levels   make signoff, clean       --     --      --     --        --      --        16_tile_pin_buffers.rst
                  checkout (8d6f6ca):
                  stopped at the top's
                  synthesis
42  both levels   make signoff, clean       --     --      --     0         0       --        16_tile_pin_buffers.rst
                  checkout (35c7bf5): top
                  ECO stopped (RSZ-3006)
43  both levels   make signoff, clean       +1.3   0       -5.1   0         0       4,297     16_tile_pin_buffers.rst
                  checkout (d95ddbf): tile
                  SIGNOFF PASS, top FAIL
                  (hold); top figures
44  decoder_tile  sign-off run with         +58.8  0       +8.1   0         0       3,001     16_tile_pin_buffers.rst
                  --release on run 43:
                  SIGNOFF PASS
45  decoder_top   ECO and views at          +1.2   0       +8.8   --        0       --        16_tile_pin_buffers.rst
                  3b6bb48 on run 43's
                  route (flow's view,
                  10 ps port margin)
46  decoder_top   whole sign-off run on     +0.8   0       +9.4   0         0       4,344     16_tile_pin_buffers.rst
                  run 45, --record:
                  SIGNOFF PASS
47  decoder_top   hand-off Liberty from     --     --      --     --        --      --        17_release.rst
                  flat timing on run 45:
                  view check SS passes
48  decoder_top   ECO at 96a7ac5 on run     +20.7  0       +9.1   --        0       --        17_release.rst
                  43's route (flow's view,
                  10 ps port margin)
49  both levels   make signoff, clean       +39.1  0       +9.6   0         0       4,359     17_release.rst
                  checkout (7342b28): all
                  checks pass but the
                  top's record; top
                  figures
50  decoder_top   whole sign-off run on     +39.1  0       +9.6   0         0       4,359     17_release.rst
                  run 49, --record:
                  SIGNOFF PASS
51  decoder_tile  sign-off run with         +58.8  0       +8.1   0         0       3,001     17_release.rst
                  --release on run 49 at
                  7342b28: SIGNOFF PASS
52  decoder_tile  sign-off run with         +58.8  0       +8.1   0         0       3,001     17_release.rst
                  --release at be2f7eb on
                  run 49: SIGNOFF PASS
53  decoder_top   sign-off run with         +39.1  0       +9.6   0         0       4,359     17_release.rst
                  --release at be2f7eb on
                  run 49: SIGNOFF PASS
                  (release 1.0)
54  decoder_top   view check of the flow's  --     --      --     --        --      --        18_repeatability.rst
                  own top view on run 49:
                  FAIL (82 arcs at SS)
55  both levels   make signoff, clean       +13.0  0       +9.4   0         0       4,366     18_repeatability.rst
                  checkout (5d5261d),
                  stopped after the top's
                  sign-off: all pass but
                  the top's record; top
                  figures
56  decoder_top   floorplan to global       +10.3  0       +8.9   0         --      --        18_repeatability.rst
                  route twice at 9510277:
                  byte for byte alike
                  (global-route slacks)
57  both levels   make signoff, clean       +29.4  0       +9.6   0         0       4,376     18_repeatability.rst
                  checkout (9510277):
                  every step passed; top
                  figures
58  decoder_tile  sign-off run with         +58.8  0       +8.1   0         0       3,001     18_repeatability.rst
                  --release at 9510277 on
                  run 57: SIGNOFF PASS
59  decoder_top   sign-off run with         +29.4  0       +9.6   0         0       4,376     18_repeatability.rst
                  --release at 9510277 on
                  run 57: SIGNOFF PASS
                  (release 1.0.1)
60  both levels   make signoff, clean       +31.0  0       +8.4   --        0       --        19_second_clean_build.rst
                  checkout (73b8e95):
                  every step passed; top
                  routed unlike run 57;
                  build not kept
61  both levels   make signoff, clean       --     --      --     --        --      --        20_eco1.rst
                  checkout (87c1af6):
                  top route killed by the
                  out-of-memory handler
                  beside an ECO route;
                  stopped
62  decoder_top   ECO 1 edit trials on run  --     --      --     --        --      --        20_eco1.rst
                  57's route: nearest-flop
                  clocking (E1), DPL-0017,
                  out of memory; not kept
63  decoder_top   ECO 1 edit, repair,       +21.7  0       +5.4   0         0       --        20_eco1.rst
                  finish and GDS on run
                  57's route (6cb215c;
                  flow's view)
64  decoder_top   sign-off run of           +31.7  0       +9.6   0         0       4,406     20_eco1.rst
                  decoder_top-eco1 on run
                  63: 30 pass, record
                  fails (no row)
65  decoder_top   the same with --record:   +31.7  0       +9.6   0         0       4,406     20_eco1.rst
                  SIGNOFF PASS (record
                  written)
66  decoder_top   ECO 1 hand-off views and  +29.2  0       +5.0   --        --      --        20_eco1.rst
                  own checks on run 63:
                  every check passes
                  (flat timing)
67  decoder_top   ECO 1 to GDS and its      +15.9  0       +8.9   0         0       4,396     20_eco1.rst
                  sign-off run on run 55's
                  routed top, in a clone
                  at 4dc9b28: SIGNOFF PASS
68  both levels   make signoff, clean       --     --      --     --        --      --        21_release_1_1.rst
                  checkout (7cceaf0):
                  stopped in the top's
                  route; its placement
                  differs from run 57's
69  both levels   make signoff, clean       +33.6  0       +8.0   0         0       4,373     21_release_1_1.rst
                  checkout (0c56c9c):
                  release part passes
                  every step; ECO 1 misses
                  setup (-50.1) on this
                  top; not finished
70  decoder_top   ECO 1 edit with fan-out   -28.7  --      +3.3   --        --      --        21_release_1_1.rst
                  buffers at their loads'
                  mean, on run 69's top
                  (before repair); stopped
71  decoder_top   ECO 1 edit with fan-out   +26.0  --      -6.4   --        --      --        21_release_1_1.rst
                  buffers at their
                  drivers, on run 69's top
                  (before repair);
                  stopped
72  all levels    make signoff, clean       +24.6  0       +9.5   0         0       4,373     22_release_1_1_build.rst
                  checkout beside the
                  project's (f7609e4):
                  SIGNOFF PASS at all
                  three, own checks pass;
                  ECO 1 setup +26.2, hold
                  +10.1, area 4,418; the
                  stage-hash step fails
73  all levels    make signoff, clean       --     --      --     0         1       --        23_release_1_1_edge_marker.rst
                  checkout beside the
                  project's (b1908d4):
                  tile SIGNOFF PASS; the
                  top's ECO stage left one
                  router marker; stopped
74  decoder_top   ECO stage on run 73's     --     --      --     --        2       --        23_release_1_1_edge_marker.rst
                  route, the marked net
                  routed again in the
                  same session
75  decoder_tile  sign-off run with         +58.8  0       +8.1   0         0       3,001     23_release_1_1_edge_marker.rst
                  --release on run 73:
                  SIGNOFF PASS
76  decoder_top   the same with strips      --     --      --     --        2       --        23_release_1_1_edge_marker.rst
                  along the tile's edge,
                  in the same session
77  decoder_top   the stage's marker        +10.8  0       +6.5   --        0       --        23_release_1_1_edge_marker.rst
                  session on run 76's
                  first route (flow's
                  figures); finish, GDS,
                  views
78  decoder_top   sign-off run on run 77:   +21.3  0       +9.4   0         0       4,373     23_release_1_1_edge_marker.rst
                  SIGNOFF PASS (30
                  checks); hand-off views
                  and own checks
79  decoder_top   ECO 1 on run 77's top:    --     --      -12.3  --        --      --        23_release_1_1_edge_marker.rst
                  edit as in run 72; its
                  ECO stage stopped in
                  the first round
80  all levels    make signoff, clean       +32.6  0       +9.2   0         0       4,372     24_release_1_1.rst
                  checkout beside the
                  project's (54d32b8):
                  tile and top SIGNOFF
                  PASS, own checks pass;
                  the marker session ran;
                  ECO 1 SIGNOFF PASS,
                  setup +33.2, hold +9.6,
                  area 4,419; every step
                  passed: release 1.1
81  all levels    make signoff, clean       +28.2  0       +7.6   0         0       4,402     25_release_1_2.rst
                  checkout beside the
                  project's (169cb21, then
                  241c030): tile SIGNOFF
                  PASS; the top fails the
                  record only (excepted
                  endpoints); reset-skew's
                  recipe fails
82  decoder_tile  sign-off run with         +58.8  0       +8.1   0         0       3,001     25_release_1_2.rst
                  --release on run 81:
                  SIGNOFF PASS
83  decoder_top   sign-off run with         +28.2  0       +7.6   0         0       4,402     25_release_1_2.rst
                  --record on run 81
84  decoder_top   sign-off run with         +28.2  0       +7.6   0         0       4,402     25_release_1_2.rst
                  --release on run 81:
                  SIGNOFF PASS (30 checks)
85  all levels    make signoff, clean       +25.4  0       +8.0   0         0       4,408     26_clean_build_1_2.rst
                  checkout beside the
                  project's (b2c985e,
                  release 1.2's layout
                  inputs): tile and top
                  SIGNOFF PASS, own checks
                  pass; every step passed
86  decoder_tile  sign-off run with         +58.8  0       +8.1   0         0       3,001     26_clean_build_1_2.rst
                  --release on run 85:
                  SIGNOFF PASS
87  decoder_top   sign-off run with         +25.4  0       +8.0   0         0       4,408     26_clean_build_1_2.rst
                  --release on run 85:
                  SIGNOFF PASS (30 checks)
88  decoder_top   make ci-function with     --     --      --     --        --      --        27_service_edge_bench.rst
                  the exact acknowledge
                  edge: every step passes
89  decoder_top   bench on a copy whose     --     --      --     --        --      --        27_service_edge_bench.rst
                  register port holds
                  services back from
                  k + 2: fails
90  decoder_top   bench on a copy whose     --     --      --     --        --      --        27_service_edge_bench.rst
                  register port serves
                  through the core reset:
                  fails
91  decoder_top   bench binary at 14        --     --      --     --        --      --        27_service_edge_bench.rst
                  reg_clk phases: 80 of 84
                  runs pass
92  all levels    make signoff, clean       +25.4  0       +8.0   0         0       4,408     28_clean_build_exact_ack.rst
                  checkout beside the
                  project's (dba4ec0):
                  every stage file has run
                  85's content; every step
                  passed
93  decoder_tile  sign-off run with         +58.8  0       +8.1   0         0       3,001     28_clean_build_exact_ack.rst
                  --release on run 92:
                  SIGNOFF PASS
94  decoder_top   sign-off run with         +25.4  0       +8.0   0         0       4,408     28_clean_build_exact_ack.rst
                  --release on run 92:
                  SIGNOFF PASS (30 checks)
==  ============  ========================  =====  ======  =====  ========  ======  ========  ==============================

History
-------

The RTL was frozen at commit 74028e2 and has changed three times since.
Commit c7f4eaf answers the review finding R14, the reliability lowering
after empty-column shifts. At e9ea0af the survivor store's rank select for
the oldest reliability became an OR chain over constant indices, with the
same function, because the four-state simulation failed on its variable
indices. At 840644b the erasure counters take column 6's copy of
the pipeline reset instead of sharing column 7's with the output port,
because that 900-load net missed setup by 24.5 ps at global route. The
function is unchanged and the top's bench passes. For release 1.2 ECO 1's
patch (ERASE_MASK) went into the sources at 49e0842, and the register port's
reset registers came with 49e0842 and 169cb21. A later RTL change needs a
reason from a report, a review or a failing test, stated in its commit.

Release 1.0 is commit be2f7eb (tag ``release-1.0``) on the build of run 49,
a ``make signoff`` in a clean checkout at 7342b28 (17_release.rst). Run 50
wrote the top's figures into runs/signoff.csv with ``--record``, and runs 52
and 53 are both levels' ``--release`` runs at be2f7eb on that build.

A second clean build of that flow (run 55, at 5d5261d) made the same tile
byte for byte but another top, because the fences listed their cells in the
order of the cells' addresses and each session placed the top differently.
That top met every limit too, but its setup at SS (+13.0 ps) lay 26 ps from
the +39.1 ps recorded for release 1.0, beyond the record's 20 ps. Commit
9510277 lists the fences' cells by name, and two sessions now write the
top's floorplan, grid, placement, clock tree and global route byte for byte
alike (run 56).

Release 1.0.1 is commit 9510277 (tag ``release-1.0.1``) on the build of run
57, a ``make signoff`` in a clean checkout that ended with ``signoff: every
step passed`` (18_repeatability.rst). Both levels gave SIGNOFF PASS, the tile
with 27 checks and the top with 29, the record included, and every project
check passed. ``signoff run --release`` on that build, from the project's
folder so that the lock is compared, gives SIGNOFF PASS at both levels (runs
58 and 59). runs/signoff.csv still holds the top's figures of run 50, and
run 57's record check passed against them, so they were not written again.

A second clean ``make signoff`` at 73b8e95 (run 60), whose flow is that of
9510277, also passed every step, but its routed top is another database than
run 57's (19_second_clean_build.rst). ``make signoff`` now ends by writing
the sha256 of every stage's files, so that the next pair of builds can name
the stage at which they part.

ECO 1, the per-stream erasure mask, was first run on run 57's routed top
(runs 62 to 66, 20_eco1.rst) and on run 55's (run 67). On run 69's top, from
a clean ``make signoff`` at 0c56c9c, it missed setup by 50.1 ps, since its
edit hung sixteen new gates on the core reset register's output; the edit
now puts such loads behind a buffer at the net's driver (runs 70 and 71,
21_release_1_1.rst). Run 72, a ``make signoff`` at f7609e4 in a clean
checkout beside the project's, gave SIGNOFF PASS for decoder_tile,
decoder_top and decoder_top-eco1 with the lock compared, and every own check
passed on the base and on the ECO, but its last step, the stage hashes,
failed on the ECO's folders (22_release_1_1_build.rst), and commit 2b851a7
repaired the script.

Run 73, a clean ``make signoff`` at b1908d4, met a fifth placement of the
top, on which the top's ECO stage left one router marker at a tile's edge
and stopped. The ECO stage now answers such a marker in a session of its
own, which routes the marked nets again beside blocked strips along the
tile's edge (runs 74 to 77, 23_release_1_1_edge_marker.rst). The top so
made on run 73's route gave SIGNOFF PASS with 30 checks, the lock and the
record included (run 78). Release 1.1 waited for a clean run that
passed every step.

Run 80, a clean ``make signoff`` at 54d32b8, met a sixth placement of the
top and the same marker at the same tile edge. The marker session routed it
clean. The run ended with ``signoff: every step passed``: SIGNOFF PASS for
decoder_tile, decoder_top and decoder_top-eco1 with the lock compared, every
own check passing on the base and on the ECO, and the stage hashes written
(24_release_1_1.rst). Release 1.1 is commit 54d32b8 (tag ``release-1.1``)
on the build of run 80.

Release 1.2 mends the register port's reset. In releases 1.0.1 and 1.1
the port's reset synchronizers drove the synchronous clears directly, so
with skew on those nets a served request could be served twice, or
``csr_ack`` could rise over a cleared ``csr_rdata``. Commits 49e0842 and
169cb21 register each synchronizer's output before it reaches any clear and
take ``read_hold``'s reset away, which the new layout of the top needed, so
ECO 1's patch went into the sources and the mask is laid out with the rest.
Run 81, a clean ``make signoff``, built the tile as in release 1.0.1 and a
seventh placement of the top. The top's sign-off run failed only the record,
whose count of excepted endpoints the mask moves, and the new own check
``reset-skew`` failed on a path in its recipe (0b12e82). The top's figures
were recorded again (run 83), and both levels' ``--release`` runs passed
on run 81's build (runs 82 and 84, 25_release_1_2.rst). Release 1.2 is
commit b808892 (tag ``release-1.2``) on the build of run 81.

Run 85, a clean ``make signoff`` at b2c985e, whose layout, sign-off and
check inputs are release 1.2's, ended with ``signoff: every step passed``
on an eighth placement of the top: SIGNOFF PASS at both levels with the
lock and run 81's record, and every own check passing
(26_clean_build_1_2.rst). Release 1.2 stays on run 81's build.

The interface specification's Core reset alone wrongly put every request
first sampled while ``rst_n`` is low at ``e0 + 5``. One sampled before clk
edge ``k`` is served at ``k + 2``. The text now gives each request a
service edge, and the bench holds every acknowledge that no register port
reset cuts off to the reg_clk edge that the service edge gives (runs 88 to
91, 27_service_edge_bench.rst). The RTL is unchanged. Run 92, a clean
``make signoff`` at dba4ec0, passed every step, and for once its top
repeated run 85's placement, so every stage file has run 85's content; its
``--release`` runs 93 and 94 pass (28_clean_build_exact_ack.rst).

Runs and commits
~~~~~~~~~~~~~~~~

Each record names the build of its runs. Runs before 11 are described in
their own records.

=========  ===========================================================  ======
runs       commits and databases                                        record
=========  ===========================================================  ======
11 to 17   250cdfd to e9ea0af                                           8, 10,
                                                                        11
18 to 22   e9ea0af and 6e9b9c3                                          12
23 to 26   112f3b1 and later commits of that series                     13
27 to 32   bdb3068 to 840644b: the top's run 31 at 840644b, the         14
           tile's run 32 from bdb3068, whose tile stages the later
           commits do not change
33         the top's sign-off run on run 31's database (840644b)        14
34         the top to global route at e6fc40c                           14
35, 36     the top at 8d4cb4f on run 34's placement (e6fc40c), with     15
           the own checks at b54b7b8 and fa29103
37, 38     both levels' ``--release`` runs at fa29103 on runs 32 and    15
           35
39         a clock tree trial from run 35's placement with a scratch    15
           copy of the tree script, not kept
40         a trial to global route at 8d6f6ca on run 34's placement     16
41 to 43   ``make signoff`` in clean checkouts at 8d6f6ca, 35c7bf5 and  16
           d95ddbf
44         the tile's ``--release`` run on run 43                       16
45, 46     the top's ECO stage and sign-off at 3b6bb48 on run 43's      16
           routed database, with the own checks on run 45 at f5e743c
47         the flat hand-off view on run 45's databases                 17
48         the ECO stage at 96a7ac5 on run 43's routed top              17
49         ``make signoff`` of release 1.0, clean checkout at 7342b28   17
50         the top's ``--record`` run on run 49                         17
51         the tile's ``--release`` run on run 49, at 7342b28           17
52, 53     both levels' ``--release`` runs at be2f7eb on run 49         17
54         the view check of the flow's own top view on run 49's build  18
55         ``make signoff`` in a clean checkout at 5d5261d, stopped     18
           after the top's sign-off run
56         the top's stages to global route twice at 9510277            18
57         ``make signoff`` of release 1.0.1, clean checkout at         18
           9510277
58, 59     both levels' ``--release`` runs on run 57                    18
60         ``make signoff`` in a clean checkout at 73b8e95, build not   19
           kept
61         ``make signoff`` in a clean checkout at 87c1af6, stopped in  20
           the top's route
62 to 67   ECO 1 on run 57's and run 55's routed tops                   20
68 to 71   clean ``make signoff`` runs at 7cceaf0 and 0c56c9c; the      21
           release part passes, ECO 1 misses setup on run 69's top;
           fan-out buffers in the edit
72         ``make signoff`` with ECO 1, clean checkout at f7609e4       22
73         ``make signoff`` in a clean checkout at b1908d4, stopped in  23
           the top's ECO stage
74 to 77   the top's ECO stage on run 73's route with the marker        23
           fixes of 43555a6 and its working versions; the tile's
           ``--release`` run on run 73 (75)
78         the top's sign-off run, hand-off views and own checks on     23
           run 77, in run 73's checkout
79         ECO 1 on run 77's top at 43555a6, in run 73's checkout       23
80         ``make signoff`` in a clean checkout at 54d32b8              24
81         ``make signoff`` in a clean checkout at 169cb21, moved to    25
           241c030 during the top's detailed route
82, 83     the tile's ``--release`` and the top's ``--record`` runs on  25
           run 81, at 241c030
84         the top's ``--release`` run and ``make reset-skew`` on run   25
           81, at b808892
85         ``make signoff`` in a clean checkout at b2c985e              26
86, 87     the tile's and the top's ``--release`` runs on run 85, at    26
           b2c985e
88 to 91   the top's bench with the exact acknowledge edge, on the      27
           working tree and on scratch copies of it
92         ``make signoff`` in a clean checkout at dba4ec0              28
93, 94     the tile's and the top's ``--release`` runs on run 92, at    28
           dba4ec0
=========  ===========================================================  ======

Open items
----------

- The top's placement differs between clean builds of the same flow: the
  detailed placer's mirroring step (``optimize_mirroring`` in
  flow/decoder_top/stage_place.tcl) turns one to three near-tie flip-flops
  one way or the other from one OpenROAD session to the next. Runs 57, 68,
  69, 72, 73 and 80 have the same synthesis, floorplan, grid and tile views
  and six placements: the four orientations of two flip-flops, and in runs
  73 and 80 a third one turned (21_release_1_1.rst to 24_release_1_1.rst);
  run 56's two matching placements were alike by chance. Every later stage
  differs, so the top's figures move between clean builds (runs 57, 60, 69,
  72 and 80: setup +29.4, +31.0, +33.6, +24.6 and +32.6 ps). Run 81's top
  has another netlist, with the mask, and its own placement (+28.2 ps), and
  run 85's, from the same synthesis, floorplan and grid, has another
  (6,622 instances mirrored against 6,620; +25.4 ps). Run 92 repeated run
  85's placement and so its whole layout, by chance as in run 56. The
  placement stage is left as it is.
- The ECO stage's marker session (``ECO_MARKERS``, 43555a6 and e0a51be)
  ran in run 77 on a saved route and in run 80's clean build, both times
  for one marker at stream[5].tile's west edge. The strips block two M3
  pitches along the whole tile edge, so other nets on those tracks are
  routed again too, and the session's first pass reroutes the whole die
  (about 16 minutes). The ECO stages of runs 81 and 85 met no marker.
- The setup figure that the record holds to 20 ps is set by where the ECO's
  repair of the transit output paths stops: +39.1, +13.0, +29.4, +31.0,
  +24.6, +21.3, +32.6, +28.2 and +25.4 ps in runs 49, 55, 57, 60, 72, 78,
  80, 81 and 85. A flow change that moves the top's placement or route can fail the
  record while every limit is met. Run 83 recorded run 81's figures.
- Hold at FF is thin at the spine-to-tile boundary in flat timing (+6.3 ps
  from ``stream[8].tile/out_data[9]_reg`` to ``column_out_data[121]_reg`` in
  run 81, +6.4 ps from ``stream[5].tile/out_data[9]_reg`` to
  ``column_out_data[79]_reg`` in run 85): +4.6 ps
  from ``stream[0].tile/out_data[9]_reg`` to ``column_out_data[9]_reg`` in
  run 57 (+6.6 ps on the same path in run 49), where sign-off, which reads
  the tiles through their views, gives +9.6 ps at its worst endpoint. Run 60
  printed +4.9 ps, on a path that its kept figures do not name. ``make
  clock-pairs`` shows the tiles' registers up to 60.3 ps before the column
  registers at SS (stream[0].tile, input side) and up to 47.7 ps after them
  on the output side, since the tree balances to the early view's insertion.
- The flow's own Liberty view of the top (``make views LEVEL=decoder_top``)
  is still written through the tiles' scalar views, which assume a 60 ps
  edge at every tile pin. On run 49's build it fails the view check (run
  54): 82 arcs at SS outside 8 ps, up to +12.2 ps at the scan ports, and one
  at FF (+11.0 ps, ``clk``'s earliest insertion). Only the hand-off folder's
  flat view is checked and handed off.
- The flow's final report (reports/final.txt) still reads the SDC before the
  extracted wires, so its port reference differs from sign-off's. It gave a
  worst setup of +33.0 ps at SS with the flow's 10 ps port margin, where
  sign-off gave +29.4 ps without it (run 57). The ECO stage, which repairs,
  reads them first.
- Four tiles' rst pins see up to 90 ps (placement estimate, run 40), over the
  tiles' views' 60 ps. rst is no port arc of the top, and flat timing covers
  it.
- Seven in ten of the top's hold buffers serve the input port registers,
  about two for each input, and come from the specification's input hold
  budget, which counts from the mean clock arrival (scripts/hold_buffers.tcl,
  14_top_transit_order.rst). They are left as its cost.
- The top's detailed route holds up to 29.9 GB (run 72; 24.8 GB in run 49,
  21.0 GB in run 57),
  and a second route beside it ran the machine out of memory (run 29), so
  one top route runs at a time. Run 60 printed a peak resident memory of
  34.5 GB for its whole ``make signoff``.
- Only about a quarter of the transit repeater segments cross the north
  row's tiles on M6. The bits near the row's edges run through the spine's
  top and the north strip on M2 and M4 (scripts/net_layers.py,
  14_top_transit_order.rst). No per-net layer range was tried.
- Two tile mutants survive in run 57, of the two kinds that runs 11 and 12
  left: the reset value of a column's hold count (survivor_store.sv line
  214), which cannot be observed, and a stuck-at on one input of the
  margin's comparison (line 76), which a tie of the two compared values
  makes harmless. Neither is proved
  equivalent by the tool. Run 19 left another alive on the rank select's OR
  chain, and ``test=gap`` now ends with noiseless bursts that drain the
  store in each end state and fails unless bit 3 of both steps was read at
  every rank and best state of every stream (1,536 of 1,536), which catches
  it (run 23).
- A global route with M2's capacity cut to 0.5, to move long wires off the
  pin layer, was still removing overflow after 22 extra iterations and was
  stopped. The top keeps one adjustment (0.15).
- ``test=gap`` and ``test=reliability`` measure the store at 24 steps only,
  and the reliability cases' expectations for word B at 12 and 16 idle words
  assume that depth.
- ECO 1's edit hangs the new loads of a reused net behind a buffer at the
  net's driver, since without it the core reset's path to the erasure
  counters lost 122.7 ps on run 69's top (21_release_1_1.rst). With the
  rule it passed on run 72's top (22_release_1_1_build.rst). It was not run
  on run 57's top, so runs 63 to 67 stand for the edit without it.
- In ECO 1 the sixteen ERASE_MASK registers join registers.threshold[0]'s clock
  leaf, which grows from 19 to 35 sinks (34 in run 72, where the clock slew
  at TT rose from 35.6 to 42.7 ps at ``registers.read_hold[2]_reg``). On
  run 69's top the leaf arrived 11.6 to 12.3 ps later, and the counters'
  path from registers.core_reset_reg, on that leaf, carries it. The leaf
  was not split.
- The ECO's [frozen] exceptions name the cells that its edit removes. The
  repair-named ones differ between clean builds, so ``make eco1-signoff``
  gives the sign-off run the edit's own list of the build at hand, after
  eco/frozen_names.py has required the 312 synthesis-named cells to equal
  the committed list. The exceptions of a build are therefore written by
  the script whose changes they let pass; the goals on cells added and nets
  rerouted and the synthesis-name comparison bound them.
- The bench cannot see the service edge of a register write, so the mask's
  switching edges (``s + 2`` to ``s + 4``) rest on the RTL and the review
  (E5). The bench prints where each switch fell, and all 19 fell where the
  specification puts them.
- eco/cones.py finds changed registers and reusable nets by random
  simulation (65,536 states). A change whose effect needs a rarer state than
  about one in 10,000 could be missed or a net wrongly reused. Sign-off's
  equivalence check would then fail; it passed for ECO 1.
- The reset skew check runs the register port and the erasure counters
  alone, not the whole top, and its skew model does not act on the mended
  port, whose clear nets change only at clock edges. The sign-off bench
  stays at the ports, and runs clk and reg_clk at one ratio and phase
  (1 ns, 5 ns, 0.3 ns apart).
- The bench binary run at other reg_clk phases (run 91) fails
  ``test=both_resets`` at 0.25 and 0.75 ns and ``test=mask`` and
  ``test=reg_reset`` at 0.75 ns. The bench from before the exact
  acknowledge edge fails the same runs. At 0.25 ns the simulator did not
  wake the bench's processes at one rising edge of clk. At 0.75 ns the
  bench's checks, 1 ns after each reg_clk edge, race with its reset edges.
- The bench does not model the silicon cases of Core reset alone, a
  request taken one edge late by its synchronizer or by the register behind
  the core reset synchronizer. It holds the RTL's edges only.
- The register behind each of the port's reset synchronizers samples an
  asynchronous set, as spine_reset does for the core reset. The interface
  allows one edge more in silicon; the metastability of that register was
  not analysed beyond this.
- ID reads 0x5644_0218 in releases 1.1 and 1.2 alike, so a host cannot tell
  from ID whether its register port has the reset fault of release 1.1.
- ECO 1's patch, edit scripts, make targets and sign-off configuration
  (eco/, signoff/decoder_top-eco1*.toml) stay in the tree for release 1.1
  and run at 54d32b8. The patch no longer applies to the sources, so they
  are not part of the build or CI.
