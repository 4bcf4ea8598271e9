=====================================================
Run r19: legalization without groups, routed windows
=====================================================

Run r19 is the flow of commit 2b41c38 with the legalization of
``flow/lib.tcl`` described in section 1, in a clean clone, started from
the run r18 synthesis (its inputs unchanged by content hash). Since that
file is an input of every stage from the floorplan on, every stage ran
again. Section 1 gives the experiments that found the cause, on the run
r18 databases; section 2 the end of the run r18 global route; section 3
the stages of run r19. Every figure names the database that it was read
on.

1. Where the detailed router fails
==================================

1.1 Routing one window alone
----------------------------

``scripts/route_window.tcl`` keeps the cells of one window of a placed
database, removes the rest, the signal ports and the nets left with one
pin, routes the window globally with the flow's layer adjustments and
runs the detailed router. Wires that would only pass over the window are
lost, so its figures are a floor for the full design, but the first
iteration of a window of 50 um takes about 10 minutes on 4 threads and
5 GB, against an hour and 39 GB for the full design.

The window from x = 0 to 50 um and y = 70 to 120 um (the west die edge,
the pricing SRAMs and the logic east of them) of the run r18 clock-tree
database held 9,546 instances and 9,213 nets, and read:

.. table:: Window 0-50 x 70-120 um of the run r18 clock-tree database

   ================================================ ========== ===========
   Variant                                          Iteration  Violations
   ================================================ ========== ===========
   as placed, flow adjustments                      0          12,071
   as placed, flow adjustments                      1          9,411
   as placed, flow adjustments                      2          9,574
   as placed, flow adjustments                      3          8,108
   power shapes above M2 removed                    0          9,547
   one site of padding each side, legalized again   0          10,359
   adjustments M2 0.65, M3 0.45, M4 0.30, M5 0.15   0          8,048
   ================================================ ========== ===========

Its first iteration left 4.8 violations per square micron, about as many
as the full run r16 route (114,436 on some 28,000 um2 of rows and
channels), so the router's trouble is local and not the wires that pass
over the window. The third iteration alone took 55 minutes, and the
count fell by a third in four iterations. Removing the power straps and
vias above M2 took a fifth off, padding a seventh, and higher
adjustments a third, none enough by itself. A window over the bus column
and the east field edge (x = 150 to 200 um, y = 60 to 110 um, rows 23%
full) read 1,670 violations for 3,948 nets.

1.2 Violations follow the local density
---------------------------------------

The violations of the window with the higher adjustments, counted in
bins of 5 um and set against each bin's cell area over its row area on
the clock-tree database, read:

.. table:: Violations per bin of 5 um by row utilization

   ============== ====== ===================== ===================
   Utilization    Bins   Violations per bin    Pins per um2
   ============== ====== ===================== ===================
   30 to 40%      3      45                    12.0
   40 to 50%      14     49                    14.5
   50 to 60%      19     30                    14.1
   60 to 70%      11     31                    16.1
   70 to 80%      4      124                   19.7
   above 80%      25     228                   24.1
   ============== ====== ===================== ===================

The 25 bins above 80% hold 71% of the window's violations. Over the
whole run r18 clock-tree database, 69 bins of 5 um are above 80% full.
They stand in four kinds of place: against the die's west edge (port
buffers, hold buffers and the candidate port), at both ends of the bus
column (port buffers and the bus stages), against the pin edges of the
banks, and in the west field beside the pricing SRAMs and beside the
column (synthesized logic of the pricing unit and the merge networks).

1.3 The legalizer makes the hot spots
-------------------------------------

The same bins read 0.43 to 0.59 on the global placement and 0.83 to 0.96
after detailed placement; in the bins at x = 105 to 120 um, y = 75 to
85 um, utilization fell from about 0.45 to 0.05. Cells of the merge
networks and the store that stood at x = 116 to 122 um had moved 10 to
15 um east along their rows. Probing the cells' places through the stage
showed the move at the stage's first legalization, which only had to put
the 7,458 new cells of port buffering, tie cells and electrical repair.
At that time ``legalize`` split each field group into stripe groups of
32 rows, and the detailed placer legalizes the cells of a group with an
algorithm of its own that moves legal cells too.

The database just before that legalization was saved and legalized
three ways:

.. table:: One legalization of the run r18 detailed-placement database

   ============================================ ======== =========== =========== ========
   Legalization                                 Time     Cells moved Moved >5 um Total
   ============================================ ======== =========== =========== ========
   stripe groups (the flow of run r18)          111 s    17,474      5,653       81,468 um
   stripe groups, ``-incremental``              105 s    16,621      5,989       81,450 um
   without groups, strays behind blockages      39 s     12,510      1,956       30,396 um
   ============================================ ======== =========== =========== ========

Without groups, the placer keeps legal cells where they stand, and only
the cells that land outside their area (in run r19's detailed placement
66 of the west field, 98 of the east field and 75 always-on cells at the
first legalization) need a second pass, each area on its own with every
other cell locked and hard placement blockages over the rest of the die.
Bins above 80% fell from 52 to 25; the ones left are the port and bus
ends and the bank pin edges.

The same window of both results, routed alone by
``scripts/route_window.tcl`` (before the clock tree and setup repair):

.. table:: Window 0-50 x 70-120 um after the first legalization

   ============================================ =========== ====== ==========================
   Legalization                                 Instances   Nets   Violations, iteration 0
   ============================================ =========== ====== ==========================
   stripe groups (the flow of run r18)          8,544       8,209  10,699
   without groups, strays behind blockages      7,733       7,369  2,611
   ============================================ =========== ====== ==========================

The window holds fewer cells after the new legalization, since the old
one had piled cells into it, but per net the violations fell from 1.30 to
0.35. The flow takes the new legalization in every stage
(``legalize`` in ``flow/lib.tcl``).

2. Run r18 global route, completed
==================================

The run r18 global-route stage was run again from its clock-tree
database in this session, since the earlier one was stopped in its
setup repair. It repeated the earlier figures (93 overflows after 5
rounds, none after 30, -333.9 ps and -26.7 ps before repair), and after
repair, legalizing with the old legalization and incremental routing::

   global route: after repair  setup  -237.7 ps at SS, TNS     -81.7 ns, hold   -24.8 ps at FF, TNS     -0.7 ns

Electrical repair inserted 525 buffers on 341 nets, setup repair one
pass, and hold repair left endpoints within its 10 ps margin
(RSZ-0064). No detailed route was started on it, since run r19 replaced
its placement.

3. Run r19
==========

The checks of continuous integration passed on the run r19 global
placement (``checks: PASS``, ``floorplan check: PASS``, utilization 53.7%
of the core). Its legalization from the placer's result moved the cells
18,002 um in all, 0.2 um on average.

After detailed placement, setup read -96.3 ps with a TNS of -14.6 ns
(run r18: -96.1 ps and -22.0 ns), and 24 bins of 5 um were above 80% of
their rows, against 56 on the run r18 detailed placement. The ones left
are the two ends of the bus column and the west die edge (port buffers,
the bus stages, hold buffers), and strips 5 um wide against the pin edges
of the banks, where electrical repair put the buffers of the bank read
data (53 of them, 12.9 um2, in the bin at x = 105 to 110 um, y = 80 to
85 um). A window over the pin edge of bank 0 (x = 85 to 135 um,
y = 130 to 180 um), routed alone, read 2,662 violations for 6,349 nets
on run r19 and 2,611 for 6,351 on run r18, so the new legalization did
not change that kind of place; per net it reads about as the west window
does now (0.42 against 0.35).


The clock tree took 92 minutes (run r18: 53) and ended at::

   cts: setup -148.1 ps at SS, TNS -34.7 ns, hold 6.2 ps at FF, TNS 0.0 ns
   cts: shift hold 6.2 ps, 0 of 11344 scan inputs failing, after repair

against -141.4 ps, TNS -58.3 ns and +8.2 ps in run r18, with 1,937 hold
buffers against 2,039. The SRAM branch came out as in run r18 (SS lead
104.7 ps, spread 10.8 ps; FF lead 48.4 ps, spread 25.6 ps).

Windows of the run r19 detailed placement, routed alone, read after the
first iteration: the west window 2,700 violations for 7,370 nets, the
pin edge of bank 0 2,662 for 6,349 nets, and the north end of the bus
column (x = 135 to 185 um, y = 132 um to the edge) 1,105 for 3,325 nets,
0.33 to 0.42 violations a net.

Global routing of the tree read 99 overflows after 5 rounds (M4 20, M5
52, M6 27; run r18: 93) and none after its 30-round retry, in
1,518,741 um of wire against 1,598,793 um in run r18, and before repair::

   global route: before repair setup  -240.6 ps at SS, TNS     -66.7 ns, hold   -19.7 ps at FF, TNS     -0.0 ns

against -333.9 ps, -120.9 ns and -26.7 ps in run r18.

The west window of the run r19 clock-tree database, routed alone for
several iterations as the run r18 one was in section 1.1, read:

.. table:: Window 0-50 x 70-120 um of the clock-tree databases

   ========== ============================= =============================
   Iteration  Run r18 (group legalization)  Run r19 (without groups)
   ========== ============================= =============================
   0          12,071                        2,923
   1          9,411                         488
   2          9,574                         437
   3          8,108                         48
   4          stopped                       4
   5          --                            0
   ========== ============================= =============================

The run r19 window routed clean in six iterations and 27 minutes on 4
threads at a peak of 4.7 GB, where the run r18 window had spent 55
minutes on its fourth iteration alone and kept 8,108 violations.

When this record was written, the stage was still in setup repair on the
routes, at -217.3 ps after 626 of its iterations, and the
detailed route had not started; its figures go into a later record.

The picture ``placement_r19.png`` shows the run r19 clock-tree database
(cells and macros, no nets), written by ``save_image`` in a headless
OpenROAD session.

4. Ideas judged and not taken
=============================

Soft blockages against the pin edges. On the run r19 floorplan, soft
placement blockages 5 um wide along the pin edge of every macro, held
during global placement only, were meant to leave room for the buffers
that electrical repair puts at the SRAM pins. The placer raised the
target density of two regions to 0.65 and 0.72 (GPL-0302), since the
channels between the east banks and the trace stores are only 9.4 um
wide, and after the detailed-placement stage setup read -208.9 ps with a
TNS of -50.9 ns against -96.3 ps and -14.6 ns, with 25 bins above 80%
against 24. Not taken.

Sizing the SRAM leaves for both corners. The SRAM branch is balanced at
SS, and its FF spread of 25.6 ps comes from two leaves: the latest at
both corners (349 ps at SS, 230 ps at FF) and one that is 7 ps earlier at
SS but 26 ps earlier at FF. Two objectives for the leaf sizing were tried
on the run r19 detailed placement, in a copy of the stage that ends after
the branch: the sum of the variances at SS and FF gave spreads of
13.6 ps at SS and 24.9 ps at FF, and the larger of the two spreads gave
22 ps and 23 ps after each of two passes (a third was stopped) (the stage's own objective: 10.8 ps
and 25.6 ps). Sizing alone cannot speed up the latest leaf, which is
already the largest size that gains; the delay buffers, counted at SS
only, would have to be chosen for both corners. Not taken.

