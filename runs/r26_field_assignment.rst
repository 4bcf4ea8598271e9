=========================================================================
Run r26: field assignment to a fixed point, setup repair after the clocks
=========================================================================

Run r26 is a build from the floorplan on the synthesized netlist of run
r25 (RTL of commit 0c1f56c, constraints of commit 8e8d871), with two
changes of the flow. Every other script is as in run r25. Every figure
names the database that it was read on.

1. Changes
==========

Field assignment (commit 7324c30). ``assign_new_cells`` in
``flow/lib.tcl`` puts a new top-level cell that a parser cell drives into
the nearer VDD_OPT field. It visited the cells once in database order, so
a buffer driven from another new buffer joined only in a later call, once
its driver had joined, and chains of such buffers stayed on always-on
rows with their inputs driven from VDD_OPT. On the run r25 detailed-route
database the ECO's single pass found 33 such cells, legalizing moved
them, and the ECO's detailed route then stopped on a pin beside them
(run record r25, section 7). The procedure now visits the cells again
until none joins. Every stage hashes ``flow/lib.tcl``, so every stage ran
again from the floorplan.

Setup repair after the clock corrections (commit f693f40). The global
route stage's clock corrections (SRAM lead and clock-area delay buffers)
moved setup by +40.6 ps in run r24 and by -43.1 ps in run r25, and its
second round repaired only slew, capacitance and hold after them. The
second round now repairs setup once more (``repair_timing -setup``,
margin 10 ps, one pass, no gate cloning) ahead of its hold repair.

2. Placement and clock tree
===========================

Floorplan to detailed placement ran 09:36 to 10:09. Global placement
gave the same legalized wire as in run r25 (1,098,001 um at the first
region pass). Detailed placement ended at -47.4 ps, TNS -11.4 ns at SS
(run r25: -47.6 ps, -10.6 ns). Its field assignment joined 4,523, 661
and 197 new cells in its three calls.

The clock-tree stage took 50 minutes (10:09 to 10:59):

.. table:: Clock tree of run r26 against run r25

   ================================ ===================== =====================
   Figure                           Run r25               Run r26
   ================================ ===================== =====================
   setup at SS, end of stage        -85.4 ps              -85.4 ps
   TNS at SS, end of stage          -48.3 ns              -61.1 ns
   hold at FF, end of stage         +7.9 ps               +7.8 ps
   hold buffers                     1,492                 1,596
   shift hold, before repair        -32.3 ps at 75 of     -17.4 ps at 75 of
                                    11,375                11,375
   shift hold, end of stage         +7.9 ps, none failing +7.8 ps, none failing
   SRAM lead at SS                  104.0 ps, spread      104.1 ps, spread
                                    8.8 ps                8.8 ps
   SRAM lead at FF                  46.3 ps, spread       46.3 ps, spread
                                    19.9 ps               19.9 ps
   ================================ ===================== =====================

The stage's report of the ring chain's ports, from its log:

.. code-block:: text

   cts: ring chain hold 5.021594 ps from scan_in[1], 183.258881 ps at scan_out[1], before repair
   cts: shift hold 7.8 ps, 0 of 11375 scan inputs and outputs failing, after repair
   cts: ring chain hold 16.313416 ps from scan_in[1], 183.712128 ps at scan_out[1], after repair

3. Global route
===============

The stage took 2 hours 16 minutes (10:59 to 13:15). Its first route
left 92 overflows after 5 rounds (M4 13, M5 51, M6 28; run r25: 112),
and the retry of 30 rounds ended without overflow in 1,554,803 um of
wire (run r25: 1,568,087 um).

.. table:: Global route of run r26 against run r25 (GR parasitics, as the stage's log prints them)

   ============================== ======================= =======================
   Step                           Run r25                 Run r26
   ============================== ======================= =======================
   before repair                  -263.5 ps, TNS          -216.9 ps, TNS
                                  -98.4 ns, hold -5.9 ps  -133.8 ns, hold -26.9 ps
   first round, legalized and     -150.0 ps, TNS          -121.5 ps, TNS
   routed                         -95.0 ns, hold -17.8 ps -59.0 ns, hold -11.6 ps
   SRAM lead before the trim      110.5 to 151.1 ps       112.7 to 154.6 ps
                                  (spread 40.6 ps)        (spread 41.9 ps)
   clock corrections              22 SRAM lead buffers,   24 SRAM lead buffers,
                                  3 area buffers;         2 area buffers;
                                  -193.1 ps, TNS          -130.1 ps, TNS
                                  -124.2 ns               -88.5 ns
   second round's setup repair    --                      -85.8 ps, endpoint TNS
   (estimate before routing)                              -54.2 ns
   second round, legalized and    -193.5 ps, TNS          -105.4 ps, TNS
   routed                         -132.0 ns, hold +5.2 ps -86.9 ns, hold +0.8 ps
   SRAM lead at the end, SS       80.5 to 112.2 ps        92.0 to 104.6 ps
                                  (spread 31.8 ps)        (spread 12.6 ps)
   SRAM lead at the end, FF       38.9 to 60.2 ps         48.8 to 63.3 ps
                                  (spread 21.3 ps)        (spread 14.5 ps)
   ============================== ======================= =======================

The clock corrections cost 8.6 ps here (-121.5 to -130.1 ps). The new
setup repair brought the estimate from -130.1 ps to -85.8 ps with 390
resized cells (278 of them threshold swaps), 7 buffers and 312 pin
swaps, and hold repair, legalizing and the incremental route then left
-105.4 ps. The second round's field assignment joined 1,127 new cells.
On the stage's database, a separate session's two calls of
``assign_new_cells`` joined no cell, so no cell is left outside the
fields for the ECO to move.
