Routed tile: the ECO stage clears the scan enable slew
======================================================

The routed tile of runs/06 passed sign-off but for 49 scan enable pins
over the 320 ps slew limit at FF (26 at SS). The nets had met the limit on
global route's estimate, and their extracted wires came out longer. A
routed database now goes through an ECO stage before finish
(flow/scripts/eco.tcl, ``make eco``), which every level runs in ``make
signoff``. It reads the routed database with its extracted parasitics and
reports setup and hold slack and the slew, capacitance and fanout misses
at SS and FF. With nothing to fix, 8_eco.odb is a copy of 7_route.odb.
Otherwise it repairs slew, capacitance and fanout with the level's margin,
then setup and hold where they miss, legalizes only the new and resized
cells (every other cell is locked around detailed_placement), drops the
wires of every net whose pins changed or moved, routes them again globally
and in detail with the route stage's settings, and fails on any router
marker.

The extraction runs in a session of its own (flow/scripts/extract.tcl,
7_route.spef). Extraction rewrites the routed wires in memory, and the
first ECO, which extracted and then routed in one session, met 402,476
markers at 30% of the router's first pass. So did a plain detailed_route
after an extraction of the untouched database, against 37 without the
extraction. For the same reason the ECO saves its database before it
extracts the new wires for its closing report. The slew ECO of runs/06,
which was stopped at 864,763 markers, most likely met the same.

The run took the routed tile of runs/06 (a copy in a build folder of its
own) through ``make eco`` and ``make finish`` with THREADS=4::

    eco: before SS  setup     18.3 ps  hold     23.4 ps  slew 26  capacitance 0  fanout 0
    eco: before FF  setup    341.4 ps  hold      6.4 ps  slew 49  capacitance 0  fanout 0
    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0038] Inserted 5 buffers in 5 nets.
    eco: 5 cells added, 0 resized, 0 removed, 10 nets to route again
    [INFO DRT-0199]   Number of violations = 484.
    [INFO DRT-0199]   Number of violations = 146.
    [INFO DRT-0199]   Number of violations = 125.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    eco: after  SS  setup     18.2 ps  hold     23.3 ps  slew 0  capacitance 0  fanout 0
    eco: after  FF  setup    341.9 ps  hold      6.3 ps  slew 0  capacitance 0  fanout 0

The five buffers are three load buffers (a BUFx12 and two BUFx12f), a
BUFx2 and a BUFx24 wire repeater, placed within 2.2 um of where the
resizer put them. The router starts from the guides of every net, not
only the changed ones, so the ECO's detailed route costs nearly as much as
the first one: 27 minutes of the stage's 31 on four threads, in five
passes. Sign-off's electrical, slack, routing and placement checks on the
finished database:

================================  ===============  ===============
figure                            routed tile      after the ECO
================================  ===============  ===============
slew misses, SS / FF              26 / 49          0 / 0
worst slew, SS / FF               332.2 / 357.1    253.0 / 239.6
setup at SS (sign-off)            +18.3 ps         +18.2 ps
hold at FF (sign-off)             +6.4 ps          +6.3 ps
router markers                    0                0
cell area                         3,014.4 um2      3,015.7 um2
ECO stage time                    --               31 min
================================  ===============  ===============

Slews are in ps. Sign-off's electrical check now reports that nothing
fails under the tile's pending slew row, which can go once the tile is
rebuilt with this stage.

A second run of the same ECO gave the same buffers, markers and figures
in 30 minutes. The stage run again on its own output found nothing to fix
and wrote an identical copy in 48 s, extraction included.

Not checked here: the setup and hold repairs, the delay cells for hold
endpoints that repair_timing leaves (RSZ-0064), the DRT-1231 retry, the
copy when the repairs change nothing and the failure on router markers
were not exercised, since the tile had only slew misses and routed clean.
The stage was not run on the top. DRC, LVS and antennas of the ECO's GDS
were not run.
