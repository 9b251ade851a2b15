Add-compare-select loop in every tile
=====================================

:generator: ``make loop-report`` (scripts/loop_report.tcl)
:commit: dc44666
:run: 35

This file is generated. Edit its generator instead.

The loop runs from path metric register to path metric register
(``path_metric*_reg`` in each tile). Both levels' final netlists and SPEF are
timed flat in one sta session, mode func at SS with the project's SDC, so
each instance sees the clock that the top's tree gives it.

========================  ================
input                     sha256, first 16
========================  ================
decoder_top/final.v       19b8c113fb214f06
decoder_top/final.spef    c0c85e305f6a32ee
decoder_tile/final.v      8909acc728429018
decoder_tile/final.spef   adc4ecf906dd09c4
========================  ================

Worst setup path of the loop in each instance, in ps:

================  ========================  ========================  ========  ========  =======
instance          startpoint                endpoint                  arrival   required  slack
================  ========================  ========================  ========  ========  =======
stream[0].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1260.6    1428.5    +167.9
stream[1].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1261.3    1429.2    +167.9
stream[2].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1263.9    1431.8    +167.9
stream[3].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1253.5    1421.5    +167.9
stream[4].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1275.6    1443.6    +167.9
stream[5].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1275.2    1443.2    +167.9
stream[6].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1289.5    1457.5    +167.9
stream[7].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1289.4    1457.3    +167.9
stream[8].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1263.2    1431.1    +167.9
stream[9].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1265.0    1433.0    +167.9
stream[10].tile   path_metric[42]_reg/QN    path_metric[30]_reg/D     1268.0    1435.9    +167.9
stream[11].tile   path_metric[42]_reg/QN    path_metric[30]_reg/D     1254.1    1422.0    +167.9
stream[12].tile   path_metric[42]_reg/QN    path_metric[30]_reg/D     1275.3    1443.3    +167.9
stream[13].tile   path_metric[42]_reg/QN    path_metric[30]_reg/D     1275.0    1443.0    +167.9
stream[14].tile   path_metric[42]_reg/QN    path_metric[30]_reg/D     1290.3    1458.2    +167.9
stream[15].tile   path_metric[42]_reg/QN    path_metric[30]_reg/D     1289.2    1457.1    +167.9
================  ========================  ========================  ========  ========  =======

Result: every one of the 16 instances has a loop path with positive
slack. The worst is +167.9 ps, in stream[3].tile.

Worst loop path, in stream[3].tile::

  Startpoint: stream[3].tile/path_metric[42]_reg
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: stream[3].tile/path_metric[30]_reg
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: max

  Fanout    Cap   Slew  Delay   Time   Description
  -------------------------------------------------------------------------
                          0.0    0.0   clock clk (rise edge)
                        491.1  491.1   clock network delay (propagated)
                  18.3    0.0  491.1 ^ stream[3].tile/path_metric[42]_reg/CLK (SDFHx1_ASAP7_75t_L)
       7   14.3  189.0  132.7  623.8 ^ stream[3].tile/path_metric[42]_reg/QN (SDFHx1_ASAP7_75t_L)
      13   12.0   98.2  122.1  745.8 ^ stream[3].tile/place1437/Y (BUFx2_ASAP7_75t_R)
       1    0.6   14.8   44.8  790.7 v stream[3].tile/_29160_/Y (XOR2x2_ASAP7_75t_L)
       2    2.1   29.2   19.0  809.7 ^ stream[3].tile/_29161_/Y (INVx1_ASAP7_75t_L)
       7    8.4   47.0   48.8  858.5 v stream[3].tile/_29162_/Y (XOR2x2_ASAP7_75t_L)
       2    1.8   18.4   49.9  908.3 v stream[3].tile/_29294_/Y (MAJx2_ASAP7_75t_L)
       2    1.8   17.8   35.1  943.4 v stream[3].tile/_29296_/Y (MAJx2_ASAP7_75t_L)
       2    1.7   17.6   34.9  978.3 v stream[3].tile/_29298_/Y (MAJx2_ASAP7_75t_L)
       2    1.7   17.1   34.6 1012.9 v stream[3].tile/_29300_/Y (MAJx2_ASAP7_75t_L)
       1    1.6   16.9   34.5 1047.4 v stream[3].tile/_29302_/Y (MAJx2_ASAP7_75t_L)
       4    4.5   42.3   38.0 1085.4 v stream[3].tile/_29303_/Y (XNOR2x1_ASAP7_75t_L)
       5    5.9   43.6   32.7 1118.0 ^ stream[3].tile/_29304_/Y (INVx2_ASAP7_75t_L)
       9    6.4   83.7   67.1 1185.2 ^ stream[3].tile/_29322_/Y (AND3x1_ASAP7_75t_L)
       1    0.7   18.0   33.6 1218.8 ^ stream[3].tile/_31899_/Y (AO22x1_ASAP7_75t_L)
       1    3.4   30.2   33.1 1251.9 ^ stream[3].tile/_31901_/Y (OA21x2_ASAP7_75t_L)
                  30.5    1.6 1253.5 ^ stream[3].tile/path_metric[30]_reg/D (SDFHx1_ASAP7_75t_L)
                              1253.5   data arrival time

                       1000.0 1000.0   clock clk (rise edge)
                        420.2 1420.2   clock network delay (propagated)
                        -30.0 1390.2   clock uncertainty
                         60.3 1450.5   clock reconvergence pessimism
                              1450.5 ^ stream[3].tile/path_metric[30]_reg/CLK (SDFHx1_ASAP7_75t_L)
                        -29.1 1421.5   library setup time
                              1421.5   data required time
  -------------------------------------------------------------------------
                              1421.5   data required time
                              -1253.5   data arrival time
  -------------------------------------------------------------------------
                               167.9   slack (MET)
