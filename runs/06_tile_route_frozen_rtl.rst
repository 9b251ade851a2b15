Tile at the frozen RTL: route, sign-off and the slew ECO
========================================================

The tile was taken from synthesis to GDS at the RTL with the held survivor
store (19,657 cells), with the flow of the first tile. Its global-route
estimate had +22 ps of setup, and the whole sign-off run then missed by
11.1 ps at SS::

    FAIL  slack   setup/func/SS fail -0.011115 ns (at least 0),
                  store.word_valid_reg/QN to store.column_store[2].entries[13]_reg/D;
                  17 of 5776 endpoints miss, by 0.0711 ns in all

The failing paths run from the store's word-valid register through the
exchange selects, each of which reaches 11 columns of 22 bits in its row,
to the entries. Placement had buffered them as two BUFx5 stages at 118 and
146 ps of slew, and the entries sit behind the columns' clock gates, whose
branch the tree builder made 56 ps earlier than the free branch. Routing
took 33 ps off the estimate. The repairs after the tree and at global route
now keep a setup margin (40 ps in the tile). Rerun from the clock tree (the
flow's figures leave out the paths from the free scan_en, which sign-off
times only in shift mode):

==================  ==============  ==============
stage               first route     with margin
==================  ==============  ==============
clock tree, setup   --              +75.0 ps
global route        +22.0 ps        +54.4 ps
final (flow)        -11.1 ps        +18.3 ps
sign-off setup      -11.1 ps        +18.3 ps
sign-off hold       +7.9 ps         +6.4 ps
ACS loop (flow)     +137 ps         +136 ps
==================  ==============  ==============

Sign-off of the second route passes every check but two. ``record`` failed
only because runs/signoff.csv still held the first tile's figures, which it
now replaces. ``electrical`` stays open::

    slew/func/SS fail 26 pins over; worst store.column_store[10].entries[24]_reg/SE 0.3322 ns (at most 0.32)
    slew/func/FF fail 49 pins over; worst store.column_store[10].entries[24]_reg/SE 0.3571 ns (at most 0.32)

All 49 pins are on the scan enable tree, whose extracted wires are longer
than global route estimated. Two ECOs on the routed database were tried and
neither is in the flow. A slew repair on extracted parasitics inserted 2
buffers and rerouted 25 nets, and detailed routing of that database did not
converge (864,763 markers at 80% of its first pass, when it was stopped).
Swapping the 117 buffers and inverters of the tree to LVT left all 49 pins
over, since the wires, not the drivers, set the slew. The next tile run is
to repair slew with a margin at global route.

The RTL check first failed on two survivor bits that synthesis folds to a
constant (column 1's copy of a row's newest decoded bit, 1 in rows 5 and 7
after the first advance). They are listed under [[retimed]] with that
reason, and the check then proved 2,866 of 2,990 registers and passed on
the random runs for the rest.

Other figures of the passing run: 3,014 um2 of cells in a 78.2 x 69.1 um
die (59.7% of the core), 15.6 mW on the workload at TT, IR drop 0.24% (the
tile's share is 1%), DRC and LVS clean, coverage 100% of lines and
branches, mutants 29 of 30 and 17 of 20 in control logic. The survivors were
a path-metric bit of the best-state compare, two hold-count bits of columns
6 and 7, and the reset value of column 4's hold count. The tile's bench had
run only ``test=workload``. With ``test=gap`` extended (hold patterns,
random bursts, noisy burst ends) and added to the tile's runs, a later
``signoff run --only bench,mutants`` caught 30 of 30 and 19 of 20; the reset
value of column 4's count survives and cannot be observed, because an
untagged column never counts. The scan shift
simulation passes both chains of the routed netlist (1,439 and 1,440
flip-flops). The picture is doc/images/decoder_tile_routed.png.
