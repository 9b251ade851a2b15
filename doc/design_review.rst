Design review
=============

The plan was reviewed before design work by readers who had no part in it and
were given only the customer's requirements and the plan. Each finding came
with a failing case. The table keeps the result in our terms, with the fix
that went into the specification and the bench run, assertion or flow run
that shows it fixed. Bench runs are named by their plusargs, as design.json
lists them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Valid bits behind their own clock gates. With in_valid 1, 0, 1 a stage
       gated by the valid it holds loads the idle 0 and never clocks again;
       gated by the arriving valid with the valid flop inside, stage 2 loads
       word A twice and the trellis takes a step pair that was never sent.
     - high
     - The valid bits run in a free-running shift register that only the
       reset clears. Stage k's data registers are enabled by the valid of the
       word arriving at stage k.
     - Bench runs ``test=idle`` (idle words at every position of the window
       and in runs) and ``test=workload``, compared word for word with the
       model, with the check that valid words in equal valid words out, in
       order.
   * - R2
     - Latency unbounded by idle words. Holding the tiles on idle words made
       a word leave only when the eighth later valid word came: 133 valid
       words and 7 idle words gave 25 cycles, over 24, and the last words of
       a burst stayed inside until traffic resumed.
     - high
     - First fix: the store advanced every cycle, with an empty column on
       each idle word, so latency was fixed at 10 + D cycles. R13 replaced
       it: the store holds on idle words, and a word waits at most 6 holds,
       so latency is 10 + D to 16 + D cycles (22 to 28 at 24 steps).
     - ``test=idle`` stops the stream and checks that the last word leaves
       within the bound. ``test=workload`` reports the largest latency it
       measures (the ``latency_at_planned_depth`` goal).
   * - R3
     - The register port served a request while its own domain was in reset.
       With reg_rst_n low, a raised csr_req for a read of ERASURES(5) crossed
       into clk and cleared the count.
     - high
     - csr_req is registered on reg_clk in a flop that the register-port
       reset clears, and that flop crosses, not the pin.
     - ``test=reg_reset``: reg_rst_n alone with a read and a write raised
       during it; no counter is cleared and no write applied. ``test=both_resets``
       at minimum length.
   * - R4
     - A core reset withdrew an acknowledge and served a request twice. A
       read acknowledged with csr_req still held lost csr_ack when rst_n
       cleared done, and was served again afterwards with other data.
     - medium
     - The core side of the handshake is cleared only by the register-port
       reset synchronized into clk. The core reset only keeps a new request
       from starting.
     - ``test=core_reset_csr``: rst_n asserted in each clk cycle of a read with
       csr_req held; exactly one acknowledge per request and csr_rdata stable
       under it.
   * - R5
     - The output select was not tied to one word. The oldest column was read
       one word late, and the best state came from metrics that had moved on
       to the next word on back-to-back words but not across an idle word.
     - medium
     - The best-state index is registered with the exchange under the same
       enable, and the specification gives one rule for the column and row
       that are read.
     - ``test=idle`` and ``test=workload``, compared with the model with idle
       words at each position of the window.
   * - R6
     - Erasures were flagged and counted on idle words. With THRESHOLD 4 the
       zeroed reliability of an idle word raised all 32 flags.
     - medium
     - out_erasure is out_valid and (reliability below THRESHOLD), and the
       counters add only flags of valid words.
     - ``test=registers`` with THRESHOLD above zero and idle words, flags and
       counters checked against the model.
   * - R7
     - The spine was over its track count at the west end: 40 um held about
       676 tracks on M4 and M6 against 769 input wires.
     - medium
     - A 52 um spine (about 870 tracks with straps), the transit bus on M6
       over the north row, and the input slices of columns 4 to 7 over the
       south row if the first global route still overflows.
     - The first global route of ``decoder_top``, with its congestion map
       and the west cut recomputed with the straps drawn, in runs/.
   * - R8
     - The transit bus was planned on M7, which is vertical in this kit.
     - low
     - The transit bus runs on M6 over the north row, with M7 only for its
       drops to stages A and B.
     - The top's global route and the floorplan check of routing layers in
       CI.
   * - R9
     - A 32-bit erasure counter cannot reach saturation in a bench run, so a
       wrapping counter would pass every test.
     - low
     - A write to ERASURES(s) loads the count, and the interface
       specification gives the outcome when a write or a clearing read meets
       an increment.
     - ``test=registers`` loads 0xFFFF_FFFD, drives erasures across
       saturation and reads.
   * - R10
     - The survivor sizing used too few cells per column, so the sizing step
       would overshoot.
     - low
     - About 1,050 cells a column with five-input selects. The depth stays a
       customer choice within 12 to 24 steps.
     - The first synthesis counts in runs/.

Second review
-------------

A second reading of the plan against the requirements, again without
running anything, gave three more cases. Each was checked on the design with
a directed bench run before anything was changed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R11
     - The add-compare-select margin judges the older coded bits that the
       candidates differ in, but was stored only with the current word. Two
       paths that differ only in the coded bit of one step and tie two words
       later left that step at its earlier reliability (4, say), so a
       THRESHOLD of 4 did not erase a coin toss.
     - high
     - Each exchange also lowers the reliabilities of columns 1 and 2 of the
       new row (the two previous words) to the margin of the decision. This
       covers the shortest error events. It is defined in the specification
       and the model. R14 found the positions wrong after empty-column shifts
       and replaced them by the two most recent tagged columns.
     - ``test=reliability`` builds the tie and checks that the early steps
       come out with reliability 0 and are erased at THRESHOLD 4.
   * - R12
     - A register-port reset during a write, with a host that clears its
       outputs on the same reset, could let the core decode a half-cleared
       address (0x44 read as 0x04) and write THRESHOLD = 0 while the core
       itself is not reset.
     - medium
     - None needed in the design: direction, address and data are taken into
       reg_clk registers when the request is accepted, and the reset does
       not clear them, so a write is served as requested or not at all. The
       interface specification now says so.
     - ``test=reg_reset`` (``test=reg_reset_write`` in release 1.0.1's
       bench) asserts reg_rst_n in each cycle of a write
       while the host clears its outputs skewed, and checks that only the
       addressed register can change.
   * - R13
     - Shifting the survivor store on every idle word removes decision depth
       at gaps: after 152 valid and 8 idle words (exactly 19 in 20) the last
       word before the gap was decided on 6 later steps instead of 22, and
       the smallest allowed depth of 12 steps gave 10 with evenly spread
       idle words.
     - high
     - The store holds on idle words behind its own clock gate. A column
       counts the holds it has waited, and only when an idle word meets a
       stored word that has waited 6 holds does the store shift in an empty
       column. Latency stays within the bound (28 cycles at 24 steps), and
       the word before such a gap keeps 18 later steps.
     - ``test=gap`` checks the latency of every word and its decision depth
       from the port timing alone, and compares with the model.

Review of the changes
---------------------

The changes for R11 and R13 were read again against the specification. One
more case came out, and a directed bench run showed it on the design before
anything was changed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R14
     - The lowering of R11 went by position, and R13's empty-column shifts
       move the older words away from columns 1 and 2. At 24 steps and
       THRESHOLD 4, let word A be the last of 152 valid words, followed by 8
       idle words: six holds, then two shifts put A in column 2. Word B
       arrives, and two paths that differ only in A's coded bit meet after B
       and tie. The exchange lowered columns 1 and 2 of the new row, both
       untagged, while A lay in column 3 and the word before it in column 4,
       so A left with reliability 4 and was not erased. With 7 idle words the
       word before A was missed instead. The model lowered by position too,
       so the bench agreed with the design. The specification also said that
       a THRESHOLD of 4 or less erases the lowered steps, which is wrong for
       THRESHOLD 0.
     - high
     - Each exchange lowers the two tagged columns of the new row nearest to
       column 0, found from the tags, in the specification, the model and the
       tile. The tile keeps the reliabilities in a store of their own that
       moves only with exchanges, so those two words always sit at its ranks
       1 and 2, and the output select reads the oldest word at its rank,
       given by a register that counts the tagged columns. Taking the margin
       after selecting the winner's compare differences pays for the read,
       so the tile synthesizes to 19,648 cells against 19,657 before. The
       specification now states that a word which has left the store before
       the next valid word cannot be lowered, and that THRESHOLD 0 erases
       nothing.
     - ``test=reliability`` builds the tie with 0 and 1 idle words between A
       and B and with gaps of 7, 8 and more idle words, up to gaps after
       which A has left the store, and checks which words come out with
       reliability 0 and erased at THRESHOLD 4 and which are kept. On the
       design before the change it misses the word before A at 7 idle words
       and both words at 8 and more.

ECO 1: erasure mask
-------------------

The change that adds ERASE_MASK (the specification's section on ECO 1) was
reviewed the same way, by a reader who had no part in it and was given the
requirements, the change as requested, the interface's new text and the RTL
change, with the first ECO script's edit run to read. The cases were worked
through the RTL in scratch simulations of both releases, and no timing was
run on the routed top for the review.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The first ECO script gave each new register the clock net, scan
       enable and chain place of the nearest scan flip-flop, and took a
       flip-flop for a reg_clk one only if its clock pin sat on the reg_clk
       port's net, which after the clock tree none does. ERASE_MASK bit 1 and
       stream 3's mask copy went onto reg_clk leaves and chain 35, and bits 7
       and 15 onto the transit stage's clock tap. A write of 0x0002 then set
       bit 1 only when a reg_clk edge fell inside the one-cycle service, and
       stream 3 switched up to five words late through an unsynchronized
       crossing. Timing and the scan shift check would pass.
     - high
     - Each new register stands with the register whose job it shares (a
       stream's mask copy with that stream's THRESHOLD copy, an ERASE_MASK
       bit with THRESHOLD) and takes its place, fence, clock net, scan
       enable and chain position. The script traces each new clock pin back
       to its port and stops if it is not clk, or if a clk register would
       enter chain 35.
     - The ECO's sign-off run (equiv, crossings) and its scan shift check,
       runs/20_eco1.rst.
   * - E2
     - The released bench wrote 0xFFFF_FFFF to 0x08 as an unmapped address
       and expected 0 back, so on the patched RTL ``test=registers`` masked
       every stream and failed. A bench that expects ID version 2 fails on
       release 1.0.1 at the ID read alone, so a failing ``test=mask`` there
       would show nothing about the mask. A host of release 1.0.1 may have
       written 0x08, which release 1.1 takes as a mask.
     - medium
     - The bench's unmapped addresses leave out 0x08 and take 0x09 to 0x0B.
       A wrong ID prefix fails on a line of its own while the depth is read
       from the low byte, so a run on release 1.0.1 goes on to the mask
       checks. The interface says what release 1.0.1 does at 0x08.
     - ``test=registers`` and ``test=mask``. ``test=mask`` on the release
       1.0.1 RTL fails with 14,643 mismatches, the first after the ID on
       reads of ERASE_MASK after a write (runs/20_eco1.rst).
   * - E3
     - The row for a register port reset during an ERASE_MASK write said the
       flags follow the register's value from the fourth clk edge after the
       fall. With a write that the host holds through the reset and that was
       not served before it, the write is served after the reset, and 35
       words in between carried the old mask while a later read gives the
       new one.
     - medium
     - The row now separates a dropped request (served at the first edge
       after the fall or earlier, or not at all) from a held one (served
       again after the reset, with the flags switching three edges after
       that service).
     - ``test=mask``, with the host dropping and with the host holding the
       request through the reset.
   * - E4
     - The row's "first clk edge after the fall" holds exactly only in
       simulation: the request synchronizer's clear can miss one edge in
       silicon, and the write is then served an edge later.
     - low
     - The row gives both edges (first, or second in silicon; fourth, or
       fifth).
     - Wording. The bench keeps the simulation's edge.
   * - E5
     - The switching edges ``s + 2``, ``s + 3`` and ``s + 4`` cannot be seen
       at the ports, since the service edge cannot. A design without the mask
       copy, or with one register more, switches within the window that a
       ports-only check allows.
     - low
     - None at the ports, since the bench may not reach inside the design.
       The bench checks that every switch is three edges after some service
       edge in the window and prints where the switches fell: in all 19
       switches of ``test=mask`` the service edge was the second after the
       first clk edge to sample the request, which is the synchronizer's
       depth, so each switch fell where the specification puts it.
     - ``test=mask`` (its printed switch offsets). The edges themselves rest
       on the RTL and this review.
   * - E6
     - The ERASE_MASK text said a set bit clears the flags without the three
       edges after the write, and did not say what release 1.0.1 does at
       0x08.
     - low
     - Both are stated in the interface's ERASE_MASK section.
     - Wording.

Register port reset
-------------------

The change that registers the register port's two reset synchronizer outputs
before they reach any clear (the specification's section on resets) was
reviewed the same way, by a reader who had no part in it and was given the
requirements, the plan, the RTL change, the interface's new text, the
constraints and the reset skew bench. The cases were worked through the
register port's RTL in scratch zero-delay simulations. No timing was run
for the review.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - With the host side's clear one reg_clk edge later, an ID read or a
       clearing read of a counter whose ``csr_ack`` was due at edge ``r``,
       with ``reg_rst_n`` falling 1.35 ns or more before ``r``, had
       ``read_hold`` cleared on clk before ``r``. The port still ran at
       ``r`` and raised ``csr_ack`` with ``csr_rdata`` 0, and a clearing
       read lost its count. In the review's simulation 74 of 100 fall times
       across the cycle before ``r`` gave an acknowledge with 0.
     - high
     - ``read_hold`` has no reset. ``csr_rdata``, which the reset clears,
       takes it only after a service has loaded it. The interface's reset
       table no longer lists it.
     - ``make reset-skew``, whose ID and counter read cases place the fall
       at 55 times across that cycle. The register port of commit 49e0842,
       before this fix, fails it with 144 mismatches.
   * - P2
     - The reset skew bench placed every fall within 50 ps of an edge, and
       on the mended port its skew model never acts, so it would have
       passed the port of P1. It did not model the new register resolving
       the asynchronous set one edge late.
     - medium
     - The falls sweep the whole clk and reg_clk cycle before the edge, and
       a second pass holds each synchronizer's output at 0 until just after
       the first edge within 60 ps of the fall. The specification says that
       the skew model does not act on the mended port.
     - ``make reset-skew`` (320 cases).
   * - P3
     - Under Both resets the text gave the one-edge-late register at the
       start of a reset as the reason for the 5 reg_clk edges that a sender
       waits after ``reg_rst_n`` rises, which the release does not pass.
     - low
     - The text gives the extra register on the release path as the reason.
     - Wording.
