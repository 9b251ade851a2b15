Add-compare-select loop in every tile
=====================================

:generator: ``make loop-report`` (scripts/loop_report.tcl)
:commit: b1dd72d
:run: 45

This file is generated. Edit its generator instead.

The loop runs from path metric register to path metric register
(``path_metric*_reg`` in each tile). Both levels' final netlists and SPEF are
timed flat in one sta session, mode func at SS with the project's SDC, so
each instance sees the clock that the top's tree gives it.

========================  ================
input                     sha256, first 16
========================  ================
decoder_top/final.v       1588912d99499899
decoder_top/final.spef    f5361a3acb4a9540
decoder_tile/final.v      8909acc728429018
decoder_tile/final.spef   f222a94aa6fa87a3
========================  ================

Worst setup path of the loop in each instance, in ps:

================  ========================  ========================  ========  ========  =======
instance          startpoint                endpoint                  arrival   required  slack
================  ========================  ========================  ========  ========  =======
stream[0].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1278.3    1446.2    +167.9
stream[1].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1311.6    1479.5    +167.9
stream[2].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1279.4    1447.3    +167.9
stream[3].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1278.4    1446.3    +167.9
stream[4].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1305.8    1473.7    +167.9
stream[5].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1304.4    1472.3    +167.9
stream[6].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1299.4    1467.3    +167.9
stream[7].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1298.8    1466.7    +167.9
stream[8].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1278.2    1446.2    +167.9
stream[9].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1311.4    1479.4    +167.9
stream[10].tile   path_metric[42]_reg/QN    path_metric[30]_reg/D     1278.6    1446.5    +167.9
stream[11].tile   path_metric[42]_reg/QN    path_metric[30]_reg/D     1277.9    1445.9    +167.9
stream[12].tile   path_metric[42]_reg/QN    path_metric[30]_reg/D     1305.7    1473.6    +167.9
stream[13].tile   path_metric[42]_reg/QN    path_metric[30]_reg/D     1304.0    1471.9    +167.9
stream[14].tile   path_metric[42]_reg/QN    path_metric[30]_reg/D     1299.3    1467.2    +167.9
stream[15].tile   path_metric[42]_reg/QN    path_metric[30]_reg/D     1298.2    1466.1    +167.9
================  ========================  ========================  ========  ========  =======

Result: every one of the 16 instances has a loop path with positive
slack. The worst is +167.9 ps, in stream[7].tile.

Worst loop path, in stream[7].tile::

  Startpoint: stream[7].tile/path_metric[42]_reg
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: stream[7].tile/path_metric[30]_reg
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: max

  Fanout    Cap   Slew  Delay   Time   Description
  -------------------------------------------------------------------------
                          0.0    0.0   clock clk (rise edge)
                        536.3  536.3   clock network delay (propagated)
                  18.3    0.0  536.3 ^ stream[7].tile/path_metric[42]_reg/CLK (SDFHx1_ASAP7_75t_L)
       7   14.3  189.0  132.7  669.0 ^ stream[7].tile/path_metric[42]_reg/QN (SDFHx1_ASAP7_75t_L)
      13   12.0   98.2  122.1  791.1 ^ stream[7].tile/place1437/Y (BUFx2_ASAP7_75t_R)
       1    0.6   14.8   44.8  835.9 v stream[7].tile/_29160_/Y (XOR2x2_ASAP7_75t_L)
       2    2.1   29.2   19.0  854.9 ^ stream[7].tile/_29161_/Y (INVx1_ASAP7_75t_L)
       7    8.4   47.0   48.8  903.7 v stream[7].tile/_29162_/Y (XOR2x2_ASAP7_75t_L)
       2    1.8   18.4   49.9  953.5 v stream[7].tile/_29294_/Y (MAJx2_ASAP7_75t_L)
       2    1.8   17.8   35.1  988.7 v stream[7].tile/_29296_/Y (MAJx2_ASAP7_75t_L)
       2    1.7   17.6   34.9 1023.5 v stream[7].tile/_29298_/Y (MAJx2_ASAP7_75t_L)
       2    1.7   17.1   34.6 1058.1 v stream[7].tile/_29300_/Y (MAJx2_ASAP7_75t_L)
       1    1.6   16.9   34.5 1092.6 v stream[7].tile/_29302_/Y (MAJx2_ASAP7_75t_L)
       4    4.5   42.3   38.0 1130.6 v stream[7].tile/_29303_/Y (XNOR2x1_ASAP7_75t_L)
       5    5.9   43.6   32.7 1163.3 ^ stream[7].tile/_29304_/Y (INVx2_ASAP7_75t_L)
       9    6.4   83.7   67.1 1230.4 ^ stream[7].tile/_29322_/Y (AND3x1_ASAP7_75t_L)
       1    0.7   18.0   33.6 1264.0 ^ stream[7].tile/_31899_/Y (AO22x1_ASAP7_75t_L)
       1    3.4   30.2   33.1 1297.1 ^ stream[7].tile/_31901_/Y (OA21x2_ASAP7_75t_L)
                  30.5    1.6 1298.8 ^ stream[7].tile/path_metric[30]_reg/D (SDFHx1_ASAP7_75t_L)
                              1298.8   data arrival time

                       1000.0 1000.0   clock clk (rise edge)
                        459.8 1459.8   clock network delay (propagated)
                        -30.0 1429.8   clock uncertainty
                         66.0 1495.7   clock reconvergence pessimism
                              1495.7 ^ stream[7].tile/path_metric[30]_reg/CLK (SDFHx1_ASAP7_75t_L)
                        -29.1 1466.7   library setup time
                              1466.7   data required time
  -------------------------------------------------------------------------
                              1466.7   data required time
                              -1298.8   data arrival time
  -------------------------------------------------------------------------
                               167.9   slack (MET)
