Second review cases and the last RTL changes
============================================

A second reading of the plan raised three cases (R11 to R13 in the design
review). Each got a directed bench run first, run on the RTL as it stood.

=========================  =========================================  ==============
run                        result on the previous RTL                 after the fix
=========================  =========================================  ==============
``test=reliability``       56 checks "expected 0 and erased" failed   pass
``test=gap``               42 words decided on fewer than 22 later    pass
                           steps, 4 before an 8-word gap on fewer
                           than 18
``test=reg_reset_write``   pass (a copy of the register port that     pass
                           decodes the pins fails it: THRESHOLD read
                           0 after a reset at offset 2)
=========================  =========================================  ==============

R11 and R13 changed the tile: the survivor store holds on idle words behind
one clock gate per column and keeps a 3-bit hold count per column, and each
exchange lowers the reliabilities of columns 1 and 2 to the decision's
margin. R12 needed no change. The tile grew from 18,672 to 19,657 cells in
synthesis (2,879 flip-flops, 18 clock gates). The worst latency that the
workload measures is now 28 cycles at 24 steps, which is the bound.

The top's first clock tree then showed two paths into the erasure counters
that the RTL made long. The served request passed the counter select, a
32-bit add and the saturation before reaching 512 flip-flops (-4.3 ps), and
after that was reordered, the write path took the erasure flags through a
16-to-1 select and one shared adder (-5.8 ps, even with the counters
clocked 40 ps late). Each stream now forms its counted and its loaded value
and the request steers only the last select. The top's own logic grew from
12,158 to 13,275 cells, and at the clock-tree stage the counters' worst
path has +133 ps.

Checks after the last change (signoff run --only
lock,design,bench,coverage,mutants on decoder_top, at the commit that gives
each stream its loaded value)::

    PASS  bench        16 of 16 items passed
    PASS  coverage     lines 100 % (192 of 192), branches 100 % (67 of 67)
    PASS  mutants      all 100 % (30 of 30 caught, 2 others proved equivalent),
                       control 100 % (20 of 20)
    figures: bench_throughput_gbaud=121.6 bench_latency_cycles=28 bench_survivor_steps=24
