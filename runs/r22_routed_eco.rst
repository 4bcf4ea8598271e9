=====================================================
Run r22: a routed ECO that routes the last violations
=====================================================

Run r22 is the new ECO stage (``flow/eco.tcl`` with
``flow/eco_repair.tcl``, commits c6d68ab, 8e3a5b4 and 9f597d4) on the stand-in of
run r21: the run r21 detailed route with its 6 violations, which the
detailed route stage now writes as its output (it goes on with up to 50
violations and fails above). Section 1 gives the change and its three
tries, section 2 a trial of a second detailed route on the routed
database, section 3 the ECO on the stand-in, section 4 what was not
run, section 5 the causes of what stays open, and section 6 the open
items. Every figure names the database that it was read on.

1. The change
=============

Run r21 left three kinds of miss that no stage after the detailed route
could mend: the router's 6 violations (the stage failed on any), hold at
FF (-35.7 ps; the ECO swapped thresholds only) and slew (2,843 pins over
0.32 ns at SS; electrical rules were last repaired on global routes).
The detailed route stage now writes its database with up to 50
violations and fails above; the limit comes from the run records (runs
r20 and r21 ended at 6 after iteration 16, the floorplan of run r13 left
108,164 after the first). The ECO stage has two sessions:

* ``STEP choose`` (unchanged): extraction, the SPEF, and the swaps to
  SLVT along the failing setup paths, as in run r21.
* ``STEP repair`` (``flow/eco_repair.tcl``): the swaps; the SPEF of the
  first session on the slow and fast corners; the global route stage's
  guides, layers and adjustments; the changes; legalizing; the wires of
  every net whose pins changed, that touches a new, moved or resized
  cell, or that the detailed route's report names, destroyed; an
  incremental global route; and a detailed route, after which any
  violation fails the stage.

The changes of the repair session were cut down over three tries on the
stand-in:

.. table:: Tries of the ECO's repair session (stand-in of run r21)

   ===== ======== ====================================== ========================================================
   Try   Commit   Changes                                Outcome
   ===== ======== ====================================== ========================================================
   1     c6d68ab  ring clock leaves; ``repair_design``   427 buffers and 92 resized cells (399 slew, 2
                  and ``repair_timing -hold`` with a     capacitance misses), 1,766 hold buffers (hold +15.0 ps
                  15 ps margin                           in the session); 5,974 cells new, moved or resized,
                                                         11,285 nets to route; the incremental global route was
                                                         still in its maze rounds after 30 minutes (the whole
                                                         design's route takes 8) and was stopped
   2     8e3a5b4  as try 1, the incremental global       the global route ended in minutes with congestion
                  route bounded to 5 rounds with         (GRT-0115); the detailed route's first iteration left
                  overflow allowed                       45,991 violations in 43 minutes at 43.9 GB, against
                                                         48,901 for the whole route of run r21, and was stopped
                                                         as iteration 1 began
   3     9f597d4  ring clock leaves and the 6 violation  see section 3
                  nets only; unchanged cells locked
                  while new ones legalize
   ===== ======== ====================================== ========================================================

Try 2 shows that a repair spread over the die costs a whole detailed
route: with changed nets in nearly every window, the router reworks them
all. Electrical and hold repair therefore belong before the detailed
route, on global routes with margins for what extraction adds (section
6); the ECO keeps to changes of a few nets.

2. A second detailed route on the routed database
=================================================

Before the ECO was written, a session read the run r21 database with its
6 violations and the stage's guides, destroyed the wires of the 6 nets
and ran ``detailed_route`` again (8 threads). It did not start from
nothing: at 30% of its first iteration it counted 38 violations where
the first route of run r21 counted 11,777, so the router keeps the wires
that it reads. Each tenth of the die still took 3.0 to 3.5 minutes, as
in the first route, and the session reached 38.1 GB at 30%. It was
stopped there, and its finding (about an hour for a repair route on this
die) set the ECO's plan.

3. The ECO on the stand-in
==========================

Try 3 ran on the stand-in, the run r21 detailed route with its 6
violations in a clean clone of commit 9f597d4, whose build folder held
copies of the main checkout's stage databases; the detailed route
stage's hash there was written for the new script, whose only change,
the violation limit, leaves its database as it was. The choose session
of try 1 (same database and script) had written the swaps and the SPEF,
and the repair session ran with the Makefile's command line::

   eco: 1808 cells swapped to SLVT
   eco: swapped  setup  -228.9 ps, TNS    -20.7 ns, hold  -35.7 ps
   eco: ring clock feed net net7525
   eco: 4 ring clock leaves moved to the west strip
   eco: 3 ring clock buffers left without a load removed
   eco: unrepaired setup  -228.9 ps, TNS    -20.7 ns, hold  -35.7 ps
   eco: 88817 unchanged cells locked for legalizing
   eco: 36 cells new, moved or resized; 58 nets to route again, 6 of them
        only for the detailed route's violations

The incremental global route ended within a minute with congestion
(GRT-0115), and dropped the double-spacing rule of ``net7525`` for its
own routing (GRT-0273). The detailed route, from 18:27 on 8 threads:

.. table:: Detailed route of the ECO, try 3 (run r22)

   ========= ============ ========== ==========
   Iteration Violations   Minutes    Peak (GB)
   ========= ============ ========== ==========
   0         1,695        35.5       43.8
   1         268          36.3       44.3
   2         204          3.4        44.3
   3         8            3.0        44.3
   4         8            0.7        44.3
   5         5            13.3       44.3
   6         5            0.6        44.3
   7         5            6.1        44.3
   10        5            0.6        44.3
   11        5            5.6        44.3
   15        5            0.6        44.3
   16        5            4.9        44.3
   ========= ============ ========== ==========

Even 58 changed nets cost the router a pass over the whole die in each
of its first iterations, and iteration 0 left 1,695 violations where
the experiment of section 2, with 6 nets, had counted 38 at 30% of it.
From iteration 4 the router alternated guide tiles and stubborn tiles
and left out iterations 8, 9 and 12 to 14. The route took 1 hour 50.5
minutes in all (18:27 to 20:16) and ended with 5 violations, so the
stage failed as written and kept ``13_eco.failed.odb``. The report after
iteration 4 listed the six of run r21 (section 5) and two new ones on M2
(``u_core/u_store/net5004`` against ``clknet_2_3_0_core_clk``,
``u_core/clock_delayed_127540`` against VDD_OPT), which iteration 5
cleared. The last report holds the five M4 spacing violations of run
r21 and no other: the M3 short of ``u_core/u_store/net3308`` to VDD_OPT,
whose wires the ECO destroyed, routed clean this time, in the router's
count. No sign-off check has read this database. The router's last
report (``13_eco.drc.rpt``)::

   violation type: Metal Spacing
           srcs: net:u_core/u_store/bank_rdata\[1536\] inst:u_core/u_store/u_bank3/u_macro
           bbox = (198.2460, 133.2480) - (198.2820, 133.2960) on Layer M4
   violation type: Metal Spacing
           srcs: inst:u_core/u_backtrace/u_stack/u_macro net:u_core/u_backtrace/entries\[0\]
           bbox = (274.3440, 49.2480) - (274.3680, 49.2960) on Layer M4
   violation type: Metal Spacing
           srcs: inst:u_core/u_backtrace/u_trace1/u_macro net:u_core/u_store/bank_rdata\[0\]
           bbox = (240.9280, 133.2480) - (240.9640, 133.2960) on Layer M4
   violation type: Metal Spacing
           srcs: net:u_core/lit_choice\[0\] inst:u_core/u_pricing/u_litp1/u_macro
           bbox = (19.5680, 91.2480) - (19.5920, 91.2960) on Layer M4
   violation type: Metal Spacing
           srcs: net:u_core/u_store/bank_rdata\[1024\] inst:u_core/u_store/u_bank5/u_macro
           bbox = (198.2460, 86.4480) - (198.2820, 86.4960) on Layer M4

4. Sign-off and own checks
==========================

Not run: the ECO stage failed on its 5 violations (section 3), so the
flow made no final database, GDS or netlist of run r22, and the session
had no time left for a whole sign-off run on the failed database. The
figures of sign-off and of the project's checks stand as run r21 left
them (run record r21, sections 3 and 4).

5. Causes of what stays open
============================

**The six violations.** The ECO's route of try 3 brought back the same
violations at the same places (its report after iteration 4 lists all
six, and two more of its own on M2 that iteration 5 cleared). They
follow the floorplan, not the order of routing. Each of the five M4
spacing violations stands where two SRAMs abut one above the other,
at the pin edge of the shared boundary: ``u_bank1`` on ``u_bank3`` and
``u_bank3`` on ``u_bank5`` at x = 198.246 um, ``u_bank7`` on
``u_trace1`` at x = 240.928 um, ``u_trace0`` on ``u_stack`` and
``u_litp0`` on ``u_litp1`` (y = 133.248, 86.448, 133.248, 49.248 and
91.248 um). The kit's SRAMs have their first pin 48 nm above the bottom
edge and block M1 to M4 over their whole area, and the router reports an
M4 wire there too close to the lower SRAM's blockage. The sixth such
boundary, ``u_bank6`` on ``u_litp0``, routed clean in run r21. A gap
between stacked SRAMs, or orientations that keep the first pin away from
the shared edge, is the cure, in the macro placement stage.
The M3 short of ``net3308`` to
VDD_OPT at (190.74, 32.65) um came back in the first iterations and
was gone at the end.

**Ring clock slew.** The tree builder rooted the ring clock's tree in the
bus column, at the centre of its sinks, which stand in the west strip
(the ring node, next to the ``ring_clk`` pin), the column and the east
strip. On the run r21 stand-in its four leaves of the west strip
(``clknet_3_0_0`` to ``clknet_3_3_0_ring_clk``, 10, 13, 19 and 14 sinks)
were driven from buffers at x = 142.5 um, while every sink stood at x =
3 to 9 um, so each leaf wire crossed the west field (about 135 um), and
their slew at TT read 158.7 ps against 60 ps. The ``ring_clk`` pin and
its input buffer stand at the west edge, so the repair step moves each
such leaf buffer to its sinks' centre in the strip and feeds it from the
input buffer's net (``net7525``); the three column buffers that then
drive nothing are removed. The west ring registers' clock then arrives
earlier than the others of the ring clock; its port skew limit is 500 ps.

**Port skew of clk.** The always-on register tree has the same shape.
On the run r21 stand-in the 46 port registers that read more than
45.45 ps after the mean (SS, extracted, a script of this run on the
sign-off SPEF; sign-off counts 57 of its 1,476) sit on four leaves of
the sequence port in the east strip (``clknet_leaf_102`` to
``clknet_leaf_105_clk_regs``, 36 registers) and on leaves of the bus
stages in the column. The east leaves hang on ``clknet_4_15_0_clk_regs``,
whose buffer stands in the column at (177.3, 31.1) um and whose wire runs
110 um over the east field to them; the column leaves 49 to 54 hang on a
level-4 buffer in the west strip at (9.1, 96.7) um, so their clock goes
out to the west edge and back, about 270 um. No ECO of this run moves
them: the cure is a tree built for each area (west strip, column, east
strip) from the root in the column, in the clock tree stage, and it
needs the clock tree, global route and detailed route again.

**SRAM clock lead.** The SRAM branch (``flow/cts.tcl``) is balanced on
estimated clock wires; on the routed ones of run r21 it leads the
registers by 127.8 to 169.8 ps at SS (spread 42.0 ps) and its FF spread
is 21.8 ps. The ECO does not yet measure or trim it.

**Setup at SS in func.** The worst path of run r21 runs from
``u_core/u_store/ahead_hot[12]`` to ``request_row[1][5]``, in the store's
fill planning, across the bus column; the threshold swaps stop at
-228.9 ps, and the repair step leaves setup alone.

6. Open
=======

* The ECO of try 3 ended with the five M4 violations at the SRAM edges
  (section 3), which need the macro placement changed (section 5); LVS
  and the ring clock's slew are not judged on a database of run r22.
* Hold at FF (-35.7 ps) and slew at SS (2,843 pins) stay as run r21
  left them. The repair that try 1 made (hold +15.0 ps and no slew or
  capacitance miss in the session) cannot stand in the ECO at the cost
  of a whole detailed route (try 2). The plan: repair design and hold in
  the global route stage with margins for what extraction adds there,
  from run r21's routed figures against its global-route figures, so
  that the detailed route stage routes the repairs.
* Port skew of ``clk`` and the SRAM clock lead (section 5): the clock
  tree stage builds the always-on register tree across the fields; a
  tree for each area is the cure, and it needs the clock tree, global
  route and detailed route again.
* Setup at SS in func, -228.9 ps after the threshold swaps.
* The detailed route stage's own run of the changed script has not been
  made: the stand-in's database is the run r21 route, which the router
  repeats at a pinned thread count (runs r20 and r21).
* Any detailed route costs a pass over the whole die for each of its
  first iterations, 35 to 50 minutes each on 8 threads at about 43 GB,
  however few nets changed (sections 2 and 3).
