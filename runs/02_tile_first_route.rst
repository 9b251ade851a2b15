Tile to GDS and its first whole sign-off run
============================================

The tile at 24 survivor steps was taken from synthesis to GDS with the
flow's stage scripts (8 threads) and then run through `signoff run
signoff/decoder_tile.toml`.

The floorplan came from the synthesized area at 52% utilization: a die of
76.46 x 67.50 um with all 79 signal pins on the south edge on M5, inputs west
and outputs east of the clock pin. Placement held 54.7% utilization (the
floorplan check allows 50% to 70%), with no SLVT cell. Two scan chains of
1,421 and 1,422 flip-flops were stitched by location.

Global route left no overflow::

    M2   124118   71268   57.42%   0 / 0 / 0
    M3   168689   87049   51.60%   0 / 0 / 0
    M4   132808   39836   30.00%   0 / 0 / 0
    M5   122410   10114    8.26%   0 / 0 / 0

and detailed route finished with `Number of violations = 0`. The flow's own
report after extraction read::

    setup  SS  worst slack     72.1 ps  total negative slack        0.0 ps
    hold   FF  worst slack      8.4 ps  total negative slack        0.0 ps

with the add-compare-select loop (path metric to path metric) at +171 ps at
its worst. The loop's longest path is clock to output, the 8-bit compare
carry and the one-hot select, about 770 ps of logic.

The whole sign-off run passed 26 checks. The one failure was `record`,
because runs/signoff.csv had no row yet; the next run wrote it with
`--record`. Sign-off's figures: setup slack 118 ps, hold slack 8.4 ps,
15.2 mW on the workload, 17,255 of 44,000 planned cells, DRC clean on 36 of
56 windows with 19,567 markers in the 11 rules that stock blocks break too.

Left unchecked by that run: mutants report three survivors (best-state
enable, tag reset, a best-state compare bit), and `rtl` rests on random
cycles for 6 of 8,851 compare points.
