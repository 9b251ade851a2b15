Add-compare-select loop in every tile
=====================================

:generator: ``make loop-report`` (scripts/loop_report.tcl)
:commit: 7342b28
:run: 49

This file is generated. Edit its generator instead.

The loop runs from path metric register to path metric register
(``path_metric*_reg`` in each tile). Both levels' final netlists and SPEF are
timed flat in one sta session, mode func at SS with the project's SDC, so
each instance sees the clock that the top's tree gives it.

========================  ================
input                     sha256, first 16
========================  ================
decoder_top/final.v       63ed1303b9c9be34
decoder_top/final.spef    f0dca1bebb756819
decoder_tile/final.v      8909acc728429018
decoder_tile/final.spef   87e928a1f58381aa
========================  ================

Worst setup path of the loop in each instance, in ps:

================  ========================  ========================  ========  ========  =======
instance          startpoint                endpoint                  arrival   required  slack
================  ========================  ========================  ========  ========  =======
stream[0].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1272.9    1440.8    +167.9
stream[1].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1307.1    1475.0    +167.9
stream[2].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1278.5    1446.4    +167.9
stream[3].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1276.7    1444.6    +167.9
stream[4].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1305.8    1473.7    +167.9
stream[5].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1304.5    1472.4    +167.9
stream[6].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1297.3    1465.2    +167.9
stream[7].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1297.5    1465.4    +167.9
stream[8].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1272.8    1440.8    +167.9
stream[9].tile    path_metric[42]_reg/QN    path_metric[30]_reg/D     1307.0    1474.9    +167.9
stream[10].tile   path_metric[42]_reg/QN    path_metric[30]_reg/D     1277.7    1445.7    +167.9
stream[11].tile   path_metric[42]_reg/QN    path_metric[30]_reg/D     1276.8    1444.7    +167.9
stream[12].tile   path_metric[42]_reg/QN    path_metric[30]_reg/D     1306.0    1473.9    +167.9
stream[13].tile   path_metric[42]_reg/QN    path_metric[30]_reg/D     1304.0    1471.9    +167.9
stream[14].tile   path_metric[42]_reg/QN    path_metric[30]_reg/D     1296.8    1464.7    +167.9
stream[15].tile   path_metric[42]_reg/QN    path_metric[30]_reg/D     1297.0    1464.9    +167.9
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
                        510.4  510.4   clock network delay (propagated)
                  18.3    0.0  510.4 ^ stream[0].tile/path_metric[42]_reg/CLK (SDFHx1_ASAP7_75t_L)
       7   14.3  189.0  132.7  643.1 ^ stream[0].tile/path_metric[42]_reg/QN (SDFHx1_ASAP7_75t_L)
      13   12.0   98.2  122.1  765.2 ^ stream[0].tile/place1437/Y (BUFx2_ASAP7_75t_R)
       1    0.6   14.8   44.8  810.0 v stream[0].tile/_29160_/Y (XOR2x2_ASAP7_75t_L)
       2    2.1   29.2   19.0  829.0 ^ stream[0].tile/_29161_/Y (INVx1_ASAP7_75t_L)
       7    8.4   47.0   48.8  877.8 v stream[0].tile/_29162_/Y (XOR2x2_ASAP7_75t_L)
       2    1.8   18.4   49.9  927.6 v stream[0].tile/_29294_/Y (MAJx2_ASAP7_75t_L)
       2    1.8   17.8   35.1  962.8 v stream[0].tile/_29296_/Y (MAJx2_ASAP7_75t_L)
       2    1.7   17.6   34.9  997.6 v stream[0].tile/_29298_/Y (MAJx2_ASAP7_75t_L)
       2    1.7   17.1   34.6 1032.2 v stream[0].tile/_29300_/Y (MAJx2_ASAP7_75t_L)
       1    1.6   16.9   34.5 1066.7 v stream[0].tile/_29302_/Y (MAJx2_ASAP7_75t_L)
       4    4.5   42.3   38.0 1104.7 v stream[0].tile/_29303_/Y (XNOR2x1_ASAP7_75t_L)
       5    5.9   43.6   32.7 1137.4 ^ stream[0].tile/_29304_/Y (INVx2_ASAP7_75t_L)
       9    6.4   83.7   67.1 1204.5 ^ stream[0].tile/_29322_/Y (AND3x1_ASAP7_75t_L)
       1    0.7   18.0   33.6 1238.1 ^ stream[0].tile/_31899_/Y (AO22x1_ASAP7_75t_L)
       1    3.4   30.2   33.1 1271.2 ^ stream[0].tile/_31901_/Y (OA21x2_ASAP7_75t_L)
                  30.5    1.6 1272.9 ^ stream[0].tile/path_metric[30]_reg/D (SDFHx1_ASAP7_75t_L)
                              1272.9   data arrival time

                       1000.0 1000.0   clock clk (rise edge)
                        437.6 1437.6   clock network delay (propagated)
                        -30.0 1407.6   clock uncertainty
                         62.2 1469.8   clock reconvergence pessimism
                              1469.8 ^ stream[0].tile/path_metric[30]_reg/CLK (SDFHx1_ASAP7_75t_L)
                        -29.1 1440.8   library setup time
                              1440.8   data required time
  -------------------------------------------------------------------------
                              1440.8   data required time
                              -1272.9   data arrival time
  -------------------------------------------------------------------------
                               167.9   slack (MET)
