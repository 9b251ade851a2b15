Valbonne-VD specification
=========================

Valbonne-VD is the inner decoder of one 200G PAM4 receive lane. Every clock
cycle the equalizer hands us a word of 128 soft symbols with a valid bit, and
every cycle we hand the outer Reed-Solomon decoder 32 decoded trellis steps,
each with 7 data bits, a 4-bit reliability and an erasure flag. The word
carries sixteen interleaved streams of one 8-state trellis code. Each stream
is decoded by its own tile (``decoder_tile``) at two trellis steps per cycle,
with a branch-metric unit, a look-ahead stage that merges two steps, radix-4
add-compare-select on 8-bit modulo path metrics and a register-exchange
survivor store. The control top (``decoder_top``) holds the input and output
pipelines, the erasure threshold, mask and counters, the register port and a
two-stage pass-through pipeline for the transmit direction.

The block runs at 1.0 GHz, so it decodes 32 x 4 = 128 symbols per ns
(128 GBd) against the lane's 121.4 GBd. The equalizer sends about 19 valid
words in every 20 cycles, which leaves 121.6 GBd of valid words.

The kit is ASAP7. The core clock is signed off at the SS corner (0.63 V,
100 C), hold also at FF. What is seen at the ports and registers, including
resets and the register handshake, is given in the interface specification.
This document gives the code, the arithmetic, the pipeline, and the physical
plan.

Code
----

Symbols and subsets
~~~~~~~~~~~~~~~~~~~

A symbol is a 6-bit two's-complement soft value ``y`` in -32..31. The nominal
PAM4 levels are -24, -8, +8 and +24. The levels are split into two 1D subsets,
A = {-24, +8} and B = {-8, +24}. A point of the constellation is chosen by its
subset label ``a`` (0 for A, 1 for B) and its point bit ``b``:

.. math::

   \text{level}(a, b) = -24 + 16a + 32b

so A holds -24 (b = 0) and +8 (b = 1), and B holds -8 (b = 0) and +24
(b = 1). In units where adjacent levels are 2 apart, points of A and B are at
least 4 apart in squared distance, and the two points of one subset 16 apart.

A trellis step spans four symbols ``y0..y3`` (one 4D point, 8 coded bits).
Its label pattern is ``a = {a3, a2, a1, a0}``. The 16 patterns form four 4D
subsets, numbered by ``z = {z1, z0}`` with

.. math::

   z_0 = a_0 \oplus a_1 \oplus a_2 \oplus a_3, \qquad z_1 = a_0 \oplus a_1

Inside subset ``z`` the four patterns are numbered by the product index
``p = {p1, p0}``:

.. math::

   a_0 = p_0,\quad a_1 = p_0 \oplus z_1,\quad a_2 = p_1,\quad
   a_3 = p_1 \oplus z_1 \oplus z_0

Subsets that differ in ``z0`` lie 4 apart in squared distance, subsets that
share ``z0`` lie 8 apart, and the points of one subset lie 8 apart.

Encoder
~~~~~~~

A step carries 7 data bits ``d[6:0]``. ``d[0]`` is the coded bit ``u``,
``d[2:1]`` is the product index ``p`` and ``d[6:3]`` are the point bits
``b3..b0`` of symbols 3..0.

The coded bit enters an 8-state rate-1/2 feedforward convolutional encoder.
Its state is the last three coded bits, ``s = {s2, s1, s0} = {u[n-1], u[n-2],
u[n-3]}``, and the subset of step ``n`` is

.. math::

   z_0 = u[n] \oplus s_1 \oplus s_0, \qquad z_1 = s_2 \oplus s_1

which are the generators 1 + D^2 + D^3 for ``z0`` and D + D^2 for ``z1``
(octal 13 and 06 with the newest bit first). The next state is
``{u[n], s2, s1}``. The encoder starts in state 0.

The two branches that leave a state differ in ``z0``, and so do the two that
enter one, so every error event gathers at least 4 + 4. The reference model
searches the trellis and finds a free squared distance of 20 between distinct
paths. The parallel transitions inside a subset are only 8 apart, so the
code's free distance is 8, twice the uncoded 4D minimum of 4.

Stream mapping
~~~~~~~~~~~~~~

Symbol ``i`` of a word is ``in_symbols[6i+5:6i]``. Step ``j`` (0..31) spans
symbols ``4j..4j+3`` and belongs to stream ``j mod 16``. Stream ``s`` is
carried by steps ``s`` and ``s+16`` of each valid word, in that order, so its
trellis advances two steps per valid word. Output step ``j`` is
``out_data[7j+6:7j]``, ``out_reliability[4j+3:4j]`` and ``out_erasure[j]``.

Tile ``s`` decodes stream ``s``. Its ``in_symbols[23:0]`` hold step ``s``
(symbol ``i`` of the step at ``[6i+5:6i]``) and ``in_symbols[47:24]`` step
``s+16``. Its ``out_data[6:0]`` and ``out_reliability[3:0]`` are output step
``s``, and ``out_data[13:7]`` and ``out_reliability[7:4]`` output step
``s+16``.

Metrics
-------

All metrics are distances, so smaller is better.

1D metrics
~~~~~~~~~~

Each symbol is sliced against both 1D subsets:

=======  =========================  ==========================================
subset   point bit                  distance
=======  =========================  ==========================================
A        ``bA = (y >= -8)``         ``dA = bA ? abs(y - 8) : abs(y + 24)``
B        ``bB = (y >= 8)``          ``dB = bB ? abs(y - 24) : abs(y + 8)``
=======  =========================  ==========================================

A value on the midpoint (-8 for A, +8 for B) takes the upper point. Over
-32..31, ``dA`` is at most 23 and ``dB`` at most 24. The 1D metric is the
distance divided by 4 and rounded down, ``mA = dA >> 2`` and ``mB = dB >> 2``,
so it lies in 0..6 and takes 3 bits.

Product and subset metrics
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each of the 16 patterns the product sum is
``S[a] = m0(a0) + m1(a1) + m2(a2) + m3(a3)``, where ``mi(0) = mA`` and
``mi(1) = mB`` of symbol ``i``. It lies in 0..24 (5 bits).

For each subset ``z`` the four product sums are those of ``p = 0..3``:

- the subset metric ``BM[z]`` is the smallest of the four;
- the product index ``p*[z]`` is the lowest ``p`` whose sum equals it;
- the point bits of the nearest point are ``b_i = a_i ? bB_i : bA_i`` over the
  pattern of ``p*[z]``;
- the product margin ``PG[z]`` is the second-smallest of the four sums less
  the smallest (0 where two are equal), saturated to 15.

So the nearest point of a subset comes from 1D slicing alone.

Look-ahead
~~~~~~~~~~

The two steps of a word are merged before the recursion. For every pair of
subsets ``(z', z'')`` the look-ahead sum is
``LA[z', z''] = BM1[z'] + BM2[z'']``, where ``BM1`` belongs to the first step
(step ``s``) and ``BM2`` to the second (step ``s+16``). It lies in 0..48
(6 bits).

Add-compare-select
~~~~~~~~~~~~~~~~~~

A state ``t = {t2, t1, t0}`` after a word is reached over two steps from the
four states ``x = {x1, x0}``, ``s = {t0, x1, x0}``. The first step's coded bit
is ``t1`` and the second's ``t2``. Along that branch pair the subsets are

.. math::

   z' = \{t_0 \oplus x_1,\; t_1 \oplus x_1 \oplus x_0\}, \qquad
   z'' = \{t_1 \oplus t_0,\; t_2 \oplus t_0 \oplus x_1\}

and the candidate is ``c[x] = (PM[s] + LA[z', z'']) mod 256``.

Path metrics ``PM`` are 8-bit modulo numbers. Candidate ``c[i]`` is less than
``c[j]`` when ``(c[i] - c[j]) mod 256`` is 128 or more, that is when the 8-bit
difference is negative as a two's-complement number. The winner ``x*`` is
the lowest ``x`` that no other candidate is less than. The new metric is
``PM'[t] = c[x*]`` and the decision of state ``t`` is ``x*`` (2 bits).

After a core reset every path metric is 0.

The modulo compare is exact because the metrics stay close. Any state reaches
any other in three steps, each of at most 24, so the metrics of one cycle
spread by at most 72, and the candidates of one compare by at most
72 + 48 = 120, below 128. Any change of the metric widths must keep this
bound.

Reliability
~~~~~~~~~~~

The add-compare-select margin of state ``t`` is the smallest difference
between the winner and a loser, ``M[t] = min over x != x* of
(c[x] - c[x*]) mod 256`` (0..120). The reliability of each of the two steps
on the surviving branch pair is

.. math::

   r' = \min(15, M[t], PG_1[z']), \qquad r'' = \min(15, M[t], PG_2[z''])

The entry that state ``t`` records for the word is then

========  =====================================================
field     value
========  =====================================================
step 1    ``d' = {b(z'), p*(z'), t1}`` and ``r'`` (first step)
step 2    ``d'' = {b(z''), p*(z''), t2}`` and ``r''``
========  =====================================================

where ``b`` and ``p*`` are taken from the first step's subsets for ``z'`` and
the second step's for ``z''``.

The decision of state ``t`` also judges older steps. The four candidates
differ in ``x1``, the coded bit of the first step of the previous valid word,
and in ``x0``, that of the second step of the word before it, so a small
margin makes those steps doubtful as well. When the store takes the exchange
of a word, each of the four reliabilities of those two words in the new row
``t`` is therefore lowered to ``M[t]`` where it is larger,
``r = min(r, M[t])``. The two words are the two tagged columns of the new
row nearest to column 0, which holds the new word itself. They are found
from the tags and not by position, because empty-column shifts (see the
survivor store) put untagged columns between valid words. This covers the
shortest error events, in which the two paths part in one of those two
words. Paths that part earlier keep the reliabilities they were given.

For example, let word A (steps 1 and 2) be followed by word B (steps 3 and
4), and let two paths differ only in the coded bit of step 1, meet after B
and tie. Steps 3 and 4 take reliability 0 from the tie, and steps 1 and 2,
which may have been recorded with 4, are lowered to 0 as well. A step is
erased when its reliability is below THRESHOLD, so every THRESHOLD from 1
to 15 erases all four steps, while without the lowering a THRESHOLD of 4 or
less would keep steps 1 and 2. A THRESHOLD of 0 erases nothing.

Idle words between A and B move A further from column 0, but A is still
lowered. If A is the last of 152 valid words and 8 idle words follow, the
store holds 6 times and then shifts twice. After B's exchange, A lies in
column 3 of the new row and the word before it in column 4, behind two
untagged columns, and these two columns are lowered.

Only a word that is still in the store can be lowered. A word that has left
before the next valid word arrives keeps its reliability, and so does a word
in column ``D-1`` at that time, since the output select reads it as the store
advances. When no stored word has waited a hold before the gap, as after a
burst of at least ``D`` valid words, the last word of the burst lies in
column ``k`` after ``6 + k`` idle words. At ``D = 12`` it is therefore
lowered after gaps of up to 16 idle words, and the word before it after
gaps of up to 15.

Note that the reliability never exceeds 8. Per symbol ``abs(mA - mB)`` is at
most 4, and the second-nearest product of a subset differs from the nearest
in two symbols, so the product margin is at most 8. The 4-bit field and the
saturation at 15 are kept for a later change of the metric scaling, and a
THRESHOLD of 9 or more erases every valid step.

Survivor store
~~~~~~~~~~~~~~

The store has ``D = SURVIVOR_STEPS / 2`` columns. Column ``k`` holds, for
each of the 8 states, one 22-bit entry (two steps of 7 data and 4 reliability
bits) and one valid tag shared by the column. ``SURVIVOR_STEPS`` is even,
from 12 to 24. It was planned at 16 and is set to 24 (12 columns, 2,112
entry bits) by the first synthesis, as the budgets section explains.

In a cycle in which a valid word arrives, the store takes its exchange:
column 0 of row ``t`` takes the entry of ``t``, column ``k`` of row ``t``
takes column ``k-1`` of row ``{t0, x*[t]}`` (with the lowering above in
the two tagged columns nearest to column 0), and the tag of column 0 is set.

In a cycle in which an idle word arrives, the store holds. No column moves,
and the path metrics, decisions and best state hold as well, so a gap in the
traffic costs no decision depth. A hold delays every stored word by one
cycle, so each column keeps a hold count of the holds it has waited (0 to
6). A column enters with count 0, and each hold adds one to the count of
every tagged column. The oldest tagged column therefore has the largest
count. When an idle word arrives while a tagged column's count is 6, the
store makes an empty-column shift instead of a hold: column 0 takes an entry
with its tag clear, column ``k`` of row ``t`` takes column ``k-1`` of row
``t`` (the identity step), and the counts move with their columns. The limit
of 6 keeps every word within the latency bound. An untagged column is never
read, so its data need not be cleared.

The store advances in every cycle with an exchange or an empty-column shift.
In such a cycle the output select reads column ``D-1`` of row ``B`` as it
stands before the advance. Its tag is the step pair's valid bit, and its data
and reliability are forced to zero when the tag is clear. In a hold cycle the
output select gives an idle word.

The best state ``B`` is the lowest state whose metric no other metric is less
than, under the same modulo compare. It is taken from the metrics of the
valid word whose exchange the store takes, and held otherwise, so the row
that is read always ends at the metrics of the same word.

A row therefore always holds the path that ends in its state after the last
valid word. A word is decided on ``2(D-1)`` later steps (22 at ``D = 12``),
less two for each empty-column shift during its stay. With idle words spread
evenly at 1 in 20 no empty-column shift occurs. After 152 valid words and 8
idle words (exactly 19 in 20) the store holds for 6 cycles and then shifts
twice, so the last word before the gap is decided on 18 later steps.

The tile keeps the reliabilities apart from the data, in a store of ``D``
columns of its own that moves only with the exchanges, so an empty-column
shift leaves it in place. A word's reliabilities therefore sit at its rank,
the number of tagged columns in front of it, and the two words that an
exchange lowers are always in columns 1 and 2 of that store, whatever empty
columns lie between them. The oldest tagged column has every other tagged
column in front of it, so the output select reads its reliabilities at the
number of tagged columns less one, which a register counts.

Erasures
~~~~~~~~

The top compares each output step's reliability with the 4-bit THRESHOLD
register. ``out_erasure[j]`` is ``out_valid`` and (reliability of step ``j``
below THRESHOLD) and (bit ``j mod 16`` of ERASE_MASK clear). A THRESHOLD of 0
flags nothing, and a set bit ``s`` of ERASE_MASK clears both flags of stream
``s``, with its data and reliability unchanged. Each stream's counter adds its
two flags of every valid output word, so a masked stream counts nothing. The
register view is in the interface specification.

Pipeline
--------

Tile
~~~~

The front of a tile (stages 1 to 5) advances only on valid words. The valid
bits run in a free-running shift register beside it, which only the reset
clears. The data registers of stage ``k`` sit behind a clock gate whose enable
is the valid bit of the word arriving at stage ``k``, or'ed with the reset
where those registers have one. The survivor store's data sit behind one
clock gate per column, enabled when the store advances, and its reliabilities
behind one more per column, enabled by valid words, so no gate drives more
than a column's 112 data flip-flops. The output stages run every cycle.

=====  ==================  =================================================
stage  unit                work
=====  ==================  =================================================
1      input               registers 8 symbols and valid at the tile's pins
2      branch metrics      1D distances to A and B and the point bits
3      branch metrics      16 product sums per step, subset minimum, product
                           index, point bits and product margin
4      look-ahead          16 two-step sums
5      add-compare-select  radix-4, 8 states, 8-bit modulo metrics; registers
                           the metrics, the 2-bit decisions, the compare
                           differences and the subsets' point data
6      survivor store      column 0 with margin, reliabilities and entries;
                           best state with the exchange
7..13  survivor store      columns 1 to 7
14     output select       column D-1 of the best state's row with its
                           reliabilities by rank, tag and zeroing
15     output              registers 14 data, 8 reliability bits and valid at
                           the pins
=====  ==================  =================================================

The table is drawn at ``D = 8``. Each two survivor steps beyond 16 add one
column and one stage, so at the chosen 24 steps the store is stages 6 to 17,
the output select stage 18 and the output stage 19.

The add-compare-select recursion is the one loop that cannot be pipelined: the
stage 5 metrics feed themselves through one addition, six compares and a 4:1
select, register to register in one cycle. The decisions are registered before
the exchange uses them, so the store's fan-out stays outside the loop, and the
margin is computed in stage 6 from the registered compare differences.

Top
~~~

================  ==========================================================  ======
interface         path                                                        stages
================  ==========================================================  ======
soft input        input port register at the west edge, column register       2
                  beside each tile pair
decoded output    column register beside each tile pair, with the erasure     2
                  compare; output port register at the east edge
transit           tx_in pins (east) to stage A in the north row's channel     2
                  between columns 4 and 5, stage B in the channel between
                  columns 2 and 3, tx_out pins (west), with one repeater a
                  bit in each channel between
================  ==========================================================  ======

The top's pipelines are free-running and carry valid. The transit pipeline has
no reset and no clock gate, so a core reset never interrupts it.

Latency
~~~~~~~

A word registered by the input port register at clock edge ``n`` is at tile
stage 1 at edge ``n+2``, and its decoded steps are at the output port register
at edge ``n + 10 + D + h``, where ``h`` (0 to 6) is the number of holds that
the word waited in the survivor store. With ``D = 12`` (24 steps) this is 22
to 28 cycles. The bound is 24 at the planned depth of 16 steps, growing one
cycle per two added steps, so 28 at 24 steps. Measured against the plan's
depth the latency is 18 to 24 cycles. A word waits all 6 holds only when at
least 6 idle words arrive during its stay, as at the end of a burst.

Reset
~~~~~

Every reset inside the design is synchronous, because the kit's scan
flip-flops have none. The pins ``rst_n`` and ``reg_rst_n`` assert
asynchronously into two-flop synchronizers, which are left out of scan. No
synchronizer output drives a clear directly, because it sets at no fixed
time against the clock, and with skew on its net one edge could see the
clear at some registers and not at others. The core reset passes a registered distribution tree of
equal depth (one register in the spine, one per column, and one inside each
tile), so every tile and the top's own core registers enter and leave reset
in the same cycle. The register port's two synchronizers are each followed
by one register on their own clock (``port_reset`` on clk, ``host_reset`` on
reg_clk), which drives all of that side's clears. The interface
specification gives the cycles.

Under the core reset the valid bits, the path metrics, the erasure counters,
THRESHOLD, ERASE_MASK and the output port registers are cleared. The other
data registers have no reset: they are loaded under valid before they are
read, and the output select zeroes every column whose tag is clear.

The testbench holds every reset for exactly its minimum length (16 clk cycles
for ``rst_n``, 4 reg_clk cycles for ``reg_rst_n``). In a run with a random
start every register begins with a random value. ``test=core_reset`` and
``test=reg_reset`` apply their own reset first and alone, while the other
domain has not been reset yet, and the other reset after it. The table gives
the bench run for each reset case, with ``e0`` and ``f0`` as in the interface
specification. In every run the bench requires each ``csr_ack`` rise that no
register port reset has cut off at the one reg_clk edge that the request's
service edge gives (interface specification, Core reset alone), within the
Handshake table's 3 to 5 edges, and prints how many acknowledges it held so.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - case
     - bench run
   * - rst_n alone in mid-traffic
     - ``test=core_reset``
   * - reg_rst_n alone in mid-traffic
     - ``test=reg_reset``
   * - input words from ``e0 + 1``, and a register request raised as rst_n
       rises or one reg_clk cycle later
     - ``test=core_reset``
   * - a register request raised as reg_rst_n rises or in the three reg_clk
       cycles after ``f0``
     - ``test=reg_reset``
   * - rst_n alone at minimum length, from a random start
     - ``test=core_reset``
   * - reg_rst_n alone at minimum length, from a random start
     - ``test=reg_reset``
   * - both together at minimum length, from a random start
     - ``test=both_resets``
   * - rst_n in each clk cycle of a read and of a write
     - ``test=core_reset_csr``
   * - rst_n falling half way between the reg_clk edge that samples a read
       or a write and the clk edge before it (first sampled while rst_n is
       low and before edge ``k``: service edge ``k + 2``), one clk cycle
       earlier (first sampled after edge ``k``: ``e0 + 5``) and one clk
       cycle later (sampled before the fall)
     - ``test=core_reset_csr``, which fails unless some request first
       sampled while rst_n is low has service edge ``k + 2`` and some
       ``e0 + 5``
   * - reg_rst_n in each reg_clk cycle of a read, and during a request that
       the host holds through it
     - ``test=reg_reset``
   * - reg_rst_n in each clk cycle of a write, with the host's outputs
       cleared unevenly
     - ``test=reg_reset`` (``test=reg_reset_write`` in release 1.0.1's
       bench)
   * - both together in each clk cycle of a write and of a read
     - ``test=both_resets``
   * - reg_rst_n at 25 times across the clk cycle before an edge while a
       served read or load of a counter is held, and at 55 times across the
       reg_clk cycle before the edge that raises ``csr_ack`` on a counter or
       ID read, with each clear net reaching some of its registers 30 ps
       late, and again with the port's reset registers taking the fall one
       edge late
     - ``make reset-skew`` (the register port and counters alone)

The bench of the reset skew check (tb/reset_skew_tb.sv) is apart from the
sign-off bench, because it reaches inside the register port. When a clear
net rises less than 30 ps before an edge of its clock, it keeps the late
registers on that net (the request synchronizer, and ``csr_ack``) from seeing
the clear at that edge. In the present register port the clear nets change
only at clock edges, so that model never acts, and the check shows that
every service is single and every acknowledge carries its data at each fall
time tried. A second pass holds each synchronizer's output at 0 until just
after the first edge that follows the fall within 60 ps, as a register that
samples the asynchronous set can resolve one edge late.

Physical plan
-------------

Partitions
~~~~~~~~~~

The tile is hardened once and placed sixteen times. The top's own logic sits
in the spine between the two rows of tiles.

=============  =============  ===================================  =============
level          signal layers  supply                               utilization
=============  =============  ===================================  =============
decoder_tile   M1 to M5       M1/M2 rails, M5 straps, pins on M5   52% at the
                                                                   floorplan
decoder_top    M1 to M7       M8 and M9 mesh, M6/M7 straps down    channels at
                              to the tiles' M5 pins                most 12 um
=============  =============  ===================================  =============

The static drop limit of 3% per rail is shared, 1% in the tile and 2% in the
top, because the two drops add.

Floorplan
~~~~~~~~~

Tiles 0 to 7 form the north row, west to east, and tiles 8 to 15 the south
row, so column ``c`` holds streams ``c`` and ``c+8``. All of a tile's pins are
on one edge, inputs on its west half and outputs on its east half, with the
clock pin in the middle. North tiles are placed R0 with the pin edge at their
south side, and south tiles MX, so every pin edge faces the spine and west
stays west.

The spine runs east to west between the rows. The input port registers sit
at its west end, the output port registers at its east end, each column's
registers beside that column's pins, and the register port at the middle
under its north pins. The erasure counters sit at three quarters of the
width from the west, between the register port and the output port, because
at the east end the counter update after a served request missed setup by 36
ps at placement (run 4, the top's first placement). The soft input bus
narrows by 96 bits at each column and the output bus widens by 48. The
transit bus crosses the whole width over the north row, which the tiles
leave free above M5. Its pins lie beside the north row, and its two stages
sit in the north row's channels east of columns 4 and 2, with one repeater a
bit in every other channel that the bus crosses, each in its bits' track
order. The router then takes the bus across the tiles on M6 where it can.
OpenROAD's global router takes no layer range for a single net, and the bits
near the row's edges run through the spine's top and the north strip
instead. M7 is vertical in this kit and carries no east-west bus.

The sizes follow from the first synthesis. With a tile of about 5,000 um2
(its cells at 52% utilization), channels of 10 um, a spine of 52 um and 5 um
margins, a tile is about 75 x 66 um and the die about 680 x 195 um (3.5:1,
0.133 mm2). The spine's west cut carries 769 input wires, then about 730 after
column 0 and 680 after column 1. At a two-track pitch on M4 and M6, less
about 17% of M6 for the power straps, 52 um holds about 870 tracks.

=========  ===================================================================
edge       pins
=========  ===================================================================
west       in_valid and in_symbols within the spine's height on M4 and M6;
           tx_out_valid and tx_out_data beside the north row on M6
east       out_valid, out_data, out_reliability and out_erasure within the
           spine; tx_in_valid and tx_in_data beside the north row on M6
north      clk at the centre; rst_n, reg_clk, reg_rst_n, the register port
           and scan
=========  ===================================================================

Clocks
~~~~~~

========  =======  ==================================  ======================
clock     port     period                              domain
========  =======  ==================================  ======================
clk       clk      1.0 ns in func, 10 ns in shift      tiles, pipelines,
                                                       counters, core side of
                                                       the register port
reg_clk   reg_clk  5.0 ns in func, 10 ns in shift      host side of the
                                                       register port
========  =======  ==================================  ======================

The two clocks are asynchronous. ``clk`` enters on the north edge at the
centre of the die and runs down the channel between columns 3 and 4 to the
spine's centre. From there a balanced binary trunk splits west and east,
halving at each level, to the eight column centres. The trunk's last level
drives a buffer beside each of the column's two tile clock pins and one tap
buffer in the spine, whose tree clocks the column's registers and the other
spine registers nearest to it. The tiles hang on the trunk because their own
insertion delay (241.2 ps at SS in the timing view of run 35's tile) is
longer than a tap's tree. The buffer at each tile's clock pin keeps the
pin's transition near the 60 ps at which the tile's views are written. Hung
on the trunk directly, the pins saw up to 160.7 ps at SS on run 35's clock
tree (run 39). Registers on paths between the spine and a tile sit within
about 20 um of each other.

The registers outside the spine, the two transit stages in their north-row
channels, have a tap of their own in each channel, fed from the trunk net of
the column west of it. The tap and its tree stay inside the channel's fence.
Hung on the spine's taps, those registers were clocked more than 70 ps
apart in run 31.

The taps are balanced after the tree is built, by the top's own tree script
rather than the tree builder. Delay buffers in front of each tap's tree, and
in front of the tiles of the columns nearest the root, bring every tap's
median register and each column's tile registers (tile pin arrival plus 1.05
times the tile's insertion delay) to the latest of them at SS. No group is
clocked early or late on purpose, since every port register must lie within
50 ps of the mean arrival. ``reg_clk`` is a small local tree at the register
port, with a buffer of its own for the registers at the north edge beside
the register port's pins.

Scan
~~~~

Every flip-flop except the synchronizers is a scan flip-flop. Each tile has
two chains. The top passes each tile's chains to its own pins, adds three
chains for its own core flip-flops and puts the reg_clk flip-flops on a
chain of their own, so no chain crosses a clock domain and no chain is
longer than about 1,500 flip-flops. The top has 36 scan inputs and outputs:
chains ``2s`` and ``2s+1`` are tile ``s``'s, chains 32 to 34 the top's core
chains and chain 35 the reg_clk chain. Clock gates take ``scan_en`` on their
test enable. In shift mode both clocks run at 10 ns. Each tile scan pin has
a buffer of its own beside it at the top (BUFx2 on ``scan_in``, BUFx4 on
``scan_out``, BUFx16f on ``scan_en``, whose tile pin carries 49.4 fF in the
SS view of the tile of runs 57 and 72), so that the tile sees a short net,
as its views assume, whatever the length of the chain's wiring to the north
edge.

Budgets
-------

=================  ========  ================================================
item               estimate  basis
=================  ========  ================================================
tile cells         19,650    the tile's synthesis at 24 steps, the largest
                             accepted depth, which gives 19,648 cells
top cells          12,000    about 3,500 flip-flops, 16 counters, the read
                             multiplexer, repeaters on about 1,500 long wires
whole block        326,400   16 tiles and the top
ACS loop at SS     800 ps    1,000 ps less 30 ps uncertainty, scan flip-flop
                             overhead, 5% OCV and local skew
SLVT               25%       at most, at each level; LVT is the first choice
=================  ========  ================================================

``SURVIVOR_STEPS`` is set within 12 to 24 by the first synthesis, to come
nearest 22,000 cells a tile. A deeper store is more decoding depth, not
padding. The first synthesis (run 1) gave 15,087 cells at 16 steps, 16,900
at 20, 17,992 at 22 and 18,672 at 24, so the store is 24 steps deep. Holding
the store on idle words (hold counts and one clock gate per column) and the
reliability lowering later brought the tile to 19,657 cells (run 5).

The plan estimated 22,000 cells a tile: the survivor store and its
five-input selects about 7,000, add-compare-select about 2,500, branch
metrics and look-ahead about 3,000, and the rest pipeline, clock gates and
buffers. At the largest accepted depth the tile stays about 11% under it,
because the compare differences are kept as 4-bit clipped values, the adders
map to majority cells, and the five-input selects map to about 3.5 cells a
bit instead of 5. The estimate is therefore corrected to the tile's
synthesis after the lowering by rank (R14 in the design review), which gives
19,648 cells (run 11). That change adds the reliability store's clock gates,
the count of tagged columns and the read at the oldest word's rank. It saves
about as much by selecting the winner's three compare differences before
taking their minimum, in place of taking all four candidates' margins first.
Nothing was added to reach the estimate.

ECO 1: erasure mask
-------------------

Release 1.1 added ERASE_MASK (see the interface's register table) to the
routed top of release 1.0.1 as a functional ECO. Release 1.2 holds the mask
in the sources and lays it out with the rest of the top, so make builds no
ECO. The ECO's patch, scripts, make targets and sign-off
configuration stay in eco/ and signoff/ and run at the tag release-1.1, where
the sources are release 1.0.1's.

The ECO is a patch to a copy of release 1.0.1's sources (eco/), and a
script puts its logic into the routed top: the registers whose next state the change
alters are found by simulating the released routed netlist and the patched
synthesis on the same random register states, and their new input cones are
copied gate by gate from the patched synthesis, back to nets that the routed
netlist already carries. Cells that no longer drive anything are removed. A
reused net that gains more than one new load takes them behind a buffer of
its own at the net's driver, so that the released net gains a single pin.
The new flip-flops become scan flip-flops, and each stands with the register
whose job it shares (a stream's mask copy with that stream's THRESHOLD copy,
an ERASE_MASK bit with THRESHOLD): it takes that register's place, fence,
clock net and scan enable, and enters its chain just ahead of it. The new
cells are placed with every other cell locked, the touched nets are routed
again, and the release's own ECO, fill and GDS stages follow.

The patch was sized before the first layout run, from the patched synthesis
against the routed top of run 57:

====================  =========  ==============================================
item                  estimate   basis
====================  =========  ==============================================
flip-flops added      32         16 ERASE_MASK bits, one mask copy per stream
registers changed     48         32 erasure flags, read data bits 15:0
cells copied          434        each column's 4-bit compare with the mask,
                                 the mask's load and the read multiplexer
cells removed         about 320  the old compares and read multiplexer
nets to route         about 930  the new nets and those that gain or lose pins
====================  =========  ==============================================

The ECO's sign-off configuration bounds its size at about twice this
estimate, which leaves room for the timing repair of the new paths: at most
900 cells added and 2,000 nets routed again.
