Add-compare-select loop in every tile
=====================================

:generator: ``make loop-report`` (scripts/loop_report.tcl)
:commit: c7f4eaf, with uncommitted changes
:run: 10 (decoder_top) and 8 (decoder_tile)

This file is generated. Edit its generator instead.

The loop runs from path metric register to path metric register
(``path_metric*_reg`` in each tile). Both levels' final netlists and SPEF are
timed flat in one sta session, mode func at SS with the project's SDC, so
each instance sees the clock that the top's tree gives it.

========================  ================
input                     sha256, first 16
========================  ================
decoder_top/final.v       c15b09d0eacd1cac
decoder_top/final.spef    d9a6b56e54905dbe
decoder_tile/final.v      290c940eea74be7f
decoder_tile/final.spef   bc72b53193ef0526
========================  ================

Worst setup path of the loop in each instance, in ps:

================  ========================  ========================  ========  ========  =======
instance          startpoint                endpoint                  arrival   required  slack
================  ========================  ========================  ========  ========  =======
stream[0].tile    path_metric[40]_reg/QN    path_metric[15]_reg/D     1296.0    1432.4    +136.4
stream[1].tile    path_metric[40]_reg/QN    path_metric[15]_reg/D     1293.2    1429.6    +136.4
stream[2].tile    path_metric[40]_reg/QN    path_metric[15]_reg/D     1279.7    1416.0    +136.4
stream[3].tile    path_metric[40]_reg/QN    path_metric[15]_reg/D     1281.8    1418.2    +136.4
stream[4].tile    path_metric[40]_reg/QN    path_metric[15]_reg/D     1283.8    1420.1    +136.4
stream[5].tile    path_metric[40]_reg/QN    path_metric[15]_reg/D     1279.9    1416.3    +136.4
stream[6].tile    path_metric[40]_reg/QN    path_metric[15]_reg/D     1296.7    1433.1    +136.4
stream[7].tile    path_metric[40]_reg/QN    path_metric[15]_reg/D     1282.9    1419.2    +136.4
stream[8].tile    path_metric[40]_reg/QN    path_metric[15]_reg/D     1296.7    1433.1    +136.4
stream[9].tile    path_metric[40]_reg/QN    path_metric[15]_reg/D     1293.2    1429.6    +136.4
stream[10].tile   path_metric[40]_reg/QN    path_metric[15]_reg/D     1282.8    1419.2    +136.4
stream[11].tile   path_metric[40]_reg/QN    path_metric[15]_reg/D     1282.3    1418.7    +136.4
stream[12].tile   path_metric[40]_reg/QN    path_metric[15]_reg/D     1282.3    1418.7    +136.4
stream[13].tile   path_metric[40]_reg/QN    path_metric[15]_reg/D     1280.6    1416.9    +136.4
stream[14].tile   path_metric[40]_reg/QN    path_metric[15]_reg/D     1302.0    1438.4    +136.4
stream[15].tile   path_metric[40]_reg/QN    path_metric[15]_reg/D     1281.9    1418.3    +136.4
================  ========================  ========================  ========  ========  =======

Result: every one of the 16 instances has a loop path with positive
slack. The worst is +136.4 ps, in stream[9].tile.

Worst loop path, in stream[9].tile::

  Startpoint: stream[9].tile/path_metric[40]_reg
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: stream[9].tile/path_metric[15]_reg
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: max

  Fanout    Cap   Slew  Delay   Time   Description
  -------------------------------------------------------------------------
                          0.0    0.0   clock clk (rise edge)
                        500.3  500.3   clock network delay (propagated)
                  19.0    0.0  500.3 ^ stream[9].tile/path_metric[40]_reg/CLK (SDFHx1_ASAP7_75t_L)
       9   14.3  186.0  135.5  635.8 ^ stream[9].tile/path_metric[40]_reg/QN (SDFHx1_ASAP7_75t_L)
       4    8.3   72.6  100.9  736.7 ^ stream[9].tile/place1768/Y (BUFx2_ASAP7_75t_R)
       6   10.5   62.7   62.4  799.1 v stream[9].tile/_30620_/Y (XOR2x2_ASAP7_75t_L)
       2    2.6   47.4   44.9  843.9 ^ stream[9].tile/_30621_/Y (INVx1_ASAP7_75t_L)
       2    2.2   43.5   26.4  870.4 v stream[9].tile/_30622_/Y (NOR2x1_ASAP7_75t_L)
       2    1.8   19.0   45.2  915.6 v stream[9].tile/_30626_/Y (MAJx2_ASAP7_75t_L)
       2    1.8   19.0   35.4  951.0 v stream[9].tile/_30634_/Y (MAJx2_ASAP7_75t_L)
       2    1.8   18.4   35.3  986.3 v stream[9].tile/_30645_/Y (MAJx2_ASAP7_75t_L)
       2    1.9   19.1   35.4 1021.7 v stream[9].tile/_30654_/Y (MAJx2_ASAP7_75t_L)
       2    1.7   18.0   35.2 1056.9 v stream[9].tile/_30665_/Y (MAJx2_ASAP7_75t_L)
       1    1.0   15.0   32.5 1089.4 v stream[9].tile/_30672_/Y (MAJx2_ASAP7_75t_L)
       5    5.4   32.9   44.1 1133.5 v stream[9].tile/_30679_/Y (XOR2x2_ASAP7_75t_L)
       3    2.9   25.9   21.0 1154.5 ^ stream[9].tile/_30680_/Y (INVx2_ASAP7_75t_L)
       9    5.2   69.4   56.1 1210.6 ^ stream[9].tile/_30759_/Y (AND3x1_ASAP7_75t_L)
       1    0.6   16.6   38.2 1248.7 ^ stream[9].tile/_32316_/Y (AO22x1_ASAP7_75t_L)
       1    6.4   49.2   41.1 1289.9 ^ stream[9].tile/_32320_/Y (OA21x2_ASAP7_75t_L)
                  49.9    3.4 1293.2 ^ stream[9].tile/path_metric[15]_reg/D (SDFHx1_ASAP7_75t_L)
                              1293.2   data arrival time

                       1000.0 1000.0   clock clk (rise edge)
                        429.6 1429.6   clock network delay (propagated)
                        -30.0 1399.6   clock uncertainty
                         63.0 1462.7   clock reconvergence pessimism
                              1462.7 ^ stream[9].tile/path_metric[15]_reg/CLK (SDFHx1_ASAP7_75t_L)
                        -33.1 1429.6   library setup time
                              1429.6   data required time
  -------------------------------------------------------------------------
                              1429.6   data required time
                              -1293.2   data arrival time
  -------------------------------------------------------------------------
                               136.4   slack (MET)
