======================================
Sunstone-OPP parser specification
======================================

1. Design
=========

Sunstone-OPP is the optimal parser of one slice of a Zstandard compression
accelerator. The match finder sends one transfer per input position with the
literal byte and up to four match candidates. The parser keeps the three
cheapest ways of reaching every position (its arrivals), each with its own
literal run and three repeat offsets, and finds the cheapest parse of every
segment of 256 positions by forward pricing and a backtrace. The parse leaves
as a stream of sequences. Ports, transfer formats and registers are in the
Sunstone-OPP slice interface.

The parser core ``u_core`` (module ``opp_core``) is on the switchable rail
VDD_OPT. The register ring, the port registers, the isolation clamps, the
power sequencer and the 544-bit inter-slice bus pipeline are on VDD and work
in either rail state.

.. table:: Main figures

   ============================== =============================================
   Item                           Value
   ============================== =============================================
   Arrivals per position (K)      3
   Segment                        256 positions
   Core clock                     1.1 GHz (909 ps) at SS, 0.63 V, 100 C
   Throughput                     one cycle per offered lane, at least one per position
   SRAM macros                    13 (8 x 64x256, 2 x 256x128, 2 x 256x32, 1 x 128x64)
   Technology                     ASAP7, signals on M1 to M7, grids on M8 and M9
   ============================== =============================================

2. Function
===========

2.1 Arrivals
------------

An arrival is a way of reaching a position. The list of a position holds K = 3
arrival records, sorted by rank (section 2.4), with invalid records last.

.. table:: Arrival record, 128 bits

   ========= ========= =============================================================
   Bits      Field     Meaning
   ========= ========= =============================================================
   0         valid     the record holds an arrival
   24:1      cost      cost from the segment start, in 1/256 bit
   42:25     litrun    literals since the last match, saturating at 262,143
   63:43     rep0      most recent offset
   84:64     rep1      second offset
   105:85    rep2      third offset
   113:106   mlen      length of the match that ends here, 0 if reached by a literal
   115:114   link      match: index of the source arrival; literal: index of the
                       arrival at the position where the literal run began (0 to 2)
   127:116   --        zero
   ========= ========= =============================================================

The first position of a block has one valid arrival: cost 0, litrun 0, repeat
offsets 1, 4 and 8, mlen 0 and link 0. Its other two records are invalid.

2.2 Prices
----------

Prices come from the active buffer (Sunstone-OPP slice interface, section 4.3).
The codes are those of the Zstandard format (RFC 8878, section 3.1.1.3.2.1.1,
literals length and match length codes, and section 3.1.1.3.2.1.2, offset
codes) and are restated here for the parser's ranges.

.. table:: Literal length code ``llcode(n)`` and extra bits ``llbits``

   ============================= ===================== ==========
   n                             llcode                llbits
   ============================= ===================== ==========
   0 to 15                       n                     0
   16 to 17, 18 to 19            16, 17                1
   20 to 21, 22 to 23            18, 19                1
   24 to 27, 28 to 31            20, 21                2
   32 to 39, 40 to 47            22, 23                3
   48 to 63                      24                    4
   64 and above                  min(hb(n) + 19, 35)   see below
   ============================= ===================== ==========

``hb(x)`` is the index of the highest set bit of ``x``. ``llbits`` for codes
25 to 35 is 6, 7, 8, 9, 10, 11, 12, 13, 14, 15 and 16.

.. table:: Match length code ``mlcode(m)``, m = length - 3, and extra bits ``mlbits``

   ============================= ===================== ==========
   m                             mlcode                mlbits
   ============================= ===================== ==========
   0 to 31                       m                     0
   32 to 33, 34 to 35            32, 33                1
   36 to 37, 38 to 39            34, 35                1
   40 to 43, 44 to 47            36, 37                2
   48 to 55, 56 to 63            38, 39                3
   64 to 79, 80 to 95            40, 41                4
   96 to 127                     42                    5
   128 to 252                    43                    7
   ============================= ===================== ==========

The offset code of an offset value ``ob`` is ``hb(ob)``, with ``hb(ob)`` extra
bits, which gives codes 0 to 21.

The price of each element is its table entry plus 256 for each extra bit:

* ``LLP(n) = LLT[llcode(n)] + 256 * llbits(llcode(n))``
* ``MLP(len) = MLT[mlcode(len - 3)] + 256 * mlbits(mlcode(len - 3))``
* ``OFP(ob) = OFT[hb(ob)] + 256 * hb(ob)``

2.3 Pricing
-----------

A match candidate (offset O, length L after clamping) at position p gives three
new arrivals at target ``t = p + L``, one from each arrival ``a`` of position
p, at index ``i`` of its list:

#. The offset value ``ob`` and the new repeat offsets follow the repeat
   offsets of RFC 8878, section 3.1.1.5, in the table below. The first row
   that matches both ``a.litrun`` and O applies.
#. ``cost = a.cost + LLP(a.litrun) + MLP(L) + OFP(ob)``, litrun 0, mlen L,
   link i.

The repeat codes depend on whether the match follows a literal run. After a
run of 0, which includes the first position of a block, ``a.rep0`` has no
repeat code and is sent as a new offset.

.. table:: Offset value and new repeat offsets of a match with offset O

   ================ ==================== ======== =====================
   ``a.litrun``     O                    ``ob``   new (rep0, rep1, rep2)
   ================ ==================== ======== =====================
   1 and above      ``a.rep0``           1        (rep0, rep1, rep2)
   1 and above      ``a.rep1``           2        (rep1, rep0, rep2)
   1 and above      ``a.rep2``           3        (rep2, rep0, rep1)
   0                ``a.rep1``           1        (rep1, rep0, rep2)
   0                ``a.rep2``           2        (rep2, rep0, rep1)
   0                ``a.rep0 - 1``       3        (O, rep0, rep1)
   any              any other            O + 3    (O, rep0, rep1)
   ================ ==================== ======== =====================

The literal step of position p gives three new arrivals at p + 1, one from each
arrival ``a`` at index i: ``cost = a.cost + LITP[byte(p)]``, litrun
``a.litrun + 1`` (saturating), the same repeat offsets, mlen 0, and link i if
``a.mlen`` is not 0, else ``a.link``.

An invalid source arrival gives an invalid new arrival, whose other fields are
don't-care. The literal length price is charged when a match closes the run,
so trailing literals at a block end carry no literal length price.

Costs never wrap. Within one segment the cost of any arrival is below
256 x 65,535 < 2^24, because a literal costs at most 65,535 and a match at
most 8,191 + 5,887 + 9,471 = 23,549 for at least three positions.

2.4 Merge
---------

A merge takes the three records of a stored list and three new records, and
keeps the three that rank first, in rank order (top 3 of 6). Records are
ranked by three keys in turn: valid before invalid, lower cost first, and
lower slot first, where the stored records are slots 0 to 2 and the new
records slots 3 to 5. The order is strict, so the result does not depend on
how the network is built.

2.5 Order of updates
--------------------

The parse is defined by applying updates in this order. For each position p
in turn, each offered lane that survives intake (interface, section 2), in lane
order, merges its three new arrivals into the list of its target. Then the
literal step merges its three new arrivals into the list of p + 1. The lanes of
p target p + 3 or later, so their order against the literal step does not
matter. A list is final once the literal step into it is done, and only a
final list is used as a source.

2.6 Segments and blocks
-----------------------

A segment starts at a position S and ends at E = S + 256, or at the position
after a transfer marked last, whichever comes first. The targets of a
segment's lanes are clamped to S + 256. A transfer marked last closes its
block and its segment at once, so its lanes are all dropped (their targets
pass E).

When the literal step makes the list of E final, the segment closes:

#. The list of E is written to the trace store, and the backtrace of the
   segment starts from its first arrival (section 2.7).
#. If E ends a block, the next segment starts a block (section 2.1), and every
   list beyond E that a match had reached is discarded.
#. Otherwise the next segment starts at E with the first arrival of E alone,
   its cost set to 0 and every other field kept, and two invalid records.

2.7 Backtrace
-------------

Each position p of a segment from S + 1 to E has one 128-bit trace word of
three 32-bit entries, entry i for arrival i of the final list at bits
32i + 31 to 32i, written at trace address ``(p - S) mod 256`` of the
segment's trace store. Bits 127:96 of the word are written 0.

.. table:: Trace entry, 32 bits

   ========= ========= =============================================================
   Bits      Field     Match arrival (mlen not 0)
   ========= ========= =============================================================
   31        kind      1
   30:23     mlen      match length
   22:21     link      index of the source arrival
   20:0      offset    the match offset (the arrival's rep0)
   ========= ========= =============================================================

.. table:: Trace entry of a literal arrival

   ========= ========= =============================================================
   Bits      Field     Literal arrival (mlen 0)
   ========= ========= =============================================================
   31        kind      0
   30:20     --        zero
   19:18     link      index of the arrival at the start of the run
   17:0      litrun    the arrival's literal run
   ========= ========= =============================================================

Entries of invalid arrivals are zero. The walk starts at position E with index
0 and works back towards S. ``R0`` is the literal run of the arrival at S.

#. At E, a literal entry (run R, link j) gives a literal-only sequence (R, 0, 0)
   if E ends a block, and nothing otherwise. The walk goes to position E - R
   with index j, and stops if that is at or before S.
#. At a match entry (length L, link j, offset O) at position q, the match
   starts at m = q - L. If m is S, the sequence is (R0, L, O) and the walk
   stops. Otherwise the entry of m at index j is read. If it is a literal entry
   (run R, link j2), the sequence is (R, L, O), and the walk goes to m - R with
   index j2, stopping if that is at or before S. If it is a match entry, the
   sequence is (0, L, O), and the walk continues at m with index j.

The walk finds the sequences of the segment in reverse order. They are pushed
on the sequence stack and leave in forward order. The last sequence of a block
carries ``last``. A segment that is not a block end and holds only literals
gives no sequence, and its literals leave with the next sequence of the block.

3. Implementation
=================

3.1 Units
---------

.. table:: Units of the core, in data-flow order

   ========================== ======================= =========================================== =================================================
   Unit                       Module                  Macros                                      Job
   ========================== ======================= =========================================== =================================================
   candidate intake           ``opp_intake``          none                                        skid buffer, lane checks, clamp to E, one lane a cycle
   expansion and pricing      ``opp_pricing``         2 x fakeram7_256x32 (literal prices)        repeat match, code prices, three new arrivals per lane,
                                                                                                  literal step
   top-k insertion network    ``opp_merge``           none                                        top 3 of 6 records in one cycle (target and literal)
   arrival banks              ``opp_arrival_store``   8 x fakeram7_64x256                         location table, renaming, near window, forwarding
   backtrace                  ``opp_backtrace``       2 x fakeram_256x128 (trace), 1 x            walk, sequence stack, sequence output
                                                      fakeram7_128x64 (sequence stack)
   ========================== ======================= =========================================== =================================================

The always-on logic is ``opp_aon`` (ring node, sequencer, port registers,
clamps and both handshake ends) and ``opp_bus_pipe`` (two flop stages on 544
bits). SRAMs are instantiated only in ``opp_sram_*`` wrappers, clock gates only
in ``opp_clock_gate`` (ICGx2_ASAP7_75t_R), synchronizers only in ``opp_sync``,
and clamps only in ``opp_clamp`` (AND2x2_ASAP7_75t_R). Registers in the core
have synchronous resets, because no ASAP7 scan flop has an asynchronous reset.

3.2 Forward pipeline
--------------------

Each lane passes four stages, one cycle each.

.. table:: Forward pipeline

   ===== ============ =======================================================================
   Stage Name         Work
   ===== ============ =======================================================================
   I     intake       lane checks, clamp, target, ``MLP(L)`` and the new-offset price,
                      location lookup of the target, one fill request for each group
   S0    issue        bank read of the target and of up to two fills; pricing of the three
                      new arrivals from the source list; literal step of the position's
                      last lane
   S1    merge        top 3 of the stored list and the three new arrivals
   S2    write-back   the merged list goes to a free row of a group that no read uses
   ===== ============ =======================================================================

The source list of the current position p is held in a register. In the last
cycle of p (the cycle of its last lane, or its only cycle when it has no lane)
the literal merge combines the three literal steps of p with the window list
of p + 1 and loads the result, the final list of p + 1, into the source
register. The same cycle writes the trace word of p + 1. This literal merge is
the second one-cycle loop of the design. The three literal steps add one price
to every record, so they stay in rank order, and the literal merge compares
``a.cost + price`` against ``b.cost`` with a three-input carry-save compare.

The target merge is the first one-cycle loop. The stored list of a merge in S1
comes from, in order of priority:

#. the merge result of the previous cycle, if it has the same target;
#. the list written back in the previous cycle, if it has the same target
   (its read in S0 saw the old row);
#. the near window entry, if the target is in the window and filled;
#. the bank read data, if the target was stored in a bank;
#. an empty list (three invalid records), if the target was untouched.

The selects are decoded in S0 and registered, so S1 has one AND-OR level in
front of the merge network. The valid bit and cost of every stored record
pass a select of their own, so the rank compares start before the rest of
the record has arrived.

Every choice that decides a bank access is made a cycle ahead from
registers, because an SRAM input must settle about 105 ps before the
register clock edge (section 4.1). The location lookup of a lane is done in
I. It is forwarded, in order of priority, from the write-back of the same
cycle, from the location written back in the cycle before (the table entry
is written one cycle after its write-back), and from the table. Code prices
are held as the price of the code plus 256 times its extra bits, so a price
is one table read and one add, and a table write takes effect one cycle
after its command.

3.3 Arrival store
-----------------

A position list occupies one row of a group. A group is two banks at the same
row. A record is stored as its bits 115:0. The even bank holds arrivals 0
and 1 in its bits 231:0, and the odd bank holds arrival 2 in its bits 115:0
with bits 255:116 written 0. The eight banks form four groups of 64 rows.
Banks 0, 2, 4 and 6 stand in the west field and banks 1, 3, 5 and 7 in the
east field.

A location table of 256 entries, one for each ring position (position mod
256), holds ``touched``, group and row. Each group has a 64-bit free-row map
and a free count. The rules are:

#. A write-back goes to the lowest free row of the group with the most free
   rows in the cycle before, among the groups that have a free row and that
   no read uses in that cycle. Ties go to the lower group number. The old row
   of the list is freed in the same cycle. The table entry is written one
   cycle later.
#. When a list moves into the near window, its row is freed and its table
   entry is marked untouched.
#. When a block closes, every table entry and window entry beyond E is
   cleared and its row freed. Updates of the closed block still in flight are
   dropped by a block tag that each stage carries.
#. A write-back is planned a cycle ahead. When fewer than two groups hold a
   free row, S0 holds its lane for one cycle (a stall), so a write-back never
   lacks a row in a group that no read of its cycle uses.

The segment clamp bounds the lists ahead of the source at relative position r
to min(256 - r, 5r + 1), which leaves at least 42 of the 256 rows free. The
stall of rule 4 is kept because a free row in an allowed group is not proved
for every order of frees. With two groups free of reads in every cycle (one
target read, one window fill) and rows taken from the group with the most
free rows, no test has reached it.

3.4 Near window
---------------

The near window holds the lists of positions p + 1 to p + N, N = 4, in four
slots addressed by position mod 4. Each slot is empty (untouched), pending (its
list is still in a bank), or filled. A lane whose target is a filled or empty
slot merges there in S1 without a bank access, and the result is written back
into the slot at the end of S1. A lane whose target is a pending slot takes the
bank path.

When the source advances to p + 1, the slot of p + 1 is released and takes
position p + N + 1: empty if untouched, else pending, already being filled,
or filled by a lead read. Fills are requested a cycle ahead, one for each
group. In I each group requests the first of these that needs a fill: the
pending slots p + 1 to p + 4, then p + 5, which enters the window at the
next step, then p + 6, which enters at the step after a step in this cycle,
then p + 7, the lead read. A candidate is passed over while a lane in I, S0
or S1 targets it, while its own fill is in progress, or while S2 writes it,
and p + 5 is passed over while a lead read of it is being captured. In S0 a
request stands only if its slot is still pending, for an entering position
only if it is still touched, and for a lead read only if the source stepped
in the cycle before and the list, now p + 6, is still touched. The two
highest-ranked requests whose groups the lane's read does not use are read.
A fill gives way to a write-back. The list of p + 1 must be filled before
the literal merge of p; if it is not, S0 stalls, and the fill takes up to two
cycles.

A lead read is dropped when its own cycle does not step. Otherwise its data
is captured at the next step, on the edge that releases the slot, so the
list enters the window filled, its row is freed and its table entry is
marked untouched on that edge. The capture is dropped, and row and entry
stay as they are, when that cycle does not step or when the lane in S0
targets the same list, since that lane has read the row and frees it at its
own write-back. No other write meets the slot on that edge. Lanes in S1 and
S2 then target p + 2 or beyond, and every lane that could write the list in
S2 before the capture was in I, S0 or S1 when the read was planned. The
entry of p + 6 is held in a register, kept current with the write-back of
each cycle, and the table is read for p + 7.

With one lane a position, a list can be read in four cycles only (S0 source
at x - 6 to x - 3), because its slot is held by x - 4 until the step from
x - 5. The first of them is open only to a list that is the only candidate
of its group, that no lane in I, S0 or S1 targets, and whose neighbours
carry one lane each. Otherwise the list has the three later cycles. A fill
is therefore lost when the target reads of its read cycles all use its
group, and with every target in one group every list of that group stalls,
about one stall in four positions, however deep the window, since a group
is single-port. The bench's ``mixed`` and ``adversarial`` runs
measure this case (design review, section 4). With two or more lanes a
position, a list has twice as many read cycles or more, and the workload does not
stall.

3.5 Backtrace and sequence stack
--------------------------------

The two trace stores alternate by segment. The forward pass writes one while
the backtrace walks the other. When a segment closes and the other store is
still being walked, the forward pass waits at E. The walk reads one trace
entry a cycle: the read address of the next step is formed from the SRAM's
read data in the same cycle. A walk takes at most one step per sequence and
one per literal run, at most 172 reads for 86 sequences, and frees its trace
store when it ends. The stack (128 entries) then pops the sequences in forward
order to the sequence port register, one per cycle while the link is ready. The
next walk starts once the stack is empty. Each store has its own close slot,
so a close of one store may wait while the other store's walk or the stack's
pops run, and walks keep the order of their closes. A stack write takes
place one cycle after its push, so a walk ends with one cycle before the
first pop. The forward pass sees the other store's busy flag one cycle late
and may wait one extra cycle at E. A segment with 64 sequences of one
literal and one 3-byte match takes 128 walk steps, one cycle and 64 pops,
193 cycles in all, against 256 cycles of the forward pass.

3.6 Size
--------

The slice is sized at 77,178 cells after synthesis and 87,137 placed cells
after the clock tree (run r13, K = 3). The estimate of about 52,000 placed
cells was made before the arrival store was designed, and K = 3 is the value
of the sizing parameter nearest to it. The size ceiling of the specification
is 104,000 cells. The table gives the synthesized cells by unit.

.. table:: Synthesized cells by unit (run r13)

   ============================================ ===========
   Unit                                         Cells
   ============================================ ===========
   arrival store (``u_store``)                  36,479
   pricing with code-price tables               19,280
   merge networks (target and literal)          8,103
   intake                                       3,500
   backtrace                                    2,208
   core control, source and trace registers     2,609
   always-on logic and bus pipeline             4,999
   total                                        77,178
   ============================================ ===========

The arrival store is the largest unit, because every access moves whole
lists of 348 bits. The near window selects a list for each of its four
slots from the four groups, the forwarding paths carry the merge result to
the window, the held list and the write-back, and the bank writes select
each record. The location table holds 2,304 flops and two 256-entry read
selects. The pricing unit holds the double-buffered code-price tables
(2,726 flops) and their read selects. The K = 4 design placed 93,647 logic
cells before the clock tree (run r03).

4. Clocks, resets and power
===========================

4.1 Clocks
----------

.. table:: Clocks

   ========== ========= ============================================================
   Clock      Period    Reaches
   ========== ========= ============================================================
   clk        909 ps    always-on logic directly, ``u_core`` through one clock gate
   ring_clk   10 ns     the ring node and the ring ends of both channels
   ========== ========= ============================================================

The two clocks are asynchronous. The clock gate of ``u_core`` stands in the bus
column and is opened by the sequencer, or by ``scan_en``. The SRAM clock pins
hang on their own branch of the tree, which leads the register clock by 90 to
120 ps at SS with at most 20 ps of spread between macros, so the bank read
gains the lead and the SRAM input hold of 50 ps is met at FF without delay
cells.

4.2 Crossings
-------------

Ring-to-core commands and core-to-ring status cross by four-phase level
handshakes whose idle state is 0 on both sides. Both ends of each channel are
in ``opp_aon``: ``opp_sync`` brings each request and acknowledge across, and
the payload registers are loaded only under a synchronized request. The core
sees a command request as a level on ``clk`` and drives a clamped
acknowledge. Commands are idempotent (a write, a select of buffer 0 or 1, a
clear), so a core reset in mid-handshake can at most repeat the last command.
A command held, waiting or in progress when the core reset acts is carried
out after the power-up that follows.
The status channel sends a new word only when the status bits change.

``pwr_req``, ``rst_n`` and ``ring_rst_n`` are asynchronous inputs, each through
a two-stage ``opp_sync``.

4.3 Power states
----------------

The sequencer runs on ``clk`` on VDD. It resets to off and acts on the level of
``pwr_req`` (interface, section 5). Every core output that reaches always-on
logic passes an ``opp_clamp`` (AND with the inverted isolation signal) or is
loaded only under a clamped qualifier, so no unknown value from a switched-off
core reaches an always-on flop. A prices-loaded bit, cleared by the core reset
and set by the first SELECT after it, holds ``cand_ready`` low until it is set.

4.4 Modes
---------

.. table:: Timing modes

   ====== ================================================================================
   Mode   Setting
   ====== ================================================================================
   func   both clocks at speed, isolation released, ``scan_en`` 0
   iso    isolation held at 1 and the core clock gate closed by case analysis
   shift  ``scan_en`` held at 1, every clock at 10 ns
   ====== ================================================================================

Scan chains stay within one power domain and one clock: chain 0 on ``clk`` on
VDD, chain 1 on ``ring_clk`` on VDD, chains 2 to 7 on ``clk`` in ``u_core``. No
chain ends on the first stage of a synchronizer.

5. Floorplan
============

The die is a 1.6:1 rectangle sized for 53% starting utilization of cells and
macros over the core. It is divided into vertical bands, from west to east:

.. table:: Bands

   ============== ========= ============================================================
   Band           Domain    Contents
   ============== ========= ============================================================
   west strip     PD_TOP    candidate port registers and clamp, ring input, power handshake
   west field     PD_OPT    intake, pricing, literal price SRAMs, merge networks, banks 0, 2, 4, 6
   bus column     PD_TOP    both bus stages, core clock gate, clock root, sequencer
   east field     PD_OPT    banks 1, 3, 5, 7 with their data registers, trace stores,
                            sequence stack, backtrace
   east strip     PD_TOP    sequence port registers and clamp, ring output
   ============== ========= ============================================================

A PD_TOP band along the south edge joins the strips and the column, so that
always-on nets are buffered on VDD rows. Each field is an exclusive placement
region on VDD_OPT, and both belong to PD_OPT. The bus column lies within the
middle half of the die width, and the bus pins within the middle half of the
north and south edges. The widths follow the first synthesis and are derived
in the Sunstone-OPP floorplan record.
