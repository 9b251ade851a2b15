Top power grid: legal vias, a denser mesh and a pair of straps at each end
==========================================================================

Run 10 failed DRC on 36,850 V6 spacing markers and static IR drop at
3.43% (VDD) and 3.00% (VSS) against the top's 2% share. The V6 markers sat
in the via stacks from the M2 rails up to the M7 straps, spaced 66 nm apart
in x (cut 32 nm, space 34 nm, where the deck wants 45)::

    V6.S.1-2-3 11.049 122.834 11.083 122.866
    V6.S.1-2-3 11.115 122.834 11.149 122.866
    V6.S.1-2-3 11.181 124.454 11.215 124.486

The M9 straps were already supply pins along their whole length, 22 a
net, so the drop did not come from few feed points. We read it with the
flow's own analysis (analyze_power_grid, M9 as the source, each tile
drawing its 15.6 mW of workload power, the top's cells at a default
activity) on run 10's placement, with the grid torn up and redrawn for
each trial:

===============================================  ======  ======
grid                                             VDD     VSS
===============================================  ======  ======
run 10 (mesh pitch 32.4 um)                      2.12%   1.80%
mesh pitch 16.2 um                               1.48%   1.20%
and a strap pair at each end of the core         1.28%   1.19%
===============================================  ======  ======

With the coarse mesh the worst points were the tiles' supply pins and the
pin buffers at the far ends of the spine, 6 um of 18 nm rail from the first
M7 strap. The top's cells drew 28 mW here against sign-off's 41 mW, so
these figures are low by about the ratio that run 10 showed (3.43% in
sign-off against 2.12% here).

Changes (flow/decoder_top/grid.tcl and config.tcl):

- The M2-to-M7 connection gets a cut pitch of 78 nm, as the M6-to-M7 one
  in the tiles' grid already had.
- The M8/M9 mesh pitch goes from 32.4 to 10.8 um. Signals stop at M7, so
  the mesh costs no routing.
- A strap pair runs down each end of the core, 0.5 um inside it, where the
  pin buffers of the spine and of the transit bus sit. The core now reaches
  into 10 um strips at both ends (edge_margin_x) that hold those buffers.
- The grid stage runs the drop analysis with the tiles alone
  (flow/decoder_top/grid_ir.tcl) and writes both maps to reports/.

Grid stage of build top_d (the floorplan of the next top run)::

    Net              : VDD
    Percentage drop  : 1.00 %
    Net              : VSS
    Percentage drop  : 1.00 %

The grid alone was streamed with the tiles' GDS (make grid-drc, the
netlist's unplaced cells left out) and judged by sign-off's DRC, before
any placement::

    FAIL  drc          3 of 4 items passed, 3865 s
            fail pending/*: nothing fails under the pending row decoder_top:drc:*: remove the row
            note: the deck ran on 303 of the die's 1512 windows; --seed draws others

Every rule that sign-off judges passed on the sampled windows; the one
failing item is the pending row of run 10's markers, which now has nothing
under it. The first try of this check read the floorplan database with the
netlist's cells still unplaced, and failed its gds/cells item on 12,690 of
them; make grid-drc now drops them from its copy.

Not run: the grid-only DRC covers 303 of 1,512 windows, as sign-off draws
them; the drop with the top's placed cells is in the run record of the
routed top.
