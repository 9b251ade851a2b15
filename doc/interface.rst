Valbonne-VD interface
=====================

This is what ``decoder_top`` shows at its ports and registers. It is complete
enough to build a testbench from. The code and the arithmetic behind the
decoded values are in the specification's sections on the code and the
metrics.

Ports
-----

======================  =====  ============  =====  ====================================
port                    dir    clock         edge   function
======================  =====  ============  =====  ====================================
clk                     in     --            north  core clock, 1.0 GHz
rst_n                   in     --            north  core reset, active low, asserts
                                                    asynchronously
reg_clk                 in     --            north  register port clock, 200 MHz,
                                                    asynchronous to clk
reg_rst_n               in     --            north  register port reset, active low,
                                                    asserts asynchronously
in_valid                in     clk           west   the word on in_symbols is valid
in_symbols[767:0]       in     clk           west   128 soft symbols of 6 bits
out_valid               out    clk           east   the decoded word is valid
out_data[223:0]         out    clk           east   32 steps of 7 data bits
out_reliability[127:0]  out    clk           east   32 steps of 4 reliability bits
out_erasure[31:0]       out    clk           east   one erasure flag per step
tx_in_valid             in     clk           east   transit valid from the host side
tx_in_data[255:0]       in     clk           east   transit symbols from the host side
tx_out_valid            out    clk           west   transit valid to the line driver
tx_out_data[255:0]      out    clk           west   transit symbols to the line driver
csr_req                 in     reg_clk       north  register request
csr_write               in     reg_clk       north  1 for a write, 0 for a read
csr_addr[7:0]           in     reg_clk       north  byte address
csr_wdata[31:0]         in     reg_clk       north  write data
csr_ack                 out    reg_clk       north  register acknowledge
csr_rdata[31:0]         out    reg_clk       north  read data, valid while csr_ack is
                                                    high
scan_en                 in     --            north  scan shift enable, 0 in function
scan_in[35:0]           in     clk, reg_clk  north  scan chain inputs
scan_out[35:0]          out    clk, reg_clk  north  scan chain outputs
======================  =====  ============  =====  ====================================

Port timing budgets, counted from the mean clock arrival at the port
registers:

==================  ====================  ==============================
ports               budget                mode
==================  ====================  ==============================
in_*                400 ps input delay    func
out_*               500 ps output delay   func
tx_in_*, tx_out_*   450 ps                func
csr_*               2.0 ns on reg_clk     func
scan_*              2.0 ns                shift
==================  ====================  ==============================

Decoded data
------------

Symbol ``i`` of an input word is ``in_symbols[6i+5:6i]``. Step ``j``
(0..31) spans symbols ``4j..4j+3`` and belongs to stream ``j mod 16``, so a
stream takes steps ``s`` and ``s+16`` of each valid word in that order. The
words with ``in_valid`` high form one sequence per stream, and the decoder
follows each stream's trellis over them alone. Words with ``in_valid`` low
(idle words) are ignored, except that they delay the words before them by
up to six cycles. An idle word that arrives once a stored word has waited six
holds also shortens the decision depth of the stored words by two steps.

A valid word registered by the input port register at rising edge ``n`` of
clk leaves as one valid output word at the output port register at edge
``n + 10 + D + h``, where ``D`` is half of SURVIVOR_STEPS and ``h`` (0 to 6)
is the number of holds that the word waited in the survivor store, as the
specification defines them. The block is built with SURVIVOR_STEPS = 24, so
``D = 12`` and the latency is 22 to 28 cycles. Every valid word in gives
exactly one valid word out, in order, including at the end of a burst and
after a reset. Output cycles without a valid word are idle words.

Output step ``j`` of a valid word holds:

=============================  ==================================================
bits                           contents
=============================  ==================================================
``out_data[7j]``               the coded bit of the step
``out_data[7j+2:7j+1]``        the product index inside the decoded subset
``out_data[7j+6:7j+3]``        the point bits of symbols 0 to 3 of the step
                               (bit ``7j+3`` for symbol 0)
``out_reliability[4j+3:4j]``   the step's reliability, 0..8
``out_erasure[j]``             reliability below THRESHOLD, and bit ``j mod 16``
                               of ERASE_MASK clear
=============================  ==================================================

All of ``out_data``, ``out_reliability`` and ``out_erasure`` are zero in every
cycle in which ``out_valid`` is low.

The decoded values follow the specification exactly. For a valid output word,
the step data is column ``D-1`` of the best state's row of the survivor store
as it stands when the word leaves the store. So the decision of a word rests on
the ``D - 1`` valid words after it (eleven at 24 steps), less one for each
empty-column shift during its stay.

Transit
-------

``tx_out_valid`` and ``tx_out_data`` repeat ``tx_in_valid`` and
``tx_in_data`` exactly two clk cycles later, in every cycle. The transit path
has no reset, so neither reset touches it, and it is unknown for the first two
cycles after power-up.

Registers
---------

=======  =============  ============  ===============================================
address  register       access        contents
=======  =============  ============  ===============================================
0x00     ID             read          ``0x5644_02NN``: "VD", version 2, and
                                      ``NN`` = SURVIVOR_STEPS (0x18 at 24 steps).
                                      Release 1.0.1 reads ``0x5644_01NN``
                                      (version 1) and has no ERASE_MASK.
0x04     THRESHOLD      read, write   bits 3:0. A step is erased when its
                                      reliability is below it. Bits 31:4 read 0.
0x08     ERASE_MASK     read, write   bits 15:0, bit ``s`` for stream ``s``.
                                      While bit ``s`` is set, steps ``s`` and
                                      ``s+16`` are never erased. Bits 31:16
                                      read 0 and ignore writes.
0x40+4s  ERASURES(s)    read clears,  erasure flags of stream ``s`` (steps ``s`` and
         s = 0..15      write loads   ``s+16``) on valid words, 32 bits, saturating
                                      at 0xFFFF_FFFF
=======  =============  ============  ===============================================

All other addresses, including those that are not a multiple of 4, read zero
and ignore writes, and are acknowledged. A write to ID is ignored. A write
acknowledges with ``csr_rdata`` zero. After a core reset THRESHOLD,
ERASE_MASK and every counter are 0.

Counting
~~~~~~~~

At every rising edge of clk, each counter adds the flags of its stream that the
output ports show in the cycle ending at that edge (0, 1 or 2), saturating.
When a read of ERASURES(s) is served at an edge, it returns the count before
that edge and the counter takes that edge's increment alone. When a write is
served at an edge, the counter takes the written value plus that edge's
increment, saturating. So every flag seen at the ports is counted exactly once,
and the sum of all reads of a stream since reset equals the flags of that
stream seen at ``out_erasure`` since then, once the last read follows the last
flag.

The edge that serves a request cannot be seen at the ports. A write served at
one edge gives the same counts as a write served at the next edge without the
first edge's increment, so a testbench can check a write only as the written
value plus the flags from some edge between the sample of ``csr_req`` and the
rise of ``csr_ack``. Reads are checked exactly, through the sum above.

THRESHOLD
~~~~~~~~~

A write of THRESHOLD is served at one edge of clk, ``s``. Each stream's
erasure compare reads its own copy of the register, which follows one edge
later, and sits in the column register, two edges before the output port
register. The output ports therefore show flags formed with the new value
from edge ``s + 3`` on, and a word is flagged with the value that stands as
it passes the column register, however long before the write it entered.
Seen at the ports, the change falls between two output words: every output
word up to some word uses the old value and every later one the new. Every
word at the output ports before ``csr_req`` rises uses the old value, and
every word after ``csr_ack`` rises uses the new one. Between the two the
switching word is not specified.

ERASE_MASK
~~~~~~~~~~

ERASE_MASK came with release 1.1; in release 1.0.1 address 0x08 reads 0 and
ignores writes. While bit ``s`` is set, ``out_erasure[s]`` and
``out_erasure[s+16]`` are 0 whatever the reliability and THRESHOLD, from the
third edge after the write that set it, as given below.
``out_data`` and ``out_reliability`` do not depend on the mask. ERASURES(s)
counts the flags seen at the ports, as described under Counting, so it counts
nothing from a masked stream. With ERASE_MASK at 0 the block behaves cycle for
cycle as release 1.0.1, apart from the value of ID and the register port's
reset, which takes one edge more each way (Register port reset alone).

A write of ERASE_MASK is served at one edge of clk, ``s``, and switches by the
same rule as THRESHOLD. Each stream's erasure compare reads its own copy of its
mask bit, which follows one edge later, and sits in the column register. The
output ports therefore show flags formed with the new mask from edge ``s + 3``
on. Put the other way, the output word registered at edge ``u`` carries flags
formed with ERASE_MASK and THRESHOLD as both stood after edge ``u - 3``. A word
is flagged with the mask that stands as it passes the column register, however
long before the write it entered. Seen at the ports, the change falls between
two output words, the same word for every stream. Every word at the output
ports before ``csr_req`` rises uses the old mask, and every word after
``csr_ack`` rises uses the new one. The counters count one edge behind the
ports, so a stream masked at edge ``s`` adds nothing to its counter from edge
``s + 4`` on, and a write that clears the bit lets it count again from that
write's own ``s + 4``.

For example, with THRESHOLD at 15 every step of a valid word is flagged,
because reliability is at most 8. After a write of 0x0001 served at edge
``s``, steps 0 and 16 of a valid word registered at the output port at edge
``s + 2`` are still flagged, and those of every valid word from edge ``s + 3``
on are not. The other 30 flags stay set. The bench run ``test=mask`` writes
random masks in mid-traffic as well as the cases under Requests that meet.

Handshake
~~~~~~~~~

The register port is a four-phase request and acknowledge on reg_clk. The host
sets ``csr_write``, ``csr_addr`` and ``csr_wdata`` and raises ``csr_req``, and
holds all four until it sees ``csr_ack`` high. The block then serves the
request once, raises ``csr_ack`` with ``csr_rdata`` valid, and holds both. The
host drops ``csr_req``, and the block drops ``csr_ack`` and keeps
``csr_rdata`` until the next acknowledge. The host raises a new request only
after ``csr_ack`` has fallen.

========================  ===================================================
event                     timing, in reg_clk cycles at 200 MHz
========================  ===================================================
csr_req to csr_ack        rises 3 to 5 edges after the edge that first
                          samples ``csr_req`` high, unless the request
                          waits through a core reset (Core reset alone)
csr_req low to csr_ack    falls 3 to 5 edges after the edge that first
low                       samples ``csr_req`` low
csr_rdata                 changes only at the edge at which ``csr_ack``
                          rises
========================  ===================================================

Inside, the request is registered on reg_clk, crosses into clk through a
two-flop synchronizer, and the direction, address and data, taken into
registers at the same reg_clk edge, cross qualified by it. The
done level comes back the same way.

Resets
------

Both reset pins set their two-flop synchronizers asynchronously and are
released through them synchronously. Every register inside is reset
synchronously from a registered copy of its synchronizer's output, so each
reset starts at one edge across its clock domain.

==========  ==============================  ===================================
reset       minimum length                  clears
==========  ==============================  ===================================
rst_n       16 clk cycles                   the datapath's valid bits, path
                                            metrics, output port registers,
                                            THRESHOLD, ERASE_MASK and every
                                            ERASURES counter
reg_rst_n   4 reg_clk cycles                the register port on both sides of
                                            the crossing: request, done level,
                                            csr_ack, csr_rdata.
                                            It leaves THRESHOLD, ERASE_MASK and
                                            the counters as they are.
==========  ==============================  ===================================

The transit pipeline has no reset.

Core reset alone
~~~~~~~~~~~~~~~~

Let ``rst_n`` fall between clk edges ``k-1`` and ``k``. The input port still
registers the words at edges ``k``, ``k+1`` and ``k+2``. Until edge ``k+3``
the outputs run as usual, with decoded words and their flags. At edge ``k+3``
every valid bit and the output port registers are cleared, so from that edge
``out_valid`` and every output data bit are 0, and the words in flight are
discarded. This holds while ``rst_n`` is low and after it rises until new
words arrive.

Let ``rst_n`` rise so that edge ``e0`` is the first edge of clk that samples
it high. The input port accepts the word at edge ``e0 + 5`` and every edge
after it, and ignores ``in_valid`` at all earlier edges. That first word
leaves at edge ``e0 + 15 + D + h``, decoded from path metrics of zero.

The core side serves each register request at one clk edge, its service
edge. Outside a reset that is the second clk edge after the first clk edge
that follows the reg_clk edge that samples ``csr_req`` high, and ``csr_ack``
rises at the third reg_clk edge after the service edge (in silicon either
synchronizer can take one edge more). Through a core reset the core side
still serves at edges up to ``k + 2`` and serves nothing from ``k + 3`` to
``e0 + 4``:

- A request whose service edge falls at ``k + 2`` or earlier is served there,
  as outside a reset. That includes a request that the register port first
  samples after ``rst_n`` falls, if the first clk edge after the sampling
  reg_clk edge is ``k`` or earlier.
- A request whose service edge would fall from ``k + 3`` to ``e0 + 4`` waits
  until the core reset has ended and is then served exactly once, at edge
  ``e0 + 5``, so ``csr_ack`` rises at the third reg_clk edge after that edge
  (one edge later in silicon). That is every request that the register port
  first samples after edge ``k`` while ``rst_n`` is low, and every request
  first sampled in the first clk cycles after ``rst_n`` rises whose service
  edge would come before ``e0 + 5``.
- A request whose service edge falls at ``e0 + 5`` or later is served as
  outside a reset.

In silicon a request whose service edge is ``k + 2`` can be taken one edge
late, and it then waits as well. An acknowledge given before the core reset
stays high until the host drops ``csr_req``, and ``csr_rdata`` stays stable
under it. The core reset starts no request and withdraws no acknowledge. A
request served at ``k + 2`` or earlier stands, except that the reset then
clears at ``k + 3`` the THRESHOLD, ERASE_MASK or counter that it wrote.

For example, at 1.0 GHz and 200 MHz, let clk edge ``k`` be 800 ps after a
reg_clk edge at which ``rst_n`` is already low and which first samples a
read of ERASURES(3). The read is served at ``k + 2``, with the count as it
stood there, and ``csr_ack`` rises three reg_clk edges after the sampling
edge. The reset clears the counter at ``k + 3``. Had that reg_clk edge come
200 ps after edge ``k``, the read would have been served at ``e0 + 5``.

Register port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

From the second edge of reg_clk after ``reg_rst_n`` falls, and while it is
low, ``csr_ack`` and ``csr_rdata`` are 0 and no request is taken. At the
first edge the port still runs as usual, so ``csr_ack`` can rise there for
one cycle, with ``csr_rdata`` valid. In silicon the register behind the
port's reset synchronizer can take the fall one edge late, and these edges
are then one later. A request raised during the reset and dropped before it
ends has no effect. A request raised before ``reg_rst_n`` falls may or may
not have been served. If it is served, it is served once and exactly as the
host gave it, even when the host's outputs change while the reset starts,
because the address, data and direction are taken into registers on reg_clk
when the request is accepted, and the reset does not clear them. Otherwise
the datapath, THRESHOLD, ERASE_MASK and the counters are not touched, and
the flags keep following ERASE_MASK and THRESHOLD.

Let ``f0`` be the first edge of reg_clk that samples ``reg_rst_n`` high. The
register port first samples ``csr_req`` at edge ``f0 + 3``. A request that
is high at that edge is served once, provided the core reset has also ended.
This holds for a request that the host raises during the reset, and also
for one that it raised before the reset and still holds. The port takes the
held request as a new one and acknowledges it once, but it may already have
been served before the reset. A clearing read then returns only the flags
counted since that first service, and a counter load loses the flags
between the two services. A host that is not reset by ``reg_rst_n`` should
therefore drop ``csr_req`` while ``reg_rst_n`` is low.

Both resets
~~~~~~~~~~~

Each reset acts as described for it alone, in either order and with any
overlap. The transit pipeline runs on.

In simulation the synchronizers take exactly two edges. In silicon they can
take one edge more. The register port's release passes one register after
its synchronizer, so a sender should wait at least 8 clk edges after
``rst_n`` rises and 5 reg_clk edges after ``reg_rst_n`` rises.

At power-up both resets must be applied, in either order, with both clocks
running. Until ``reg_rst_n`` has been asserted the register port can hold any
state, so ``csr_ack`` can pulse and ``csr_rdata`` can hold any value. A
register request that such a state serves is undone by the core reset,
provided ``rst_n`` ends at least one reg_clk edge and two clk edges after
both clocks start.

Requests that meet
------------------

The register port serves one request at a time, so two requests never meet
each other at one edge. They do meet the erasure flags, words in flight and
the resets, and two writes in a row meet in the flags of the words in flight.
The table gives the outcome in each such case and the bench run
(``+test=NAME``) that checks it. Edge ``s`` is the clk edge that serves a
request. It cannot be seen at the ports, so a testbench allows every edge
from the one that samples ``csr_req`` to the rise of ``csr_ack``, and ``k``,
``e0`` and ``f0`` are the edges defined under Resets.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - what meets
     - outcome
     - bench run
   * - erasure flags and a clearing read of the same counter at ``s``
     - The read returns the count before ``s``, and the counter restarts
       from the flags of ``s`` (0, 1 or 2), so every flag is counted once.
     - ``full_rate``, ``registers``
   * - erasure flags and a write of the same counter at ``s``
     - The counter takes the written value plus the flags of ``s``,
       saturating, so a load of 0xFFFF_FFFE at full traffic reads back
       0xFFFF_FFFF.
     - ``full_rate``, ``registers``
   * - a THRESHOLD write and flags of words already in flight
     - The flags switch to the new value once, between two output words,
       from edge ``s + 3`` on. Words that entered before the write can leave
       with the new value.
     - ``full_rate``, ``registers``
   * - an ERASE_MASK write and flags of words already in flight
     - The flags switch to the new mask once, at the same word for every
       stream, between two output words, from edge ``s + 3`` on. A word that reaches
       the column register at edge ``s + 2`` or later takes the new mask,
       even if it entered long before the write. ``out_data`` and
       ``out_reliability`` are unchanged.
     - ``mask``
   * - an ERASE_MASK write and a THRESHOLD write back to back, in either
       order
     - Each write switches the flags between two output words, from three
       edges after the edge that served it. Both values of a word are taken
       after the same edge, so a word can see the first write's new value
       with the second write's old one, and never the reverse.
     - ``mask``
   * - an ERASE_MASK write and a clearing read of the same stream's counter,
       in either order
     - The read returns the count before its edge. The counter counts exactly
       the flags seen at ``out_erasure``, so the flags of words that leave
       with the old mask after the write are still counted, and the stream
       adds nothing once its words leave with the new mask. A read that follows the write's acknowledge returns
       every flag up to its edge, and a second read returns 0 if the bit
       stays set. The sum rule under Counting holds with masked streams.
     - ``mask``
   * - a request and the start of a core reset
     - A request served at ``k + 2`` or earlier stands, and the reset clears
       at ``k + 3`` the THRESHOLD, ERASE_MASK or counter that it wrote. A
       request not yet served waits and is served once, as Core reset alone
       gives. An acknowledge already given stays high until ``csr_req``
       falls, with ``csr_rdata`` unchanged.
     - ``core_reset_csr``, ``mask``
   * - an ERASE_MASK write in the first cycle that the core serves after a
       core reset
     - ERASE_MASK reads 0 from ``k + 3`` until the write is served, once, as
       Core reset alone gives. The write then stands. A write that waited
       through the reset is served before the first word accepted after the
       reset reaches the column register, so every such word takes the new
       mask.
     - ``mask``
   * - input words and a register request in the first cycles after a core
       reset
     - The input port ignores ``in_valid`` up to ``e0 + 4`` and takes the
       word at ``e0 + 5``. A request raised as ``rst_n`` rises, or in the
       next reg_clk cycle, is served once, as Core reset alone gives.
     - ``core_reset``
   * - a request raised and dropped while ``reg_rst_n`` is low
     - Nothing is served, and ``csr_ack`` and ``csr_rdata`` stay 0.
     - ``reg_reset``
   * - ``reg_rst_n`` falls during a request that the host then drops
     - The request is served as given or not at all, and once at most.
       ``csr_ack`` rises for it only at the first reg_clk edge after the
       fall (in silicon the first or second), if at all, with ``csr_rdata``
       valid. A clearing read served
       before the reset and not acknowledged loses the count that it read.
     - ``reg_reset`` (``reg_reset_write`` in release 1.0.1's bench), and
       ``make reset-skew`` with skew on the port's clears
   * - ``reg_rst_n`` falls during an ERASE_MASK write
     - If the host drops the request, the write is served as given or not
       at all, as for any write. If it is served, that is at the second clk
       edge after ``reg_rst_n`` falls or earlier (in silicon the third, since
       the register behind the port's reset synchronizer can see the fall one
       edge late), so from the fifth (sixth) clk edge after the fall the flags
       follow the value that ERASE_MASK then holds. A write that the host
       holds through the reset and that was not served before it is served
       after it, as described under the register port reset, and the flags
       switch three edges after that service. A write served twice changes
       nothing the second time.
       ``reg_rst_n`` never clears ERASE_MASK.
     - ``mask``
   * - ``reg_rst_n`` falls during a request that the host holds through it
     - The port takes the request again at ``f0 + 3`` and serves and
       acknowledges it once more, as described under the register port
       reset.
     - ``reg_reset``
   * - a request raised as ``reg_rst_n`` rises or in the three reg_clk
       cycles after ``f0``
     - It is sampled first at ``f0 + 3`` and served once, provided the core
       reset has ended.
     - ``reg_reset``
   * - both resets during a request
     - Each reset acts as it does alone.
     - ``both_resets``
   * - input and transit words while either reset is low
     - ``reg_rst_n`` leaves the datapath and the transit pipeline alone.
       ``rst_n`` discards the words in flight and leaves the transit
       pipeline alone.
     - ``reg_reset``, ``core_reset``, ``both_resets``

Scan
----

In shift mode (``scan_en`` high) both clocks run at 10 ns and every chain
shifts one bit per rising edge of its clock. Chains ``2s`` and ``2s+1`` are
tile ``s``'s, chains 32 to 34 hold the top's core flip-flops, and chain 35
holds the reg_clk flip-flops. The kit's scan flip-flop has only an inverting
output, so a chain may invert. Each chain's length and polarity are given by
the layout's scan chain report. ``scan_en`` also enables every clock gate.
In function ``scan_en`` must be 0 and ``scan_in`` is ignored. After shift
mode both resets must be applied, as at power-up, before the block is used
in function.
