Release 1.2: the register port's reset, laid out with the erasure mask
======================================================================

The register port's two reset synchronizers set asynchronously as
``reg_rst_n`` falls, and in releases 1.0.1 and 1.1 their outputs drove the
synchronous clears of the request and done synchronizers, ``done``,
``read_hold``, ``request``, ``csr_ack`` and ``csr_rdata`` directly. With
skew on those nets, a fall just before a clock edge could reach some of
those registers at that edge and others one edge later. A served read of a
counter that the host still held could then be served a second time, and
``csr_ack`` could rise over a ``csr_rdata`` already cleared.

The fix
-------

Commit 49e0842 registers each synchronizer's output once on its own clock
(``port_reset`` on clk, ``host_reset`` on reg_clk), as ``spine_reset`` does
for the core reset, and only those registers drive the clears. The review
of that change (the design review's section on the register port reset)
found that the clk side now cleared ``read_hold`` a few cycles before the
reg_clk side stopped. An acknowledge still given at the first reg_clk edge
after the fall then returned 0 whenever the fall came 1.35 ns or more before
that edge. In commit 169cb21 ``read_hold`` has no reset. ``csr_rdata``,
which the reset clears, takes it only after a service has loaded it.

Both changes need a new layout of the top, so ECO 1's patch (ERASE_MASK,
its model and its bench run) went into the sources with 49e0842, and the
top is laid out with the mask in it. ``make signoff`` and ``make ci`` no
longer run the ECO. eco/ and the ECO's sign-off configuration stay in the
tree and run at the tag release-1.1.

The checks of the fix
---------------------

``make reset-skew`` (tb/reset_skew_tb.sv, Icarus) runs the register port
and the erasure counters as the top connects them, with a model of skew on
the port's clear nets, and places the fall of ``reg_rst_n`` at 160 times
per pass before clk and reg_clk edges (the specification's section on
resets). On the register port of each commit::

    169cb21      reset skew: 320 cases, 0 clk edges and 0 reg_clk edges with a late clear, 26 late reset registers
                 RESET SKEW PASS
    release 1.1  MISMATCH at 264.000 ns in read held, fall 5 ps before a clk edge: 2 services of one request
                 MISMATCH at 310.300 ns in read held, fall 5 ps before a clk edge: reads of 90 and 118 for 262 flags
                 MISMATCH at 499.000 ns in load held, fall 5 ps before a clk edge: 2 services of one request
                 ...
                 reset skew: 320 cases, 8 clk edges and 16 reg_clk edges with a late clear, 26 late reset registers
                 RESET SKEW FAIL: 36 mismatches
    49e0842      MISMATCH ... in counter read, fall 1400 ps before the acknowledging reg_clk edge: reads of 0 and 142 for 232 flags
                 RESET SKEW FAIL: 144 mismatches

Release 1.1's register port fails in the first pass at every fall 5 to 29
ps before the edge (28 mismatches: second services, lost counts, and
``csr_ack`` over ``csr_rdata`` 0), and passes at 31 and 50 ps, as the 30 ps
model implies. The port of 49e0842 fails the reads whose acknowledge is due
when the fall comes 1.35 ns or more before the edge. On the mended port the
skew model never acts, because the clear nets change only at clock edges.

The sign-off bench stays at the ports. Its reset windows follow the mended
edges, and ``test=reg_reset`` now lets ``reg_rst_n`` fall 5 to 400 ps before
a clk edge under a held read and load of ERASURES(0), and 5 ps to 4.5 ns
before the reg_clk edge that raises ``csr_ack``. ``signoff run --only
lock,design,bench`` at 241c030::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        16 of 16 items passed, 171 s

and the run ``test=reg_reset`` printed::

    acknowledges at the first reg_clk edge after reg_rst_n fell: 31
    test reg_reset: 12950 valid words in, 12950 out, 14594 cycles, 246 register acknowledges
    BENCH PASS

With release 1.1's register port the same bench fails ``test=reg_reset``
with 151 mismatches, ``test=both_resets`` with 41 and ``test=mask`` with
11, all on the edge rules, since it cannot see skew.

Run 81: make signoff
--------------------

Run 81 is a ``make signoff`` in a fresh checkout beside the project's own,
so that ``signoff run`` compares the lock, with an empty build folder, on
15 cores with the pinned thread counts. It started at 169cb21, the first
commit with the finished RTL. Two earlier starts, at the first version of
49e0842 and at 49e0842, were stopped in the tile's first stages when the
bench list and then the register port changed. During the top's detailed
route the checkout was moved forward to 241c030, whose changes reach no
input of any layout stage::

    checks.mk             |   1 +
    doc/design_review.rst |  54 +++++++++++++
    doc/interface.rst     |  32 ++++----
    doc/specification.rst |  19 +++--
    tb/decoder_top_tb.sv  | 206 ++++++++++++++++++++++++++++++++++++++++++------
    tb/reset_skew_tb.sv   | 212 ++++++++++++++++++++++++++++++++++++--------------

so the tile, the top and every sign-off run and check after the move ran
with the bench and the reset skew bench of 241c030. The run took 3 h 18 min
(the top's detailed route peaked at 24.7 GB) and ended with::

    signoff: failed: top-signoff own-checks

The tile
--------

The tile's RTL and flow are release 1.0.1's, and its final.odb is the file
of runs 57, 72, 73 and 80 again (sha256 35447a0f...)::

    SIGNOFF PASS decoder_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with setup +58.8 ps and hold +8.1 ps, as recorded.

The top
-------

The top's synthesis now holds the mask: 13,362 cells against 13,264 in
release 1.0.1 (sign-off's synth_cells). Placement mirrored 6,620 instances
(``DPL-0020``). Global route left no overflow, with the flow's worst setup
at +11.5 ps on a path into the erasure counters and hold +9.0 ps. The
detailed route reached 0 violations after 9 passes in 59 minutes
(``DRT-0267 ... peak = 24738.31 (MB)``). The ECO stage took one round and
met no router marker, so the marker session did not run::

    eco: before SS  setup     18.5 ps  hold     -3.0 ps  slew 12  capacitance 0  fanout 0
    eco: before FF  setup    135.8 ps  hold     -9.7 ps  slew 4  capacitance 0  fanout 0
    eco: 301 cells added, 1 resized, 0 removed, 604 nets to route again
    saved build/decoder_top/8_eco.odb after 1560 s
    eco: after  SS  setup     16.6 ps  hold     23.3 ps  slew 0  capacitance 0  fanout 0
    eco: after  FF  setup    134.5 ps  hold      6.0 ps  slew 0  capacitance 0  fanout 0

These are the flow's figures with its 10 ps port margin.

The top's sign-off run in ``make signoff`` passed every check but the
record::

    PASS  bench        16 of 16 items passed, 368 s
    PASS  drc          3 of 3 items passed, 1242 s
    FAIL  record       18 of 19 items passed, 0 s
    SIGNOFF FAIL decoder_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The failed item is ``excepted_endpoints``: 2416, recorded as 2352, which
must match exactly. The 64 endpoints more come with the mask, and release
1.1's ECO top recorded the same 2416 (decoder_top-eco1 in
runs/signoff.csv). Every
other figure lay within 2% of release 1.0's record, setup among them
(+28.2 ps against +39.1 ps, within 20 ps). Since the top's function has
changed, its figures were recorded again (run 82, below).

=================================  ======================  ======================
figure                             run 80 (release 1.1,    run 81 (release 1.2)
                                   ECO 1)
=================================  ======================  ======================
setup, SS                          +33.2                   +28.2
                                   (tx_out_data[142])      (tx_out_data[141])
hold, FF                           +9.6                    +7.6
port skew, clk, func SS            27.9                    23.4
clock slew, TT                     40.8                    30.5
worst data slew, SS                --                      314.8
IR drop VDD / VSS                  1.118 / 1.358%          1.187 / 1.315%
power, TT                          286.06 mW               285.63 mW
cell area                          4,419 um2               4,401.7 um2
DRC markers unjudged               --                      284,369
=================================  ======================  ======================

Run 80's ECO column is its ECO 1 sign-off run, whose worst data slew and
unjudged markers runs/24_release_1_1.rst does not give. The top's hold
at FF sits on a scan path (counters.count[385]_reg to
column_in_symbols[702]_reg/SI, +7.6 ps), and the port skew of both modes
together is 28.2 ps (shift, against 500 ps). The worst clock slew is 30.5
ps at column_in_symbols[144]_reg, against release 1.1's 40.8 ps at ECO 1's
34-sink leaf. The clock tree was built anew with the mask's registers in
it.

The own checks
--------------

Every own check passed but ``reset-skew``, whose recipe failed on the path
of its log (0b12e82 repairs it)::

    own checks: scan-shift LEVEL=decoder_tile OUT=build/decoder_tile passed
    own checks: scan-shift LEVEL=decoder_top OUT=build/decoder_top passed
    own checks: four-state passed
    bash: line 1: build/checks/reset_skew.log: No such file or directory
    own checks: reset-skew FAILED
    own checks: level-figures LEVEL=decoder_tile OUT=build/decoder_tile passed
    own checks: level-figures LEVEL=decoder_top OUT=build/decoder_top passed
    flat timing func SS: PASS   (setup +27.3, hold +19.7)
    flat timing func FF: PASS   (hold +6.3)
    flat timing shift SS: PASS  (setup +789.0, hold +19.7)
    flat timing shift FF: PASS
    largest skew -57.3 ps, from column_in_symbols[9]_reg to stream[0].tile/first_step.slicing[1].level[3]_reg
    loop report: PASS           (+167.9 ps in all sixteen tiles)
    check views SS: PASS (largest difference -1.5 ps)
    check views FF: PASS (largest difference -1.4 ps)

The scan chains of the top are 1,169 flip-flops long in chains 32 to 34 and
76 in chain 35 (the new host_reset register). The worst flat hold at FF is
``stream[8].tile/out_data[9]_reg`` to ``column_out_data[121]_reg``, +6.3 ps.

The hand-off views were written (``make handoff``): the LEF has the
outline, the 1,822 signal pins at the spans of releases 1.0.1 and 1.1, and
66 VDD and 66 VSS straps on M9 at the same x. The view check found 0 of
5,857 arcs outside 8 ps at SS and FF.

Stage hashes
------------

build/stage_hashes.txt holds the sha256 of every stage's files. The tile's
files are those of release 1.0.1's builds (final.odb 35447a0f...). The top's
synthesis differs, since its RTL has the mask and the port reset registers,
and so does every top file after it.

Runs 82 to 84: the record and the release runs
----------------------------------------------

Run 82 is the tile's ``signoff run --release`` on run 81's build, at
241c030::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS decoder_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Run 83 is the top's sign-off run with ``--record`` on the same build, at
241c030. It passed every check that it judged and wrote the top's figures
into runs/signoff.csv, committed in b808892::

    PASS  drc          3 of 3 items passed, 1712 s
    SIGNOFF PASS decoder_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

At b808892, whose changes since 241c030 are the repaired recipe of
``make reset-skew`` (0b12e82) and the record, ``make reset-skew`` passed in
run 81's checkout::

    reset skew: 320 cases, 0 clk edges and 0 reg_clk edges with a late clear, 26 late reset registers
    RESET SKEW PASS

Run 84 is the top's ``signoff run --release`` on run 81's build, at
b808892::

    PASS  drc          3 of 3 items passed, 1299 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS decoder_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures are those of run 81's own sign-off run, all 98 of them but the
bench's simulation time. Release 1.2 is commit b808892 (tag
``release-1.2``) on the build of run 81, with runs 82 to 84.

The layout picture
------------------

.. image:: ../doc/images/decoder_top_routed_run81.png

Run 81's top, drawn from its merged GDS by ``make picture`` in run 81's
checkout after the run.

What was run and what was not
-----------------------------

Everything above ran in run 81's own checkout and build folder. ``make
signoff`` made the layout, its sign-off runs, views and checks, with the
checkout moved from 169cb21 to 241c030 during the top's route, as above.
Runs 82 to 84, ``make reset-skew`` and the picture ran afterwards as commands of their own,
at the commits named. ``make signoff`` did not pass every step in run 81,
because of the record and the reset-skew recipe, and no clean build has run
at b808892. The sign-off bench and the reset skew bench both ran on the RTL
of 169cb21, which is the RTL of every later commit. The release 1.1 failures
of the two benches come from runs with release 1.1's register port in a
copy of the sources, outside any build folder.
