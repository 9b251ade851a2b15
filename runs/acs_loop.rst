Add-compare-select loop in every tile
=====================================

:generator: ``make loop-report`` (scripts/loop_report.tcl)
:commit: 8d1e903
:run: 81

This file is generated. Edit its generator instead.

The loop runs from path metric register to path metric register
(``path_metric*_reg`` in each tile). Both levels' final netlists and SPEF are
timed flat in one sta session, mode func at SS with the project's SDC, so
each instance sees the clock that the top's tree gives it.

========================  ================
input                     sha256, first 16
========================  ================
decoder_top/final.v       6c0c3ca088d04719
decoder_top/final.spef    48b67a9a8551838a
decoder_tile/final.v      8909acc728429018
decoder_tile/final.spef   ebb3459355e8cc79
========================  ================

Worst setup path of the loop in each instance, in ps:

================  ========================  ========================  ========  ========  =======
instance          startpoint                endpoint                  arrival   required  slack
================  ========================  ========================  ========  ========  =======
stream[0].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1276.0    1444.0    +167.9
stream[1].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1306.8    1474.8    +167.9
stream[2].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1283.3    1451.2    +167.9
stream[3].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1282.1    1450.0    +167.9
stream[4].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1312.3    1480.2    +167.9
stream[5].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1313.5    1481.4    +167.9
stream[6].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1307.8    1475.7    +167.9
stream[7].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1307.4    1475.3    +167.9
stream[8].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1275.9    1443.8    +167.9
stream[9].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1306.7    1474.6    +167.9
stream[10].tile   path_metric[42]_reg/QN    path_metric[30]_reg/D     1282.5    1450.4    +167.9
stream[11].tile   path_metric[42]_reg/QN    path_metric[30]_reg/D     1281.5    1449.5    +167.9
stream[12].tile   path_metric[42]_reg/QN    path_metric[30]_reg/D     1312.4    1480.3    +167.9
stream[13].tile   path_metric[42]_reg/QN    path_metric[30]_reg/D     1313.4    1481.3    +167.9
stream[14].tile   path_metric[42]_reg/QN    path_metric[30]_reg/D     1307.3    1475.2    +167.9
stream[15].tile   path_metric[42]_reg/QN    path_metric[30]_reg/D     1307.1    1475.0    +167.9
================  ========================  ========================  ========  ========  =======

Result: every one of the 16 instances has a loop path with positive
slack. The worst is +167.9 ps, in stream[1].tile.

Worst loop path, in stream[1].tile::

  Startpoint: stream[1].tile/path_metric[42]_reg
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: stream[1].tile/path_metric[30]_reg
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: max

  Fanout    Cap   Slew  Delay   Time   Description
  -------------------------------------------------------------------------
                          0.0    0.0   clock clk (rise edge)
                        544.3  544.3   clock network delay (propagated)
                  18.3    0.0  544.3 ^ stream[1].tile/path_metric[42]_reg/CLK (SDFHx1_ASAP7_75t_L)
       7   14.3  189.0  132.7  677.1 ^ stream[1].tile/path_metric[42]_reg/QN (SDFHx1_ASAP7_75t_L)
      13   12.0   98.2  122.1  799.1 ^ stream[1].tile/place1437/Y (BUFx2_ASAP7_75t_R)
       1    0.6   14.8   44.8  844.0 v stream[1].tile/_29160_/Y (XOR2x2_ASAP7_75t_L)
       2    2.1   29.2   19.0  863.0 ^ stream[1].tile/_29161_/Y (INVx1_ASAP7_75t_L)
       7    8.4   47.0   48.8  911.7 v stream[1].tile/_29162_/Y (XOR2x2_ASAP7_75t_L)
       2    1.8   18.4   49.9  961.6 v stream[1].tile/_29294_/Y (MAJx2_ASAP7_75t_L)
       2    1.8   17.8   35.1  996.7 v stream[1].tile/_29296_/Y (MAJx2_ASAP7_75t_L)
       2    1.7   17.6   34.9 1031.6 v stream[1].tile/_29298_/Y (MAJx2_ASAP7_75t_L)
       2    1.7   17.1   34.6 1066.2 v stream[1].tile/_29300_/Y (MAJx2_ASAP7_75t_L)
       1    1.6   16.9   34.5 1100.7 v stream[1].tile/_29302_/Y (MAJx2_ASAP7_75t_L)
       4    4.5   42.3   38.0 1138.7 v stream[1].tile/_29303_/Y (XNOR2x1_ASAP7_75t_L)
       5    5.9   43.6   32.7 1171.3 ^ stream[1].tile/_29304_/Y (INVx2_ASAP7_75t_L)
       9    6.4   83.7   67.1 1238.5 ^ stream[1].tile/_29322_/Y (AND3x1_ASAP7_75t_L)
       1    0.7   18.0   33.6 1272.1 ^ stream[1].tile/_31899_/Y (AO22x1_ASAP7_75t_L)
       1    3.4   30.2   33.1 1305.2 ^ stream[1].tile/_31901_/Y (OA21x2_ASAP7_75t_L)
                  30.5    1.6 1306.8 ^ stream[1].tile/path_metric[30]_reg/D (SDFHx1_ASAP7_75t_L)
                              1306.8   data arrival time

                       1000.0 1000.0   clock clk (rise edge)
                        467.5 1467.5   clock network delay (propagated)
                        -30.0 1437.5   clock uncertainty
                         66.3 1503.8   clock reconvergence pessimism
                              1503.8 ^ stream[1].tile/path_metric[30]_reg/CLK (SDFHx1_ASAP7_75t_L)
                        -29.1 1474.8   library setup time
                              1474.8   data required time
  -------------------------------------------------------------------------
                              1474.8   data required time
                              -1306.8   data arrival time
  -------------------------------------------------------------------------
                               167.9   slack (MET)
