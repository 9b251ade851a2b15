Runs
====

One row per run that decided something. Slacks are at SS (setup) and FF
(hold) with 5% OCV, in ps; area is the placed cell area. A dash is a figure
that the stage does not give.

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
==  ============  ========================  =====  ======  =====  ========  ======  ========  ==============================
