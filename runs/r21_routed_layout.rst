==============================================================
Run r21: the first routed layout and its whole sign-off run
==============================================================

Run r21 is the detailed-route stage of commit 5ee5bdb on the run r20
global routes (run r19 clock tree), in the main checkout with 8 threads,
followed by the later stages and the whole sign-off run on a stand-in:
the stage's own database of its last iteration, which the stage writes
beside its output when violations remain. Section 1 gives the detailed
route, section 2 the stages after it on the stand-in, section 3 the
sign-off run, section 4 the project's own checks, and section 5 what the
run leaves open. Every figure names the database that it was read on.

1. Detailed route
=================

The stage (``flow/detail_route.tcl``) ran from 08:46 to 12:46, 4 hours
0 minutes with pin access, on 8 threads, and peaked at 39.8 GB. It
repeated run r20's first three iterations to the violation (the router
is deterministic at a pinned thread count), and went on:

.. table:: Violations by iteration (run r21)

   ========= ================ ============ ==========
   Iteration Kind             Violations   Minutes
   ========= ================ ============ ==========
   0         optimization     48,901       50
   1         optimization     13,138       64
   2         optimization     12,701       44
   3         optimization     1,645        26
   4         optimization     444          8
   5         optimization     243          3
   6         optimization     180          2
   7         optimization     169          3
   8         optimization     114          3
   9         optimization     69           4
   10        guides           40           4
   11        guides           30           3
   12        guides           14           3
   13        guides           13           1
   14        guides           13           1
   15        guides           13           1
   16        stubborn tiles   6            11
   ========= ================ ============ ==========

The first iteration is above the specification's 30,000, and the
route ended at 6 violations, so the stage failed as written (any
violation after iteration 16) and kept its database as
``12_detail_route.failed.odb``. The six, from the router's report::

   Short          VDD_OPT and u_core/u_store/net3308        M3 (190.74, 32.65)
   Metal Spacing  bank_rdata[1536] and u_bank3/u_macro      M4 (198.25, 133.25)
   Metal Spacing  bank_rdata[1024] and u_bank5/u_macro      M4 (198.25, 86.45)
   Metal Spacing  entries[0] and u_backtrace/u_stack        M4 (274.34, 49.25)
   Metal Spacing  lit_choice[0] and u_pricing/u_litp1       M4 (19.57, 91.25)
   Metal Spacing  bank_rdata[0] and u_backtrace/u_trace1    M4 (240.93, 133.25)

Five are M4 wires against an SRAM's obstruction at its pin edge, one is
a signal on M3 against a VDD_OPT strap. Iterations 13 to 15 held 13;
the stubborn-tile iteration halved them. Which settings clear the last
ones (a second stubborn pass on the failed database, a wider keep-out at
the SRAM pin edges) has not been tried.

2. Later stages on the stand-in
===============================

The failed database was copied into a clean clone of commit 5ee5bdb,
whose build folder held copies of the main checkout's stage databases
and content hashes, as ``12_detail_route.odb``; ``make route`` then ran
the threshold ECO, the final stage and the GDS stream there (12:47 to
12:58). The ECO read the extracted routes::

   eco: before   setup  -382.1 ps, TNS    -65.3 ns, hold  -35.7 ps
   eco: 24768 of 88856 cells are SLVT (27.9%), 2777 swaps allowed
   eco: round 2  setup  -228.8 ps, TNS    -26.9 ns, hold  -35.7 ps
   eco: after    setup  -228.9 ps, TNS    -20.7 ns, hold  -35.7 ps
   eco: 1808 swaps written to build/flow/13_eco.swaps

Setup on the extracted routes stood 108 ps below the global-route
figure (-274.2 ps); the swaps took it to -228.9 ps within two rounds,
and rounds 3 to 16 only lowered the TNS. The final stage gave the 1,318
switched clock-tree cells the parser's prefix, as in the trial of run
r20, and placed fill with 105,189 power pins on VDD_OPT.

The picture ``routed_r21.png`` is the final stage's view of the routed
layout (scaled down), the README's picture.

3. Sign-off
===========

``signoff run signoff/opp_slice.toml --record`` on the stand-in's final
database and GDS (from 12:58).

The table gives each check's verdict and item count as the tool printed
them, with the failing items in short. The run took
4,083 s and ended ``SIGNOFF FAIL``: 14 checks passed; rtl, crossings,
power, ir, corners, parasitics, sdc, constrained, exceptions and record
failed, all but crossings only on pending rows of the unrouted run r13
that no longer fail; routing, lvs, slack, clocks and electrical are open
on their pending rows. Its figures went into ``runs/signoff.csv``
(``--record``): setup -0.229 ns, hold -0.036 ns, 54,043 timed endpoints,
1.361 m of wire, 149.9 mW, 12,492 um2 of cells.

.. table:: Sign-off checks on the run r21 stand-in

   ============ ======== ==================================================================
   Check        Verdict  Items and figures
   ============ ======== ==================================================================
   lock         PASS     2 of 2
   design       PASS     14 of 14
   placement    PASS     4 of 4
   size         PASS     2 of 2
   structure    PASS     6 of 6
   bench        PASS     16 of 16
   grid         PASS     9 of 9
   coverage     PASS     3 of 3
   crossings    FAIL     8 of 10: the ring chain ends on ``u_aon.u_ring_node.cmd_addr``
                         at ``scan_out[1]``, which the static entry did not name
   equiv        PASS     6 of 6
   gatesim      PASS     24 of 24
   mutants      PASS     2 of 2
   lvs          OPEN     6 of 7: 1 short, VDD_OPT to ``u_core/u_store/net3308``
   macros       PASS     19 of 19
   parasitics   FAIL     3 of 4: the extraction items pass; the fail is the pending row
                         written for the unrouted run r13, which no longer fails
   electrical   OPEN     1 of 19: slew over 0.32 ns at 2,843 pins at SS (1,489 TT,
                         1,526 FF), worst 0.83 ns at ``u_core/u_store/_32660_/A2``;
                         capacitance over at 4 to 5 pins
   power        FAIL     4 of 5: the same stale pending row
   slack        OPEN     41 of 51: setup -228.9 ps at SS in func, 792 of 24,466
                         endpoints, TNS -20.7 ns (iso +14.1 ps, TT +1.7 ps); hold at FF -35.7 ps (func, 28
                         endpoints), -29.0 ps (iso), -35.7 ps (shift); hold misses
                         at SS and TT down to -28.9 ps
   corners      FAIL     14 of 15: the same stale pending row
   drc          PASS     3 of 3, on 114 of the die's 570 windows (the tool's sample);
                         the SRAMs are black boxes taken as their LEF pins
   routing      OPEN     4 of 7: the router's 6 violations (5 M4 spacing at SRAM pin
                         edges, 1 M3 short to VDD_OPT); no followpin short (run r13
                         had 26)
   ir           FAIL     3 of 4: its items pass (VDD 1.59%, VDD_OPT 1.98%, VSS 1.95%
                         against 2.4%, fed at the M9 pin shapes of the bumps); the fail
                         is the stale pending row
   rtl          FAIL     7 of 8: its items pass (133 of 37,503 compare points rest on
                         20,000 random cycles; compared with ``scan_en`` = 0); the fail
                         is the stale pending row of the r13 differences
   clocks       OPEN     15 of 24: port skew of ``clk`` 58.0 ps at SS in func (45.5 ps
                         allowed; 57 of 1,476 port registers), 82.1 ps in iso; clock
                         slew 158.7 ps at TT (60 ps allowed) at 59 ``ring_clk`` pins
   exceptions   FAIL     3 of 4: the stale pending row
   constrained  FAIL     26 of 27: the stale pending row
   sdc          FAIL     30 of 31: the stale pending row
   goals        PASS     5 of 5
   record       FAIL     0 of 1: the stale pending row; 19 figures written
   ============ ======== ==================================================================

The worst setup path runs from ``u_core/u_store/ahead_hot[12]`` to
``u_core/u_store/request_row[1][5]``, in the store's fill planning. The
hold misses are scan paths (``QN`` to ``SI`` between neighbouring
flops of the location table, ``seq_data`` to ``skid_data`` in the
sequence port) and ``scan_in[1]`` to the ring reset synchronizer in the
shift mode: the global-route stage repaired hold on estimated routes,
and the routed ECO swaps thresholds only. The slew misses sit on the
store's wide selects; the global-route stage repaired electrical rules on
estimated routes (412 buffers), and no stage repairs them on extracted
ones.

4. Own checks
=============

.. table:: Own checks on the run r21 stand-in

   ================================= ======== ================================================
   Check                             Verdict  Figures
   ================================= ======== ================================================
   ``scripts/cell_checks.tcl``       PASS     88,856 placed cells, 26,576 SLVT (29.9%,
                                              limit 32%), utilization 57.0%, starting 53.1%
   ``scripts/floorplan_check.tcl``   FAIL,    west field 51.3%, east 49.5% of their rows;
                                     then     the first try stopped in its routing-layer
                                     PASS     part (below); 0 nets above M7 after the fix
   ``scripts/sram_clock_lead.tcl``   FAIL     SS: registers 436.2 ps (mean of 9,739), SRAM
                                              lead 127.8 to 169.8 ps, spread 42.0 ps; FF:
                                              registers 259.3 ps, lead 73.9 to 95.7 ps,
                                              spread 21.8 ps
   ``scripts/xcheck_sim.sh``         PASS     52 s
   ``scripts/scan_shift_sim.sh``     PASS     8 chains, 0 mismatches, 0 unknown, 1,354 s
   ``scripts/powerdown_sim.sh``      PASS     24,751 cycles, 4,595 off in three
                                              power-downs, 170 sequences, 1,443 ring frames,
                                              19 STATUS reads, 24,701 bus cycles, 71,842
                                              unknown checks, 1,803 s
   ``scripts/power_ir.tcl``          PASS     VDD 1.51%, VDD_OPT 2.29%, VSS 2.31% at 154.2 mW (TT)
   ================================= ======== ================================================

The floorplan check had never met a routed wire: its routing-layer part
called a wire method that this OpenROAD does not have, and stopped.
Commit 2bc21c7 walks each wire with the wire decoder, and a copy of the
run r19 global placement with one net wired on M8 fails it (``FAIL: net
bus_in[0] is wired on M8, above M7``). The fixed script passed on the
stand-in's final database.

.. table:: Static IR on the run r21 stand-in (``scripts/power_ir.tcl``, TT, fed only at the bumps)

   ======== ====== ======== ========= ======== ============ ==================================================
   Rail     Bumps  Sources  Drop (mV) Drop (%) x 1.25 (%)   Worst point
   ======== ====== ======== ========= ======== ============ ==================================================
   VDD      2      6        10.60     1.514    1.893        ``output952``, M1 at (147.0, 2.4) um
   VDD_OPT  7      19       16.00     2.286    2.857        ``u_core/u_store/u_bank1/u_macro``, M1 at (214.9, 156.7) um
   VSS      9      25       16.20     2.314    2.893        ``u_core/u_backtrace/u_stack/u_macro``, M1 at (266.0, 38.1) um
   ======== ====== ======== ========= ======== ============ ==================================================

Every rail is within 2.4% and, at 1.25 times the power, within 3%; the
script ran 396 s. The maps are ``ir_VDD_r21.png``, ``ir_VDD_OPT_r21.png``
and ``ir_VSS_r21.png``, scaled down.

The power script read 15.8 mW on VDD and 138.4 mW on VDD_OPT (72.4 mW of
cells, 40.2 mW of SRAM Liberty power and the specification's 66.0 mW on
top), 154.2 mW in all, as in the trial of run r20 (153.9 mW): the grid
is unchanged, and routing changes little of the power. The SRAM clock
lead grew against the estimate after the tree (104.7 ps at SS): on the
routed wires the registers' mean arrival at SS is 436.2 ps, and the
SRAMs, on their own branch, arrive 127.8 to 169.8 ps before it.

5. Open
=======

* Detailed route: 6 violations left (section 1); the stage fails, so
  the later stages ran on a stand-in. Not tried: a second stubborn-tile
  pass on the failed database, keep-outs at the SRAM pin edges.
* The first iteration left 48,901 violations against the specification's
  30,000, and the stage took 4 hours 0 minutes against its four.
* Setup -228.9 ps at SS after the threshold ECO; hold at FF -35.7 ps in
  func and shift, -29.0 ps in iso; slew at 2,843 pins. The routed ECO
  repairs neither hold nor slew.
* SRAM clock lead on the routed wires: 127.8 to 169.8 ps at SS, spread
  42.0 ps at SS and 21.8 ps at FF.
* Crossings: the static entry to ``scan_out`` names ``cmd_addr`` in
  place of ``cmd_data``; ``signoff run --only crossings`` on the same
  stand-in then passed its 10 items (naming both failed, since an entry
  whose source matches no crossing fails too).
* Clocks: port skew of ``clk`` at the port registers (58.0 ps against
  45.5 ps) and clock slew at TT on the ring clock's leaves (158.7 ps
  against 60 ps).
* The pending rows of parasitics, power, corners, ir, rtl, sdc,
  constrained, exceptions and record were stale:
  those checks' own items pass on the routed layout, and the rows are
  gone.
