First synthesis and survivor depth
==================================

The tile was synthesized with the flow's Yosys script (LVT and RVT cells,
1000 ps clock, before the scan swap) at four survivor depths, by setting
SURVIVOR_STEPS in the package of a scratch copy. The counts come from
build/decoder_tile/synth_stat.txt of each run.

======  ======  =====  =======  =========  ==========
steps   cells   flops  buffers  area um2   vs 22,000
======  ======  =====  =======  =========  ==========
16      15,087  2,135  997      1,962      -31%
20      16,900  2,489  1,194     2,199      -23%
22      17,992  2,666  1,315     2,336      -18%
24      18,672  2,843  1,415     2,438      -15%
======  ======  =====  =======  =========  ==========

The rule is to come nearest 22,000 cells a tile within 12 to 24 steps, so
SURVIVOR_STEPS is 24. The tile is still 15% under its estimate. The plan
counted five cells for each five-input select bit and full 8-bit compare
differences; the tile keeps the differences as 4-bit values clipped to the
reliability range, and Yosys maps the adders to majority cells and the
selects to about 3.5 cells a bit. Nothing was added to reach the estimate.

An earlier version of the RTL, before the compare differences were clipped,
gave 20,674 cells at 16 steps, 21,400 at 18 and 22,043 at 20.

The top's own logic (tiles as black boxes) has 3,495 flip-flops and about
7,700 cells in a trial mapping on the LVT SS libraries, against an estimate
of 12,000. The difference is the repeaters and scan, which the trial mapping
leaves out, and a read multiplexer smaller than planned.

Latency grows to 10 + 12 = 22 cycles. Against the plan's depth it is 18,
inside the bound of 24. The bench (signoff --only design,bench at the tile)
measured bench_latency_cycles=22 and bench_survivor_steps=24 after the
change.
