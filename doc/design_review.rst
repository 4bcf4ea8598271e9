=================================
Sunstone-OPP design review
=================================

1. Findings
===========

The plan was reviewed against the requirements before design work, by
working concrete cases through it. The table below gives each fault that was
shown, with its failing case, the fix now in the specification, and the test
or run that covers it. Run names are those of the testbench (``+test=NAME``).

.. table:: Review findings

   ==== ======== ============================================================ ============================================================ =============================================
   Id   Severity Failing case                                                 Fix                                                          Covered by
   ==== ======== ============================================================ ============================================================ =============================================
   R1   high     A target read and an older write-back meet in one            Renamed arrival store: a location table maps positions to    ``workload``, ``lanes``, ``residue``
                 single-port group. Per-group write-back queues still         rows, and each write-back goes to a free row of a group      (cycles_per_slot of each)
                 stalled, and targets in one group ran at 2 cycles per slot.  that no read uses in that cycle.
   R2   high     The read of p + 1 into the source register has one legal     Near window of N = 4 lists, filled ahead in free cycles,     the same runs, and ``mixed``
                 cycle with one lane per position, and a far target read in   up to two fills a cycle. Updates inside the window merge
                 the same group takes it.                                     without a bank access.
   R3   high     An 8-bit literal run wraps at 256 on incompressible data.    Literal run of 18 bits in the record, the trace entry and    ``literals``
                                                                              the sequence. The walk step is clipped at the segment start.
   R4   high     Power-down requested mid-segment stopped intake, so E was    A last flag closes the segment. Power-down completes at a    ``power``, and the power-down netlist
                 never reached and ``pwr_ack`` never rose.                    block boundary after the walk, the stack and the sequence    simulation
                                                                              port register have drained.
   R5   high     Toggle handshakes across isolation replayed a stale ring     Four-phase level handshakes, idle 0, both ends on VDD,       ``reset``, ``power``
                 command after power-up or loaded an unknown into an always-  idempotent commands, clamps on every core output.
                 on flop.
   R6   high     ``rst_n`` while off released isolation with VDD_OPT off, and The sequencer resets to off and acts on the level of         ``power``
                 ``cand_ready`` rose before any price was loaded.             ``pwr_req``. A prices-loaded bit holds ``cand_ready`` low.
   R7   high     A voltage domain is one rectangle in OpenROAD, and always-   Each field is an exclusive region on VDD_OPT. A south band   the floorplan check in CI on the placed design
                 on nets to the strips crossed PD_OPT rows.                   on VDD joins the strips and the column.
   R8   high     VDD had 0 to 2 bumps depending on the array origin, and one  Bump array aligned to the bus column, VDD on the column's    IR figure per rail from placement, then the
                 source point per bump read 4.6% of drop.                     two supply bumps, each bump feeding the straps under a       sign-off ir check
                                                                              16 um pad.
   R9   medium   The merge budget omitted the derates, and a 60 ps SRAM       Budget with derates. SRAM branch leads the registers by 90   clock lead report at SS and FF, and hold at FF
                 clock lead shrank to 24 ps at FF and missed SRAM hold.       to 120 ps at SS with at most 20 ps of spread.                in sign-off
   R10  medium   The west field held 70% of the cells, and an average cell    Cell area derived from the flop count plus logic. The bus    per-field utilization in the floorplan check
                 area left too little for logic once flops were counted.      column may move within the middle half.
   R11  medium   Empty records with an all-ones cost wrapped when priced.     A valid bit per record. Invalid records rank last and are    every run (segment starts), and mutants on
                                                                              never priced.                                                the valid handling
   ==== ======== ============================================================ ============================================================ =============================================

2. Second review
================

A second reading of the plan found the cases below. Each was settled in the
specification before the RTL was written.

.. table:: Second review

   ==== ======== ============================================================ ============================================================ =============================================
   Id   Severity Failing case                                                 Fix                                                          Covered by
   ==== ======== ============================================================ ============================================================ =============================================
   S1   high     A block ends at relative position 100 after a match from     The port forbids a match past its block end, and when a      ``blocks``
                 position 50 reached 150. The stale list at 150 later wins    block closes every list beyond E is discarded. Updates in
                 in the next block and the walk steps past its start.         flight carry a block tag and are dropped.
   S2   high     An idle parser, or one without prices, waits for a last      The port tracks whether a block is open. With none open,     ``power``
                 transfer that never comes, so ``pwr_ack`` never rises.       intake closes at once and the drain checks follow.
   S3   high     Free rows can all lie in the groups being read, so a         Write-back to the allowed group with most free rows, and a   ``alloc``, and an assertion that no write-back
                 write-back has nowhere to go.                                stall of the issue stage when none has a free row.           is lost
   S4   medium   A SELECT in mid-block changes the prices of the block being  Both literal and code prices are double-buffered. A SELECT   ``blocks``
                 parsed, and a write may refill the buffer in use.            is carried out at a block close, and a write to the active
                                                                              buffer is discarded.
   S5   medium   Mixed traffic leaves no cycle to catch up missed window      Up to two window fills a cycle from different groups. The    ``mixed`` (cycles_per_slot)
                 fills, so one lane per position to far touched targets       run with one lane per position to touched far targets
                 stalls about one cycle in four.                              measures it.
   ==== ======== ============================================================ ============================================================ =============================================

3. Findings from runs
=====================

The placed runs showed the case below. It was settled in the specification
by lowering K, and the figures in the failing case are K = 4 figures.

.. table:: Findings from runs

   ==== ======== ============================================================ ============================================================ =============================================
   Id   Severity Failing case                                                 Fix                                                          Covered by
   ==== ======== ============================================================ ============================================================ =============================================
   P1   high     At K = 4, run r03 placed 93,647 logic cells against a plan   K = 3 arrivals per position. Lists of 348 bits, merges of    the size check of sign-off on the synthesized
                 of about 52,000. The arrival store held 47,633 of them,      top 3 of 6, and the odd bank of a group holds arrival 2      netlist, and every testbench run on the
                 mostly selects of 464-bit lists for the near window, the     only. The estimate is 70,000 to 78,000 cells.                K = 3 model
                 forwarding paths and the bank writes.
   ==== ======== ============================================================ ============================================================ =============================================

4. Window fills under mixed traffic
===================================

Second-review case S5 stayed open after the RTL: the ``mixed`` run read
1.013 cycles per slot. A stall trace of that run showed ten stall cycles in
eight episodes, each the list of p + 1 not yet filled when the last lane of
p was in S0. Every lost fill lost its group to the S0 target read, never to
a write-back, and the second fill port was never the limit. A list can be
read in only three cycles (S0 source at x - 5, x - 4 and x - 3), because
its slot is held by x - 4 until then, and the write-back allocation, which
ranks groups by free-row counts two cycles old, put runs of consecutive
positions into one group (``56:0 57:0 58:1 59:1 60:2 61:2 62:3 63:3
64:3``).

Two changes were proposed and reviewed against the specification alone, by
working cases through them cycle by cycle. The table gives each change, the
review's findings and the outcome.

.. table:: Window-fill changes

   ==== ======== ============================================================ ============================================================ =============================================
   Id   Severity Case                                                         Outcome                                                      Covered by
   ==== ======== ============================================================ ============================================================ =============================================
   W1   medium   Change A: a write-back of x goes to its home group x mod 4   Not taken. ``mixed`` 1.013 to 1.008, but the adversarial     ``mixed`` and ``adversarial`` figures,
                 when that group is free and unread. A fixed home makes the   stimulus 1.010 to 1.018, with a generator that still models  ``scripts/throughput_check.sh``
                 due group predictable, so a stimulus can aim at it.          the old allocation.
   W2   high     Change B and C (a four-entry stage ahead of the window, and  Not taken. ``mixed`` reached 1.000 on the bench, with 23 of  a directed test for each finding before the
                 write-backs into it): a second write-back to a list that the 30 other seeds at 1.000, but the stage's coherence with      change is taken
                 stage owns goes to a bank row, and the older list reaches    owned lists, block ends and the p + 8 table read is not
                 the slot.                                                    settled.
   W3   high     B and C: an owned list moves into its slot while a lane that As W2.                                                       as W2
                 read it through the held select is in S1 or S2.
   W4   high     B and C: at a block end, a lane of the closed block writes E As W2.                                                       as W2
                 + 7 into the stage in the closing cycle, and a copy due for
                 transfer in the flush cycle frees its row twice.
   W5   high     B: the p + 8 table read must see the write-back of the cycle As W2.                                                       as W2
                 before, or a length-11 lane leaves a stale row and a leaked
                 one.
   W6   medium   Any window depth: with every S0 target in one group, every   The specification states the bound. No allocation or depth   ``adversarial``
                 list of that group stalls, one stall in four positions.      removes it, since a group is single-port.
   W7   low      B and C add about 9,200 cells to the arrival store (28,139   Counted against the frozen outline, which B and C would      the size check of sign-off
                 to 37,327 mapped cells of the store alone).                  bring to about 55% starting utilization.
   ==== ======== ============================================================ ============================================================ =============================================

Neither change was taken, and ``mixed`` (1.013) and ``adversarial``
(1.010) stood as misses of the throughput target.

A third change, the lead read, gives each list a fourth read cycle without
new list storage. The list of p + 7 becomes a fill candidate of the lowest
rank, read in S0 when it is p + 6, and its bank data is captured into the
slot on the step edge that releases it, so that the list enters the window
filled (specification, section 3.4). In the stall trace of ``mixed``, the
group of the late list was free one cycle before the first of its three
read cycles in seven of the eight episodes. The change adds 23 flops and
445 generic cells to the store (Yosys ``synth -flatten`` of the store
alone); mapped to ASAP7 cells the store reads 28,147 before and 28,104
after, within the mapper's spread.

The adversarial stimulus was rewritten with it. The earlier one steered the
far reads onto the group of a due fill as the old allocation would place
it, which a different allocation escapes (change A read 1.018 on it, the
lead read 1.003). The generator now carries a cycle model of the store,
whose write-back groups, fill reads and stalls agree with the RTL in every
cycle of the bench's own stimuli, and aims each far read at the group of
the fill that the model ranks first in that cycle. Aimed at the store
without the lead read, the same generator gives 1.194 cycles per slot, so
the earlier figure of 1.010 understated the cost of that store. Aimed at
the store with it, it gives 1.171. The aimed stimulus stalls once in 5.4
one-lane positions, short of the one in four that every target in one group
would give (W6), because a stall cycle carries no target read and lets every
due list be read. Each stall lasts two cycles, though, since the late list
is read in the first stall cycle.

The table gives the bench figures before and after the change, each from a
``signoff run --only design,bench`` of the named design, in cycles per slot.

.. table:: Bench figures of the lead read

   ============================================ ========== ==========
   Run                                          Before     After
   ============================================ ========== ==========
   ``workload``                                 0.997      0.997
   ``lanes``, ``residue``                       0.997,     0.997,
                                                0.996      0.996
   ``alloc``                                    1.000      1.000
   ``mixed`` (bench stimulus)                   1.013      1.000
   ``mixed``, 30 further seeds                  1.007 to   1.000 to
                                                1.018      1.011
                                                (mean      (mean
                                                1.013)     1.004)
   ``adversarial``, earlier stimulus            1.010      1.003
   ``adversarial``, aimed at the design         1.194      1.171
   ============================================ ========== ==========

The change was reviewed against the specification alone, by working cases
through it cycle by cycle. The table gives the findings and their outcome.
Each case of the ``readahead`` run passes on the changed store, and its
phase 6 fails on the store without the lead read (transfer 198 not taken
in the cycle it was offered). Each of the faults named in the last column
was put into a copy of the RTL by hand and made the run fail.

.. table:: Lead-read review

   ==== ======== ============================================================ ============================================================ =============================================
   Id   Severity Case                                                         Outcome                                                      Covered by
   ==== ======== ============================================================ ============================================================ =============================================
   L1   high     At a block close, the entry register of p + 6 holds a list   The register is cleared at a block close like the table      ``readahead`` phase 1 (fault: no clear)
                 beyond E, which the next block takes as its own.             entries beyond E.
   L2   high     A read of p + 7 issued in the flush cycle captures an old    A read that meets the close is dropped.                      ``readahead`` phase 1 (fault: read kept)
                 list into the next block's window.
   L3   medium   A request of p + 7 that was never read must not be           Only a read that issued is captured.                         ``readahead`` phase 5 (fault: unread request
                 captured.                                                                                                                 captured)
   L4   medium   In its read cycle the list is p + 6, the entering candidate, A read of p + 7 counts as the list's fill in progress.        ``readahead`` phases 3 and 5
                 and could be read a second time.
   L5   medium   The claim that a list is lost only after four target reads   The specification states which lists get the fourth cycle.   ``mixed`` over 30 seeds
                 holds only for lists that get a lead read.
   L6   medium   The step now gates the slot capture selects, the table       Open. After the clock tree the design reads -108.9 ps        run r24
                 clear and the free-row release of a capture.                 (run r23: -142.6 ps), but 261 slot-list loads fail, by up
                                                                              to 64.6 ps, through the slot select.
   L7   low      Reset values of the new flops and reset over a capture.      Reset and the flush clear the entry register of p + 6 and    ``reset`` (random and all-ones start)
                                                                              every capture. The read flag only qualifies a valid capture.
   L8   low      The proposal's wording of the flush.                         The specification's text of the flush stands.                --
   L9   low      Every registered entry that must see a capture.              The entries of the S0 target, of the segment end and of      --
                                                                              p + 5 forward a capture. No capture is for p + 6, whose
                                                                              entry forwards the write-back alone.
   L10  low      Dropped lead reads still cost a bank read each.              Accepted.                                                    --
   L11  low      The specification's text must follow the change.             Section 3.4 rewritten.                                       --
   L12  low      No stimulus had lists touched at E + 5 and E + 6 at a block  Added.                                                       ``readahead`` phase 1 (fault: slot left
                 end.                                                                                                                      filled at the flush)
   ==== ======== ============================================================ ============================================================ =============================================

The condition of survivor 102 of the mutant run, the capture taken although
the lane in S0 targets the list, leaves every sequence correct, because the
list is then filled later as a pending slot. Phase 6 of ``readahead``
catches it through transfers that must be taken in the cycle they are
offered.

``mixed`` reaches 1.000 on the bench's stimulus but not on every seed, and
``adversarial`` stays a miss, bounded as W6 states, so both remain listed
misses of the throughput target, with the lead read as the best of the
three changes.

5. Balanced floorplan
=====================

The floorplan of run r14f, which moves the location table and its free-row
map into the east field and places the bus column on the bump lattice
(floorplan record, sections 2 to 4), was reviewed against the requirements
and the plan alone. The table gives the findings and their outcome.

.. table:: Floorplan review

   ==== ======== ============================================================ ============================================================ =============================================
   Id   Severity Failing case                                                 Fix or reason for none                                       Covered by
   ==== ======== ============================================================ ============================================================ =============================================
   F1   high     The east register channel faces 1,563 pins of banks 1, 3 and The register channel is sized from its pins (18.8 um and     floorplan stage report, run r15
                 5, which the channel rule sizes at 18.8 um, but it was given spare), and the east field widens to hold it.
                 6 um and spare (13.2 um), less than the location table's
                 area needs.
   F2   high     The adopted placement still has 89 overflows after five      The global routing stage stops on any overflow. Run r15      global routing stage of run r15
                 rounds, before timing repair and the clock tree, and the     decides whether the floorplan goes to detailed routing.
                 flow stops on any overflow.
   F3   medium   Bank 7 and both trace stores send at least 827 wires west    None yet. Moving bank 7 into the west field above bank 6 (it congestion map of run r15
                 over the stack of banks 1, 3 and 5, where M6 is the only     fits in height) would remove about 520 crossings, but takes
                 east-west layer, and bank 7's 256 read-data pins need more   1,600 um2 of west rows. Weighed if r15 overflows in the bank
                 M6 tracks over its 12 um pin span than exist there.          channel.
   F4   medium   No timing budget is given for paths across the column. An    Budgets in the floorplan record, section 2. Crossings start  setup of run r15 at SS
                 odd bank's address routed through the west store travels     at a register, and each bank's address and enables are
                 about 256 um, 266 to 325 ps of the 651 ps into an SRAM       formed on that bank's side.
                 input; bank 7's read data travels 158 um into the merge.
   F5   medium   The record said a repair buffer joins its driver's field,    The flow already assigns by location (nearer field). The     floorplan check (domains)
                 which would move a buffer placed across the column.          record now says so.
   F6   medium   The field utilization check averages over a field, while the Kept as the specification's measure. The global route of     global routing stage
                 east logic needs most of the register channel's rows; it is  five rounds, which stops on overflow, is the routability
                 taken before repair and tree cells.                          check.
   F7   low      Two rules of the plan's floorplan section were not restated  Restated in the floorplan record.                            -
                 (crossings on M4 and M6 under the bus, crossings driven from -
                 registers or strong drivers at the field edges).
   ==== ======== ============================================================ ============================================================ =============================================
