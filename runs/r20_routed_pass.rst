==============================================
Run r20: global route to the routed full pass
==============================================

Run r20 is the flow of commit aec0310 from the run r19 clock-tree
database: the stages up to the clock tree are run r19's, unchanged by
content hash (the flow files of both commits are equal up to that
stage), and the global-route stage and everything after it ran again in
the main checkout with 4 threads (detailed routing 8). Section 1 gives
the global-route stage, section 2 the detailed route, section 3 a trial
of the stages after routing on a stand-in database, which found a fault
of the final stage before the routed database reached it, and section 4
what followed the detailed route. Every figure names the database that
it was read on.

1. Global route
===============

The stage routes in 5 rounds, retries with 30 rounds on overflow, then
repairs electrical rules, setup and hold on the routes, legalizes the new
cells and routes incrementally (``flow/global_route.tcl``). On the run
r19 clock-tree database it repeated the run r19 figures before repair
(99 overflows after 5 rounds, none after 30, 1,518,741 um of wire)::

   global route: before repair setup  -240.6 ps at SS, TNS     -66.7 ns, hold   -19.7 ps at FF, TNS     -0.0 ns

The run r19 stage had not ended its setup repair of the worst 20% of the
failing endpoints after 800 moves and 80 minutes, while its worst path
(``u_core/u_store/u_bank6/u_macro/addr_in[2]``, a bank address across
the bus column) stood at -226.4 ps from move 72 on. The first try of run
r20 capped the repair at 300 moves (``-max_iterations 300``); the tool
aborted as the cap ended the repair, in ``dbDatabase::commitEco`` called
from ``Resizer::journalEnd``, and the stage was lost after 40 minutes.
The second try repairs the worst 5% (125 of 2,519 endpoints) without a
cap. It ran 88 minutes, and ended at::

   final | 0 | 1253 | 14 | 0 | 111 | +0.0% | -217.307 | -15443.9 | -10319.5 | 1105 | u_core/u_store/u_bank6/u_macro/addr_in[2]

that is -217.3 ps with the endpoint TNS from -60.8 ns down to -10.3 ns
and 1,105 failing endpoints from 2,519 (1,253 cells resized, 894 of them
to a faster threshold, 14 buffers, 111 pin swaps). Electrical repair
before it inserted 412 buffers on 275 nets, and hold repair after it 183
buffers for 182 endpoints, to +10.0 ps. Legalizing the new cells (463
joined a field, 99 always-on cells moved out of the fields, at most
19.7 um of displacement) and incremental routing then gave::

   global route: after repair  setup  -274.2 ps at SS, TNS     -22.8 ns, hold   -58.5 ps at FF, TNS     -1.5 ns

The stage took 122 minutes (02:41 to 04:43). Setup lost 57 ps and hold
68 ps between the repair and the report after legalizing and incremental
routing; which paths moved was not read before the detailed route
started.

The picture ``congestion_r20.png`` is the stage's routing-congestion map
after incremental routing (``save_image`` in the stage). The heaviest
use lies on the pin edges of the banks (east of the west bank stack and
west of the east one), in an arc through the east field around the east
banks, and at the north end of the bus column; the bus column itself and
the far west are lighter.

2. Detailed route
=================

The detailed route started at 04:43 on 8 threads with nothing else
running, on the run r20 global routes (``flow/detail_route.tcl``:
iterations 0 to 16, the stage fails on any violation left). Its pin
access took 8 minutes. The first iteration took 48 minutes at a peak of
36.6 GB and left 48,901 violations, against 114,436 on the run r16 routes
(61 to 69 minutes, 39 GB) and 108,164 on those of run r13, and against
the specification's 30,000::

   [INFO DRT-0199]   Number of violations = 48901.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    435      0    753      0    260      0    158      0
   EOL                  0   2864      0    645      0    409      0    146      0     47      0     12
   Metal Spacing      387   1039      0   2635      0    543      0    251      0    177      0     22
   Recheck             10   4018      0   2876      0   1058      0    545      0    153      0     11
   Short                0   2858    120   1097     49    753     75    948     59    665     11    217
   eolKeepOut           0  17295      0   2043      0   1993      0    941      0    287      0     36

M2 holds 28,074 of them, 17,295 of those end-of-line keep-outs, where the
routes leave the cells' pins; every layer above M4 holds fewer than
2,800. The route used 1,360,961 um of wire and 1,249,463 vias.

The second iteration took 59 minutes at a peak of 39.8 GB and left
13,138, a quarter of the first count, where the run r16 route had kept
about three quarters from one iteration to the next::

   [INFO DRT-0199]   Number of violations = 13138.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      3      0      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    265      0    260      0     58      0     31      0
   EOL                  0    866      0    248      0    199      0     71      0     16      0      1
   Metal Spacing      269    237      0   1601      0    238      0     68      0     24      0      1
   Recheck              2    216      0    204      0     41      0      3      0      0      0      0
   Short                0    611     20    493      5    374      5    117      4     85      3      5
   eolKeepOut           0   4152      0    809      0   1059      0    378      0     93      0      3

.. table:: Detailed route of run r20 by iteration

   ========== ============ ========= ==========
   Iteration  Violations   Minutes   Peak (GB)
   ========== ============ ========= ==========
   0          48,901       48        36.6
   1          13,138       59        39.8
   2          12,701       44        39.8
   ========== ============ ========= ==========

The third iteration, which routes with the second's costs at another
offset, took 3% off (M2 5,044, M3 3,947, M4 2,641; M2 end-of-line
keep-outs 3,451), so the count levels off at the first costs, as in the
window of run record r19 before its costs rose.

At about an hour an iteration, the stage's 17 iterations cannot end
within the four hours that the specification allows, however fast the
count falls; the window of section 3 of run record r19 needed six
iterations to end clean. The route was stopped in its fourth iteration,
to leave the machine to the checks of continuous integration; the router
keeps its state in memory only, so nothing of it was saved.

3. The stages after routing on a stand-in database
==================================================

No stage after the detailed route had run before, so the ECO, final,
GDS, view and own-check targets of the Makefile were run first in a copy
of the build folder, with the run r19 clock-tree database standing in
for the routed one. Its figures say nothing of the routed design; they
only show whether each step runs:

.. table:: Later stages on the run r19 clock-tree database as a stand-in

   =============================== ========================================================
   Step                            Result
   =============================== ========================================================
   ECO (``flow/eco.tcl``)          stops: extraction finds no routed net (expected)
   final, GDS                      run; 105,399 fill power pins on VDD_OPT
   ``scripts/cell_checks.tcl``     PASS: 88,247 cells, 27.3% SLVT, utilization 56.8%
   ``scripts/floorplan_check.tcl`` PASS: east field 48.8% of its rows, 8 chains
   ``scripts/xcheck_sim.sh``       PASS in 43 s
   ``scripts/scan_shift_sim.sh``   PASS in 1,533 s, all 8 chains
   ``scripts/powerdown_sim.sh``    PASS in 2,090 s: 24,751 cycles, off for 4,595, 170
                                   sequences, 1,443 ring frames, 71,842 unknown checks
   ``scripts/power_ir.tcl``        FAIL: 1,318 supply pins on another rail than their
                                   domain in the power intent
   ``scripts/sram_clock_lead.tcl`` stops: no routed signal net (expected)
   views: SPEF                     stops: extraction wrote no parasitics (expected)
   =============================== ========================================================

The power check's failure is a fault of the flow. The buffers below the
core clock gate join a field and stand on VDD_OPT (``flow/cts.tcl``), but
keep the tree builder's top-level names (``clkbuf_leaf_7_core_clk`` and
the like), while the power intent puts a cell in the parser's domain by
the name ``u_core``. The netlist and its power intent therefore
disagreed on 1,318 cells; the power-down simulation had listed the same
cells as field cells outside ``u_core`` and forced them unknown too, and
passed. The final stage now gives every cell with signal pins in a
field's group the parser's prefix (commit f437364). On the same stand-in
the stage renamed 1,318 cells, and the power check then read::

   net       bumps  sources   drop mV   drop %   x1.25 % seconds  worst node
   VDD           2        6     10.60    1.514     1.893     21  output952 M1 at 147.0 2.4 um
   VDD_OPT       7       19     16.00    2.286     2.857     83  u_core/u_store/u_bank1/u_macro M1 at 214.9 156.7 um
   VSS           9       25     16.20    2.314     2.893    131  u_core/u_backtrace/u_stack/u_macro M1 at 266.0 38.1 um
   power_ir: PASS, every rail within 2.4% and within 3.0% at 1.25 times the power

at 153.9 mW (TT, workload trace of the stand-in netlist, whose 1,318
renamed cells kept no activity from the trace written before the
renaming). This is the first IR figure on the balanced floorplan, on a
placed and filled database with its clock tree but without signal
routing.

4. After the detailed route
===========================

Nothing after the detailed route has run on the routed design yet.

5. What the run leaves open
===========================

* Detailed routing does not end within four hours: each iteration takes
  about an hour on 8 threads, and M2 holds most of the violations
  (28,074 of 48,901 after the first iteration, 17,295 of them end-of-line
  keep-outs where the routes leave the cells' pins). The window trials of
  run record r19 (section 1.1) cut a window's first count by a third with
  global-route adjustments of 0.65, 0.45 and 0.30 on M2 to M4 and by a
  seventh with one site of padding; neither has been through a full
  route.
* The global-route stage lost 57 ps of setup and 68 ps of hold between
  its repairs and its report after legalizing and incremental routing;
  which paths moved has not been read.
* Setup repair on the routes spends 88 minutes on the worst 5% of the
  endpoints and leaves the worst path (a bank address across the bus
  column) where it stood.
* The threshold ECO swaps cells for setup only; no stage after the
  detailed route repairs hold.

