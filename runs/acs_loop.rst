Add-compare-select loop in every tile
=====================================

:generator: ``make loop-report`` (scripts/loop_report.tcl)
:commit: release-1.0-2-g9510277
:run: 57

This file is generated. Edit its generator instead.

The loop runs from path metric register to path metric register
(``path_metric*_reg`` in each tile). Both levels' final netlists and SPEF are
timed flat in one sta session, mode func at SS with the project's SDC, so
each instance sees the clock that the top's tree gives it.

========================  ================
input                     sha256, first 16
========================  ================
decoder_top/final.v       a35420cd2ac14fce
decoder_top/final.spef    e405688803d106f8
decoder_tile/final.v      8909acc728429018
decoder_tile/final.spef   6d1265ad89bc4940
========================  ================

Worst setup path of the loop in each instance, in ps:

================  ========================  ========================  ========  ========  =======
instance          startpoint                endpoint                  arrival   required  slack
================  ========================  ========================  ========  ========  =======
stream[0].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1275.1    1443.0    +167.9
stream[1].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1306.9    1474.9    +167.9
stream[2].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1276.6    1444.5    +167.9
stream[3].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1273.0    1440.9    +167.9
stream[4].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1303.7    1471.7    +167.9
stream[5].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1303.9    1471.8    +167.9
stream[6].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1298.9    1466.8    +167.9
stream[7].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1298.8    1466.7    +167.9
stream[8].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1274.9    1442.9    +167.9
stream[9].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1306.4    1474.3    +167.9
stream[10].tile   path_metric[42]_reg/QN    path_metric[30]_reg/D     1275.8    1443.7    +167.9
stream[11].tile   path_metric[42]_reg/QN    path_metric[30]_reg/D     1273.0    1440.9    +167.9
stream[12].tile   path_metric[42]_reg/QN    path_metric[30]_reg/D     1303.5    1471.5    +167.9
stream[13].tile   path_metric[42]_reg/QN    path_metric[30]_reg/D     1303.5    1471.4    +167.9
stream[14].tile   path_metric[42]_reg/QN    path_metric[30]_reg/D     1298.1    1466.0    +167.9
stream[15].tile   path_metric[42]_reg/QN    path_metric[30]_reg/D     1297.8    1465.8    +167.9
================  ========================  ========================  ========  ========  =======

Result: every one of the 16 instances has a loop path with positive
slack. The worst is +167.9 ps, in stream[0].tile.

Worst loop path, in stream[0].tile::

  Startpoint: stream[0].tile/path_metric[42]_reg
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: stream[0].tile/path_metric[30]_reg
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: max

  Fanout    Cap   Slew  Delay   Time   Description
  -------------------------------------------------------------------------
                          0.0    0.0   clock clk (rise edge)
                        512.6  512.6   clock network delay (propagated)
                  18.3    0.0  512.6 ^ stream[0].tile/path_metric[42]_reg/CLK (SDFHx1_ASAP7_75t_L)
       7   14.3  189.0  132.7  645.3 ^ stream[0].tile/path_metric[42]_reg/QN (SDFHx1_ASAP7_75t_L)
      13   12.0   98.2  122.1  767.4 ^ stream[0].tile/place1437/Y (BUFx2_ASAP7_75t_R)
       1    0.6   14.8   44.8  812.2 v stream[0].tile/_29160_/Y (XOR2x2_ASAP7_75t_L)
       2    2.1   29.2   19.0  831.3 ^ stream[0].tile/_29161_/Y (INVx1_ASAP7_75t_L)
       7    8.4   47.0   48.8  880.0 v stream[0].tile/_29162_/Y (XOR2x2_ASAP7_75t_L)
       2    1.8   18.4   49.9  929.9 v stream[0].tile/_29294_/Y (MAJx2_ASAP7_75t_L)
       2    1.8   17.8   35.1  965.0 v stream[0].tile/_29296_/Y (MAJx2_ASAP7_75t_L)
       2    1.7   17.6   34.9  999.8 v stream[0].tile/_29298_/Y (MAJx2_ASAP7_75t_L)
       2    1.7   17.1   34.6 1034.5 v stream[0].tile/_29300_/Y (MAJx2_ASAP7_75t_L)
       1    1.6   16.9   34.5 1068.9 v stream[0].tile/_29302_/Y (MAJx2_ASAP7_75t_L)
       4    4.5   42.3   38.0 1106.9 v stream[0].tile/_29303_/Y (XNOR2x1_ASAP7_75t_L)
       5    5.9   43.6   32.7 1139.6 ^ stream[0].tile/_29304_/Y (INVx2_ASAP7_75t_L)
       9    6.4   83.7   67.1 1206.7 ^ stream[0].tile/_29322_/Y (AND3x1_ASAP7_75t_L)
       1    0.7   18.0   33.6 1240.4 ^ stream[0].tile/_31899_/Y (AO22x1_ASAP7_75t_L)
       1    3.4   30.2   33.1 1273.4 ^ stream[0].tile/_31901_/Y (OA21x2_ASAP7_75t_L)
                  30.5    1.6 1275.1 ^ stream[0].tile/path_metric[30]_reg/D (SDFHx1_ASAP7_75t_L)
                              1275.1   data arrival time

                       1000.0 1000.0   clock clk (rise edge)
                        439.2 1439.2   clock network delay (propagated)
                        -30.0 1409.2   clock uncertainty
                         62.9 1472.1   clock reconvergence pessimism
                              1472.1 ^ stream[0].tile/path_metric[30]_reg/CLK (SDFHx1_ASAP7_75t_L)
                        -29.1 1443.0   library setup time
                              1443.0   data required time
  -------------------------------------------------------------------------
                              1443.0   data required time
                              -1275.1   data arrival time
  -------------------------------------------------------------------------
                               167.9   slack (MET)
