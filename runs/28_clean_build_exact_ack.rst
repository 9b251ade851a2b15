A clean build with the exact acknowledge edge
=============================================

Run 92 is a ``make signoff`` at dba4ec0 in a fresh checkout beside the
project's own, so that ``signoff run`` compares the lock. It started from an
empty build folder, on 15 cores with the pinned thread counts. Since run 85
(b2c985e) the commits have changed the bench, the interface specification,
the specification and the run records, and no input of a layout stage. The
run took 3 h 37 min (peak resident memory 25.3 GB) and ended with::

    signoff: every step passed

Runs 93 and 94 are the tile's and the top's ``signoff run --release`` on run
92's build, in the same checkout, side by side (3 and 12 jobs).

The layout
----------

Every stage file of both levels has run 85's content. Of the 33 files in
build/stage_hashes.txt, 25 have run 85's sha256, and the other 8, SPEF and
GDS files, have run 85's sha256 once the dates in their headers are left
out. So this time the top's
detailed placement mirrored the same 6,622 instances (``DPL-0020``) as in run 85,
and every later stage followed. The tile's final.odb is 35447a0f... again.
The layout picture of run 92, from ``make picture``, is byte for byte the
file of run 85 (doc/images/decoder_top_routed_run85.png; ``cmp`` found no
difference), so it is not committed again.

.. image:: ../doc/images/decoder_top_routed_run85.png

Sign-off
--------

Both sign-off runs in ``make signoff`` passed every check, the lock and the
record included::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS decoder_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  bench        16 of 16 items passed, 333 s
    PASS  mutants      2 of 2 items passed, 971 s
    PASS  drc          3 of 3 items passed, 1442 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS decoder_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's report.json has 98 figures. All but the bench's simulation time
(19.2 s against 16.8 s) equal run 85's: setup +25.4 ps at SS
(``setup_slack_ns`` 0.025445), hold +8.0 ps at FF, port skew 25.4 ps,
clock slew 30.9 ps, IR drop 1.321% (9.25 mV), power 285.63 mW and cell area
4,408.1 um2. The bench ran the exact acknowledge edge of
27_service_edge_bench.rst. Its throughput, latency and store depth figures
are unchanged (121.6 GBd, 28 cycles, 24 steps).

The own checks
--------------

Every own check passed::

    own checks: scan-shift LEVEL=decoder_tile OUT=build/decoder_tile passed
    own checks: scan-shift LEVEL=decoder_top OUT=build/decoder_top passed
    own checks: four-state passed
    own checks: reset-skew passed
    own checks: level-figures LEVEL=decoder_tile OUT=build/decoder_tile passed
    own checks: level-figures LEVEL=decoder_top OUT=build/decoder_top passed
    own checks: 0 failed
    flat timing func SS: PASS
    flat timing func FF: PASS
    flat timing shift SS: PASS
    flat timing shift FF: PASS
    loop report: PASS
    check views SS: PASS (largest difference -1.4 ps)
    check views FF: PASS (largest difference -1.2 ps)

The flat timing reports build/flat/flat_func_SS.txt and flat_func_FF.txt
and the loop report build/flat/acs_loop.txt are the files of run 85
(``diff`` found no difference): setup +23.9 ps and hold +20.3 ps at SS, and
hold +6.4 ps at FF.

Runs 93 and 94: the release runs
--------------------------------

Run 93 is the tile's ``signoff run --release`` on run 92's build and run 94
the top's, side by side at dba4ec0 (3 and 12 jobs)::

    run 93  PASS  lock         2 of 2 items passed, 0 s
            PASS  drc          3 of 3 items passed, 1494 s
            PASS  record       17 of 17 items passed, 0 s
            SIGNOFF PASS decoder_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    run 94  PASS  lock         2 of 2 items passed, 0 s
            PASS  drc          3 of 3 items passed, 1380 s
            PASS  record       19 of 19 items passed, 0 s
            SIGNOFF PASS decoder_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Run 94's 98 figures equal those of run 92's own sign-off run of the top, all
but the bench's simulation time (16.95 s). No release was cut from this
build: release 1.2 stays on run 81's build, and runs/signoff.csv was not
recorded again.
