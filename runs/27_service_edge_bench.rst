The register port's service edge through a core reset
=====================================================

The interface specification's Core reset alone said that a request which the
register port first samples while ``rst_n`` is low waits and is served at
edge ``e0 + 5``. That is false for a request sampled after ``rst_n`` falls
but before clk edge ``k``. Its synchronizer passes it at ``k + 1``, the
register port's copy of the core reset first holds back a service at
``k + 3``, and so the request is served at ``k + 2``. The RTL is unchanged.
The text now gives each request one service edge: the second clk edge after
the first clk edge that follows the sampling reg_clk edge. A request is
served at that edge if it falls at ``k + 2`` or earlier, or at ``e0 + 5`` or
later. Otherwise it is served at ``e0 + 5``.

The bench used to accept any ``csr_ack`` rise within the Handshake table's
3 to 5 reg_clk edges and, through a core reset, any rise up to the third
edge after ``e0 + 5``. It did not separate the two cases, and at its one
clock phase (reg_clk edges 0.3 ns after clk's falling edges) no request fell
in that window. With this change the bench computes each request's service
edge as the specification gives it. It then fails any ``csr_ack`` rise at
another reg_clk edge than the third after that edge, unless a register port
reset cut the request off. ``test=core_reset_csr`` gains timed rounds for a
read and for a write, in which ``rst_n`` falls half way between the sampling
reg_clk edge and the clk edge before it, a clk cycle earlier, and a clk
cycle later. That run fails unless some request first sampled while
``rst_n`` is low has service edge ``k + 2`` and some ``e0 + 5``.

Runs
----

Run 88 is ``make ci-function`` on the working tree: lock, design, bench,
coverage and mutants of the top, lock and design of the tile, and ``make
reset-skew``. The bench there differed from the commit only in one comment
line. Every step passed::

    PASS  bench        16 of 16 items passed, 154 s
    PASS  coverage     3 of 3 items passed, 179 s
    PASS  mutants      2 of 2 items passed, 363 s
    RESET SKEW PASS

    requests first sampled while rst_n was low: 2 with service edge k + 2 or earlier, 4 e0 + 5
    test core_reset_csr: 15976 valid words in, 13116 out, 18421 cycles, 331 register acknowledges, 331 at their exact edge

Over the twelve runs the bench saw 1,544 acknowledges and held 1,490 of them
to their exact edge. The other 54 came in ``test=both_resets`` (12),
``test=mask`` (11) and ``test=reg_reset`` (31), on requests that a register
port reset cut off. Mutant and coverage figures are unchanged: 100% of the
top's mutants and of its control mutants are killed.

Runs 89 and 90 ran the committed bench with ``signoff run --only bench`` on
scratch copies of the sources, each with one change to the RTL, to see the
new checks fail:

- Run 89: the register port takes ``column_reset[4]``, one register ahead
  of its copy of the core reset, so it holds services back from ``k + 2``
  to ``e0 + 3``. ``test=core_reset_csr`` fails with 10 mismatches and
  ``test=mask`` with 4, all on the exact edge. Among them are both timed
  requests whose service edge is ``k + 2``::

      MISMATCH at 17588.800 ns: reg edge 3518 no csr_ack: sampled at reg edge 3515, service edge 17576, core reset k 17574 e0 17589
      MISMATCH at 17603.800 ns: reg edge 3521 csr_ack rose, expected at reg edge 3518: sampled at reg edge 3515, service edge 17576, core reset k 17574 e0 17589

- Run 90: the register port serves through the core reset
  (``serve = request_synced && !done``). ``test=core_reset_csr`` fails with
  6 mismatches, some on the exact edge and some on the counters' model, and
  ``test=mask`` with 342.

The check that some request lands on each side was seen to fail on a working
version of the timed rounds. In that version ``rst_n`` fell a fifth of a
cycle after a rising clk edge, not at a time taken from the sampling edge.
Run at reg_clk phases of 0.05, 0.15 and 2.1 ns, it printed::

    requests first sampled while rst_n was low: 0 served at k + 2 or earlier, 4 at e0 + 5
    MISMATCH at 18510.050 ns: the sweep served no request first sampled while rst_n was low at k + 2, or none at e0 + 5

For run 91 the bench binary of the final version was run outside
``signoff`` with ``+reg_phase_ns`` set to 14 phases (0.05 to 0.95 in steps
of 0.1, then 1.3, 2.1, 3.7 and 4.4 ns). Each phase ran ``test=core_reset_csr``,
``core_reset``, ``both_resets``, ``registers``, ``mask`` and ``reg_reset``.
80 of the 84 runs passed. At every phase ``test=core_reset_csr`` passed and
found requests on both sides of edge ``k`` (2 or 4 with service edge
``k + 2``, 4 with ``e0 + 5``). Four runs failed:

- ``both_resets`` at 0.25 and 0.75 ns;
- ``mask`` and ``reg_reset`` at 0.75 ns.

The bench as it stood before this change (its binary from a run at
34baba3) fails the same way at 0.25 ns (``both_resets``) and 0.75 ns
(``both_resets``, ``mask``, ``reg_reset``). At 0.25 ns, a scratch copy of
the bench with a display on every change of clk, in ``test=both_resets``,
shows clk falling at 205.0 ns and again at 206.0 ns with no change between.
The processes that wait on clk did not wake at its rising edge at 205.5 ns,
so the bench's edge count falls one behind the design's and words seem to
leave a cycle early. The cause inside the simulator was not found. At 0.75 ns the
bench's own checks, which run 1 ns after each rising reg_clk edge, can fall at
the same instants as the reset tasks' edges (a quarter cycle after a falling
clk edge), so they race with them. Adding one display process to a scratch
copy moved the first mismatch of ``test=reg_reset`` from 1,104.25 ns to
2,379.25 ns. The sign-off bench runs at 0.3 ns only, as before.
