===============================================================
Run r17: tie cells, the router's rate and the placement density
===============================================================

Run r17 is the flow of commit ba94cf6 in a clean clone, started from the
run r16 databases up to global placement, whose inputs were unchanged by
content hash. Its only change from run r16 is that detailed placement
gives each constant pin a tie cell of its own (section 2). Beside it, the
run r16 global routes were given to detailed routing again (section 1),
and three placement experiments were judged by global routing of the
placement in 5 rounds (section 4). Every figure below comes from those
runs and names the database that it was read on.

1. Detailed routing of run r16, again
======================================

The run r16 global routes went to the detailed-routing stage of commit
d536c1c a second time, on 8 threads, to see how fast the violations fall
after the first iteration. The first iteration ended exactly as before,
which shows the router repeats on the same input::

   [INFO DRT-0199]   Number of violations = 114436.
   [INFO DRT-0267] cpu time = 07:46:51, elapsed time = 01:00:31, memory = 37420.97 (MB), peak = 39189.13 (MB)

The second iteration had brought the count to 104,682 after 30% of its
work, in 26.8 minutes, at 41.3 GB::

   Completing 30% with 104682 violations.
   elapsed time = 00:26:48, memory = 41281.30 (MB).

It was stopped there, since with 3 GB left on the machine it would have
failed beside any other stage. At that rate, 10,000 violations in 27
minutes, an iteration takes over an hour and removes about a quarter of
what is left, so the stage's limit of 16 iterations would end after more
than 15 hours with violations left. The run r16 layout does not route
within the four hours that the closure plan allows.

2. Tie cells
============

Synthesis leaves one tie cell for the constants of each module. In the
run r16 global routes three of them drove 656, 127 and 91 pins: the
first is a TIELO of the arrival store whose net reached 82 constant
inputs of each of the 8 banks, a 657-pin net along every bank edge
(``DRT-0120``, ``Maximum degree: 657``). Detailed placement now runs
``repair_tie_fanout`` for every tie cell of the library before
electrical repair, and fails if a tie cell still drives more than one
pin. On the run r16 global placement the check failed without the repair
(``8 tie cells still drive more than one pin``) and passed with it, which
made 964 tie cells of one load each. Each new cell is named in its load's
module, so that it joins the load's field and supply.

.. table:: Run r17 against run r16

   ============================== ================== ==================
   Figure                         r16                r17 (ties)
   ============================== ================== ==================
   Detailed place, WNS / TNS      -217.9 / -38.4 ns  -213.9 / -26.9 ns
   Placement, 5-round GR          111 overflows      96 overflows
   Placement, 5-round GR wire     1,580,334 um       1,590,876 um
   Clock tree, WNS / TNS          -279.8 / -67.4 ns  -278.9 / -50.3 ns
   Clock tree, hold at FF         +7.3 ps            +8.0 ps
   Hold buffers                   2,721              2,782
   Clock tree, 5-round GR         187 overflows      202 overflows
   GR before repair, WNS / hold   -779.4 / -57.3 ps  -606.8 / -103.7 ps
   GR after repair, WNS / hold    -425.9 / -182.0 ps -558.0 / -129.3 ps
   ============================== ================== ==================

After repair, legalizing and incremental routing, run r17 read::

   global route: after repair  setup  -558.0 ps at SS, TNS    -392.2 ns, hold  -129.3 ps at FF, TNS     -4.1 ns

The tie cells remove the largest nets but change the congestion little:
the east bank column still overflows after 5 rounds (M5 137, M6 57 in
run r17). Run r17 was not given to detailed routing, for the reason in
section 4.

3. Where the wire goes
======================

On the run r16 global routes, the half-perimeter wire of every signal net
(from its instances' origins) adds to 1,337,201 um. The arrival store's
nets carry 60.2% of it, the pricing unit's 12.7%, the bus 4.0%, the
backtrace 3.5%, and every other unit less. Nets of 50 um and more carry
56.5%, and nets with an SRAM pin 23.5%. Among the store's long nets, the
banks' read data (1,275 nets of 50 um or more, 151,639 um) and the logic
and wire buffers of the fill planning lead.

Under the flow's layer adjustments (M2 0.40, M3 0.30, M4 0.20, M5 0.15,
M6 and M7 none) the global router finds room, but the congestion map of
run r16 is red over both fields. With the adjustment of 0.5 on every
layer that the stock flow uses for this kit, the run r17 placement
overflowed 149,737 times in 5 rounds, on every layer from M2 to M7. With
more taken from the lower layers only (M2 0.55, M3 0.45, M4 0.35, M5
0.25), 2,849 overflows were left, 1,108 of them on M6, the only
horizontal layer over the banks. The wire that the slice needs is
therefore close to what its frozen outline holds, and the detailed
router, which needs more room than the global router counts, meets the
difference as violations on every layer.

4. Placement experiments
========================

Each experiment started from the run r17 databases and was judged by
global routing of its detailed placement in 5 rounds, with the flow's
layer adjustments (M5 and M6 on the clock nets), as the run table's
"placement, GR" rows.

.. table:: Placement experiments on the run r17 netlist

   ================================== ============ ========== ============ =======================
   Experiment                         WNS (ps)     TNS (ns)   Overflow     Wire (um)
   ================================== ============ ========== ============ =======================
   r17 as run (density 0.62)          -213.9       -26.9      96           1,590,876
   Target density 0.55                -96.1        -22.0      11           1,549,871
   Target density 0.50                --           --         --           placer diverged, GPL-0305
   Padding, one site (r16 routes)     --           --         5,641        2,077,505
   Channels in the east stacks, 0.62  --           --         --           placer diverged, GPL-0307
   Channels in the east stacks, 0.55  -201.8       -64.5      225          1,681,665
   ================================== ============ ========== ============ =======================

* Density. At 0.62 the placer left rows of both fields empty (black in
  ``layout.png``) and packed the rest. At 0.55 the same cells used the
  whole field: overflow fell from 96 to 11, the wire by 2.6%, and the
  worst slack after detailed placement from -213.9 to -96.1 ps. Commit
  31fdf35 takes 0.55 into the flow. The picture
  ``congestion_r17_density.png`` shows both routes, 0.62 on the left and
  0.55 on the right.
* Padding. One site of padding on each side of every cell, legalized on
  the run r16 global routes, addresses the largest class of the first
  routing iteration (end-of-line keep-out at cell pins on M2, 23,238),
  but it moved cells by 1.0 um on average (55 um at most), added 7% of
  half-perimeter wire (1,268,709 to 1,363,799 um), and its 5-round global
  route took 2,077,505 um of wire and left 5,641 overflows, against
  1,682,123 um and 187 on the same routes without padding. It was
  stopped before detailed routing and is not taken.
* East stack channels. The west stack of banks 0, 2 and 4 has two
  channels of 16.6 um between its banks, since run r05 overflowed M6
  over it; the east stack of banks 1, 3 and 5 and the column of bank 7,
  the trace stores and the sequence stack stand without a gap, so every
  wire from the trace stores' channel to the column crosses them on M6 or
  goes round their south end. The experiment gives the east stack the
  west stack's channels, and bank 7's column one channel in line with
  the upper one. With the old density the placer diverged (GPL-0307).
  At 0.55 (run r18e) it placed, but overflowed 225 times (M6 148, M4 66)
  against 11 without the channels, took 8.5% more wire, and read
  -201.8 ps against -96.1 ps. The channels moved bank 3 south by 16.6 um,
  bank 5 by 33.1 um, and the trace stores and the sequence stack by
  16.6 um; which paths lost the 105 ps was not analysed. It is not taken,
  and run r18e was stopped in its clock tree.

5. Runs r18 and r18e
====================

Run r18 is commit 31fdf35 (ties and density 0.55); run r18e is the same
with the east stack channels. Both were started from the run r17
databases, r18 from global placement and r18e from macro placement.
Run r18e was stopped in its clock tree (section 4). Run r18 built its
tree and started global routing::

   cts: SRAM lead 103.9 ps, spread 10.8 ps at SS
   cts: SRAM lead 48.0 ps, spread 25.6 ps at FF
   cts: setup -141.4 ps at SS, TNS -58.3 ns, hold 8.2 ps at FF, TNS 0.0 ns
   cts: shift hold 8.2 ps, 0 of 11344 scan inputs failing, after repair

with 2,039 hold buffers (run r17: 2,782). Global routing of the tree left
93 overflows after 5 rounds (M6 47, M5 34, M4 12) in 1,592,088 um of wire,
against 202 in 1,705,047 um for run r17, and went on to the 30-round
retry, which cleared them; before repair its routes read::

   global route: before repair setup  -333.9 ps at SS, TNS    -120.9 ns, hold   -26.7 ps at FF, TNS     -0.1 ns

against -606.8 ps and -103.7 ps for run r17. The SRAM clock spread at FF, 25.6 ps, is above the limit of 20 ps
(run r16: 16.2 ps), on estimated clock wires. The stage had not ended
when this record was written; its database is kept outside the checkout
for detailed routing.

6. Next step
============

Run r18 is the candidate for detailed routing: its placement routes
globally with 11 overflows in 5 rounds, its tree with 93, and it reads
-96.1 ps after placement and -141.4 ps after the tree, against 96, 202,
-213.9 and -278.9 ps for run r17. Its SRAM clock spread at FF (25.6 ps)
needs the tree's balance for both corners looked at again. Detailed routing is to
start from its global routes with nothing else on the machine, and its
first iteration decides whether the placement density alone brings the
count near the limit of 30,000. If it does not, the open causes are the
ones this record measured: the arrival store's wire (60% of the total,
with the banks' read data and the fill planning's long nets in front),
M6 as the only horizontal layer over the bank stacks, and the bank
address path across the column (-96.1 ps), for which registering the
location-table read and the write-row choice a cycle earlier is the RTL
change in view, with its own review.
