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

4. Detailed route
=================

The detailed route ran 15:06 to 17:36 on 8 threads, on the stage's
database of the earlier session, whose content hashes still matched.
Pin access took 2 minutes 53 seconds and the route 2 hours 28 minutes,
with a peak of 40.8 GB:

.. table:: Violations by iteration (run r26 against run r25)

   ========= ================ ============ ========== ============
   Iteration Kind             Violations   Minutes    Run r25
   ========= ================ ============ ========== ============
   0         optimization     42,344       26.0       50,587
   1         optimization     15,518       34.2       14,754
   2         optimization     14,393       22.5       14,418
   3         optimization     3,206        13.4       2,515
   4         optimization     1,820        4.8        1,446
   5         optimization     1,195        2.6        993
   6         optimization     1,015        2.1        778
   7         optimization     875          2.7        621
   8         optimization     790          2.5        580
   9         optimization     643          4.7        450
   10        optimization     324          4.4        270
   11        optimization     204          7.6        160
   12        optimization     130          5.2        109
   13        optimization     63           7.3        82
   14        guides           45           2.8        56
   15        guides           43           2.8        49
   16        guides           43           2.8        48
   ========= ================ ============ ========== ============

The route ended with 43 violations, within the stage's limit of 50, in
1,397,627 um of wire. The first iteration stands above the
specification's 30,000. From the router's report:

.. table:: Violations after the last iteration (run r26)

   ============================================ ======= ===============================================
   Place                                        Count   Kind
   ============================================ ======= ===============================================
   x = 230.2 to 231.7 um, y = 68.0 to 77.4 um   24      M6 shorts, end-of-line keep-outs and a V6 cut
                                                        spacing between arrival store nets at the east
                                                        edge of bank 5, two M2 and M4 spacings to the
                                                        bank's obstruction
   x = 145.6 to 161.8 um, y = 166.6 to 175.9 um 14      M3 shorts and spacing to VDD and VSS straps of
                                                        the bus column, M2 end-of-line at a bus register
   x = 196.0 to 196.2 um, x = 239.3 um          3       M3 spacing or short to VDD_OPT and VSS straps
   west edge, y = 90.6 um                       2       M4 spacing of ``ring_clk`` to ``cand_data[84]``
                                                        and ``ring_in_data[30]`` at the pins
   ============================================ ======= ===============================================

The channel between bank 5 and trace store 1 again holds most of them,
now at the bank's side, and the two ``ring_clk`` violations at the west
pins are those of run r25.

5. ECO
======

The ECO stage's first session (``STEP choose``, 17:36 to 17:44) read
the detailed route's extracted parasitics:

.. code-block:: text

   eco: before   setup  -139.6 ps, TNS   -105.8 ns, hold  -25.4 ps
   eco: 24794 of 93020 cells are SLVT (26.7%), 4042 swaps allowed
   eco: round 1  setup   -94.4 ps, TNS    -82.5 ns, hold  -25.4 ps
   eco: after    setup   -94.1 ps, TNS    -73.3 ns, hold  -25.4 ps
   eco: 1941 swaps written to build/flow/13_eco.swaps

Extracted setup on the detailed routes is -139.6 ps, 34.2 ps below the
global route's -105.4 ps (run r25: 14.1 ps below, at -207.6 ps). The
hold figure is the worst of both corners in the functional constraints
with ``scan_en`` free, as the flow leaves it. In the repair session no
cell joined a field and none moved, so only the 37 nets of the detailed
route's violations were routed again:

.. code-block:: text

   groups: 0 new cells joined a field
   eco: 0 cells new, moved or resized; 37 nets to route again, 37 of them only for the detailed route's violations

Its detailed route passed the point where run r25's stopped on
DRT-1231 (60% of the first iteration after 12.6 minutes, 44.0 GB).
The route went on over the whole die, as in run r22:

.. table:: Violations of the ECO's incremental route (run r26)

   ========= ================ ============ ==========
   Iteration Kind             Violations   Minutes
   ========= ================ ============ ==========
   0         optimization     523          21.8
   1         optimization     319          23.2
   2         optimization     299          2.6
   3         optimization     69           2.7
   4         guides           54           4.0
   5         guides           54           3.9
   ========= ================ ============ ==========

It peaked at 45.2 GB. With 54 violations left in its guide iterations,
more than the 43 that the detailed route stage left on the same nets,
the stage could not end clean, and it then failed on any violation, so
the route was stopped at 19:00 in its seventh iteration and the stage wrote
no database.

The final layout of this run is therefore a stand-in, as in run r21: the
detailed route stage's database with the choose step's 1,941 threshold
swaps applied, no net routed again, written in a separate session by
``scripts/eco_standin.tcl``, which applies the swap file as the repair
session does. Run again as committed on the same inputs, the script
wrote a database byte for byte equal to the one that the run used, and it stopped with an error on a swap file that names a
cell the database lacks.
It keeps the detailed route's 43 violations. The final stage, the GDS,
the whole sign-off run, the hand-off views and the project's checks of
the final layout then ran on it through ``make`` (19:00 on). Its
extracted timing, with the choose step's parasitics, in the functional
constraints with ``scan_en`` free (``report_checks`` in a separate
session):

.. code-block:: text

   routed: setup -94.1 ps TNS -73.3 ns; hold fast -19.7 ps; hold slow -25.4 ps
   routed: 2290 setup endpoints below 0 at SS
   routed: 1 hold endpoints below 0 at FF

The worst setup path runs from the read data of bank 6 to
``held_rest[218]`` of the arrival store. The one hold miss is that of run
r25, ``scan_in[2]`` to ``slot_list[3][139]/SI`` at the head of chain 2,
which the functional constraints of sign-off do not time (``scan_en`` is
0 there).

.. table:: Hold at the ring chain's scan ports (run r26)

   ========================== ===================== =====================
   Port                       FF                    SS
   ========================== ===================== =====================
   ``scan_in[1]``, tree       +16.3 ps (estimates)  --
   ``scan_in[1]``, routed     +11.9 ps              +38.0 ps
   ``scan_out[1]``, tree      +183.7 ps (estimates) --
   ``scan_out[1]``, routed    +147.6 ps             +259.1 ps
   ========================== ===================== =====================

The routed figures are read on the stand-in with the extracted
parasitics, ``report_checks -from scan_in[1]`` and ``-to scan_out[1]``
at each corner.

6. Sign-off and the project's checks
====================================

The whole sign-off run (``make signoff-run SIGNOFF_FLAGS=--record``)
read the stand-in's final database and GDS in 2,089 s and ended
SIGNOFF FAIL, with 21 groups passing:

.. table:: Sign-off run on the run r26 stand-in

   ============= ====================== ==================================================
   Group         Result                 Misses
   ============= ====================== ==================================================
   crossings     FAIL, 9 of 10          the static entry from the ring node to
                                        ``scan_out`` matched no crossing, since the
                                        constraints now time ``scan_out[1]`` on
                                        ``ring_clk``; with the entry dropped (commit
                                        89f8dbe), ``--only crossings`` on the same layout
                                        passes 9 of 9
   drc           FAIL, 3 of 5           M5.S.2 (2) and V6.S.1-2-3 (1) at the east edge of
                                        bank 5, detailed-route violations that the
                                        stand-in keeps
   routing       OPEN, 4 of 16          the detailed route's 43 violations, 18 shorts
   lvs           OPEN, 6 of 7           9 shorts, the same violations
   slack         OPEN, 43 of 51         setup -94.1 ps at SS in func (2,322 of 24,512
                                        endpoints), -12.6 ps in iso (``bus_in[87]``, 31
                                        endpoints); hold -9.1 ps at FF, -9.6 ps at TT and
                                        -13.5 ps at SS in func and shift, at one endpoint,
                                        ``scan_in[2]`` to ``slot_list[3][139]/SI``
   clocks        OPEN, 15 of 24         port skew of ``clk`` 53.3 ps at SS against 45.5
                                        ps (19 of 1,476 port registers, worst
                                        ``u_bus/bus_out[124]``); clock slew 84.7 ps at TT
                                        against 60 ps at ``u_bus/stage[208]/CLK``
   electrical    OPEN, 10 of 19         slew over 0.32 ns at 284 pins at SS (worst 0.51
                                        ns), 44 at TT, 62 at FF
   ============= ====================== ==================================================

Every other group passed: lock, placement, size, structure, design,
bench (16 of 16), grid, coverage, equiv (6 of 6), gatesim (24 of 24),
macros (19 of 19), parasitics, corners, power, mutants, ir (3 of 3), rtl
(7 of 7), constrained, exceptions, sdc (30 of 30) and goals. Against the
run r21 stand-in, setup at SS went from -228.9 ps to -94.1 ps, hold from
-35.7 ps at 28 endpoints to -9.1 ps at one, slew misses at SS from 2,843
pins to 284, clock slew from 158.7 ps at 59 ``ring_clk`` pins to 84.7 ps
at one bus register, and the ``scan_in[1]`` hold miss in shift is gone.
The run recorded its figures in ``runs/signoff.csv``.

The hold miss at the head of chain 2 is the one of run r25. It is timed
in the functional mode too: sign-off times the scan input there although
the constraints hold ``scan_en`` at 0. The global route stage repaired
hold with a 15 ps margin on estimated wires and ended at +0.8 ps, and no
later stage repairs hold.

The project's checks of the final layout (``make views own-checks``):

.. table:: Project checks on the run r26 stand-in

   ===================================== ========== ==================================================
   Check                                 Result     Figures
   ===================================== ========== ==================================================
   ``scripts/sram_clock_lead.tcl``       pass       SS 93.7 to 110.0 ps (spread 16.3 ps), FF 49.9 to
                                                    67.2 ps (spread 17.3 ps)
   ``scripts/cell_checks.tcl``           pass       93,020 placed cells, 26,735 SLVT (28.7%),
                                                    utilization 57.9%
   ``scripts/floorplan_check.tcl``       fail       west field 53.1%, east field 52.6% of their
                                                    rows, against at most 52%; 8 chains pass
   ``scripts/xcheck_sim.sh``             pass
   ``scripts/scan_shift_sim.sh``         pass       every chain shifts
   ``scripts/power_ir.tcl``              fail       156.0 mW (VDD 17.1 mW, VDD_OPT 138.9 mW, TT);
                                                    VDD 1.486%, VDD_OPT 2.286%, VSS 2.443% against
                                                    2.4% (3.054% at 1.25 times against 3%), worst
                                                    VSS node at the backtrace stack SRAM
   ``scripts/powerdown_sim.sh``          pass
   ``make view-check``                   fail       1,370 of 1,370 pins and every bump agree; the
                                                    models differ from the block at 2,725 port
                                                    slacks at SS and TT and 2,720 at FF (bus_in 23
                                                    to 38 ps optimistic at SS)
   ===================================== ========== ==================================================

The field fill rose from 51.3% and 49.5% on the run r21 stand-in. The
fields now take in every buffer that parser cells drive (section 1);
how much of the rise that accounts for was not measured.
The picture ``final_r26.png`` shows the stand-in's final database (scaled
down), the README's picture.

7. Open
=======

- The ECO stage has no database in this run: its incremental route of
  the detailed route's 37 violation nets reworked the whole die and
  stood at 54 violations. The final layout, views and sign-off figures
  are those of the stand-in (section 5).
- The detailed route's violations stand where they stood in run r25: the
  channel between bank 5 and trace store 1, and the straps at the bus
  column's north end. Their cause lies in the floorplan and the grid, not
  in the router's settings, and no change has been made for them.
- Hold misses at one endpoint, the head of chain 2 from ``scan_in[2]``,
  by 9.1 ps at FF. The flow repairs hold before the detailed route, on
  estimated wires, where the global route stage ended with a worst hold
  of +0.8 ps at FF, short of its 15 ps margin.
- Setup misses by 94.1 ps at SS, the field fill by 1.1 and 0.6 points,
  the VSS drop by 0.043 points, and slew at 284 pins; the hand-off views'
  timing models differ from the block as in run r21.
- Not run in this session: the routed timing of the detailed route's
  database in the shift constraints, and any pass of the flow with a
  change aimed at the points above.
