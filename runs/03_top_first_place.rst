Top floorplan and first placement
=================================

The top's own logic was synthesized with the tiles as black boxes (12,176
cells, LVT) and placed on the planned floorplan. With the tile at 76.90 x
68.04 um the die came to 698.1 x 199.3 um (3.5:1), with channels of 10.37 um
and a spine of 52.38 um. The picture is doc/images/decoder_top_placed.png:
input port registers at the west end (red), column registers at each
column's pins, the transit stages at two thirds and one third of the width,
the register port under the north pins, and the output port registers and
counters at the east end.

Placement timing at SS, by path group (ps)::

    in_* to input port register         769   456.1
    input port to column register       835   399.6
    column register to tile             768   758.4
    tile to column register             400   620.7
    column register to output port      410   316.3
    transit stage A to stage B          257   707.6
    register port, from                1357    14.8
    erasure counters, to               2051    14.8

The worst path is the register port's counter update (serve, address
decode, 32-bit add and saturation). An earlier placement had it at
-36.5 ps with the counters in a fence at the east end beside the output
port. Moving their fence to three quarters of the width, nearer the register
port at the centre, gave +14.8 ps. With global-route parasitics (a trial
route, not part of the flow yet) the worst setup path became the THRESHOLD
broadcast from the centre to every column's erasure compare, at -76.9 ps,
with no overflow. A copy of THRESHOLD per column, which the interface allows
since the switching word is not specified, is the planned fix. Hold at FF is -18.5 ps over 732 ps in total before the clock tree,
which the flow repairs after the tree is built.

Not done in this run: clock tree, global route (so the west-end cut and the
M6 transit bus are not yet measured), and any sign-off check beyond the
early run on the synthesized netlist.
