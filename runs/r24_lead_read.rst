=======================================================================
Run r24: the lead-read arrival store through placement and global route
=======================================================================

Run r24 takes the flow from synthesis on the RTL of commit 66861aa, in
which the arrival store reads the list of p + 7 ahead and captures it on
the step edge that releases its window slot (specification, section
3.4). The change adds selects and a clear to the slot capture and the
free-row release, which the design review (section 4, finding L6) left
to be timed with the whole design. The run is a clean build of main,
with every flow script as in run r23 except the one change of
section 1. Every figure names the database that it was read on.

1. Global placement
===================

At the stock density-penalty step the placer diverged on the new
netlist. Its routability rounds found no placement less congested than
the one after their first round, reverted to it, and the last Nesterov
pass then drew the cells apart again:

.. code-block:: text

         700 |   0.2421 |  8.288346e+05 |  -42.50% |  9.24e-07 |
         730 |   0.1528 |  8.920431e+05 |   +3.46% |  2.94e-06 |
         760 |   0.1969 |  1.232931e+06 |  +13.43% |  9.13e-06 |
   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low
   and increasing relative to minimum,and the HPWL has significantly
   worsened. Consider re-running with a smaller max_phi_cof value.

The same netlist in a clean clone under the CI command failed the same
way, so the placer repeats itself and CI would have failed. The density
penalty's growth was capped below the stock 1.05 an iteration, as the
message suggests. Two placements of the same database were made side by
side, one at 1.04 and one at 1.03, on 4 threads each:

.. table:: Global placement of run r24 by penalty step

   ============ ============ ============== =================== ===============
   Step         Iterations   Legalized wire Weighted congestion Cells outside
                                            (routability)       their area
   ============ ============ ============== =================== ===============
   1.05 (stock) diverged     --             1.2726 (minimum)    --
   1.04         984          1,041,712 um   1.1823              15 west, 1 top
   1.03         3,368        1,085,397 um   1.1295              21 west
   ============ ============ ============== =================== ===============

Both converged. The flow takes 1.04 (commit b5f2ff6), the smallest change
from the stock step, with 4% less wire than 1.03. The cells that the
first legalizing leaves outside their area are moved back into it by
the stage's own legalizing step (``legalize``). The stage's database in the flow is the 1.04 placement, which the
stage gives again from the committed script. The floorplan check on it
passes: the west field holds 7,108.8 um2 of cells on 15,001.4 um2 of rows
(47.4%) and the east field 3,114.2 um2 on 7,257.9 um2 (42.9%), against
46.7% and 42.3% for the run r16 placement of the old netlist. A clean
clone of commit b5f2ff6 passed the CI command in 23 minutes.

2. Detailed placement
=====================

Synthesis gave 77,963 cells (run r13: 77,178). After the detailed
placement stage's repairs the report reads:

.. table:: Detailed placement of run r24 against run r23

   ============================ ================ ================
   Figure                       Run r23          Run r24
   ============================ ================ ================
   WNS at SS                    -91.1 ps         -77.7 ps
   TNS at SS                    -34.4 ns         -27.8 ns
   logic cells                  --               85,195
   arrival store cells          --               41,004
   SLVT share                   --               26.9%
   ============================ ================ ================

The worst endpoints are the same groups as in run r23, the bank
addresses of the east banks 4 to 7 and the pricing unit's ``s1_fresh``
registers, with one slot list register of the window among them:

.. code-block:: text

   u_core/u_store/u_bank4/u_macro/addr_in[1] (fakeram7_64x256)  729.0  806.7  -77.7 (VIOLATED)
   u_core/u_store/u_bank6/u_macro/addr_in[2] (fakeram7_64x256)  729.0  806.0  -77.0 (VIOLATED)
   u_core/u_store/slot_list[1][225]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  861.0  925.9  -64.9 (VIOLATED)
   u_core/u_pricing/s1_fresh[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  852.6  913.5  -60.9 (VIOLATED)

So at placement the lead read costs no setup: the worst path starts at
``request_pos``, the fill planning's request register, as before.

3. Synthesized netlist
======================

``signoff run --only gatesim,size`` on the run's synthesized netlist
passed the size check (77,950 cells) and every run of the bench on that
netlist, each from the three random start states and the all-ones one,
``readahead`` among them (12 of 13 items). The thirteenth item, the
final netlist, had nothing to read, since the run has no final stage.

4. Clock tree
=============

The clock-tree stage ran unchanged from run r23 (commit 3bcfceb and
later) and ended after 55 minutes (09:14 to 10:09). The table sets its
figures, on estimated wires, beside those of run r23.

.. table:: Clock tree of run r24 against run r23

   ================================ ===================== =====================
   Figure                           Run r23               Run r24
   ================================ ===================== =====================
   setup at SS, before repair       --                    -110.4 ps
   setup at SS, end of stage        -142.6 ps             -108.9 ps
   TNS at SS, end of stage          -55.0 ns              -57.4 ns
   hold at FF, end of stage         +8.2 ps               +7.9 ps
   hold buffers                     1,538                 1,949
   shift hold, before repair        --                    -21.5 ps at 72 of
                                                          11,367 scan inputs
   shift hold, end of stage         met                   +7.9 ps, none failing
   SRAM lead at SS                  102.8 ps, spread      102.6 ps, spread
                                    8.8 ps                6.7 ps
   SRAM lead at FF                  45.5 ps, spread       47.4 ps, spread
                                    19.9 ps               16.9 ps
   ================================ ===================== =====================

The failing endpoints on the tree's estimates, grouped, are the bank
addresses and enables (every bank, worst -108.9 ps at bank 6), 261 slot
list registers of the window (worst -64.6 ps), the fill planning's
request registers and held lists (-49.5 ps), and the pricing unit's
``s1_fresh`` and ``s0`` registers (-48.3 ps). The worst path starts at
``stepped`` on a leaf at 451.9 ps and ends at the address of bank 6,
clocked at 302.6 ps, through 21 cells of the fill planning:

.. code-block:: text

   Startpoint: u_core/u_store/stepped$_SDFF_PN0_
   Endpoint: u_core/u_store/u_bank6/u_macro
                         451.9  451.9   clock network delay (propagated)
                               1263.7   data arrival time
                         302.6 1211.6   clock network delay (propagated)
                         -50.0 1154.8   library setup time
                               -108.9   slack (VIOLATED)

A reading of each bank's worst path on both sides of the macro, at SS
for setup and FF for hold, shows where the lead could be traded:

.. table:: Worst slack through each bank on the run r24 tree (ps)

   ====== =============== ============= ============== =============
   Bank   Read-out setup  Input setup   Read-out hold  Input hold
   ====== =============== ============= ============== =============
   0      -38.6           -78.9         132.7          34.5
   1      -2.2            -52.2         172.7          36.9
   2      34.2            -82.5         131.4          39.9
   3      40.3            -74.2         165.2          38.6
   4      31.8            -89.4         135.4          33.5
   5      77.5            -53.3         168.1          43.3
   6      -41.8           -108.9        154.8          30.7
   7      -49.0           -72.3         215.7          57.4
   ====== =============== ============= ============== =============

Banks 2 to 5 have read-out slack that a shorter lead would give to their
inputs, about 60 ps each at SS, but that takes their lead under the
specification's 90 ps and their input hold at FF toward zero, so it is a
change of the clocking plan and not made here. Banks 0, 1, 6 and 7 fail
on both sides, so the cure there is in the fill planning's depth and the
placement of its cells, not in the clock.

5. Global route
===============

The global-route stage ran unchanged from run r23 (commit eba1947) from
10:09 to 12:34 (145 minutes; run r23: 168). Its first route left 94 overflows after 5 rounds (M2 2, M4 12,
M5 41, M6 39; run r23: 88), so the stage's retry of 30 rounds followed,
which ended without overflow in 1,503,486 um of wire (run r23:
1,560,548 um). On those routes, before any repair, setup read -165.5 ps
at SS (TNS -116.7 ns) and hold -11.8 ps at FF, against -189.0 ps and
-18.2 ps in run r23.

The stage's steps, as its log prints them, against run r23:

.. table:: Global route of run r24 against run r23 (GR parasitics)

   ============================== ======================= =======================
   Step                           Run r23                 Run r24
   ============================== ======================= =======================
   before repair                  -189.0 ps, TNS          -165.5 ps, TNS
                                  -115.7 ns, hold         -116.7 ns, hold
                                  -18.2 ps                -11.8 ps
   first round, legalized and     -213.3 ps, TNS          -160.0 ps, TNS
   routed                         -25.1 ns, hold -4.7 ps  -31.5 ns, hold +1.1 ps
   SRAM lead before the trim      116.8 to 159.0 ps       113.1 to 158.0 ps
                                  (spread 42.3 ps)        (spread 44.9 ps)
   clock corrections              24 SRAM lead buffers,   22 SRAM lead buffers,
                                  1 area buffer;          1 area buffer;
                                  -213.3 ps, TNS -47.1 ns -119.4 ps, TNS -35.4 ns
   second round (slew, hold at    -219.6 ps, TNS          -108.3 ps, TNS
   15 ps), legalized and routed   -64.7 ns, hold +9.3 ps  -33.9 ns, hold +8.0 ps
   SRAM lead at the end, SS       94.4 to 117.1 ps        93.8 to 113.1 ps
                                  (spread 22.7 ps)        (spread 19.4 ps)
   SRAM lead at the end, FF       spread 17.0 ps          48.5 to 69.2 ps
                                                          (spread 20.8 ps)
   ============================== ======================= =======================

The first round's setup repair of the worst 5% of 3,703 failing
endpoints ran from 10:35 to 11:50 and left the worst endpoint, the
address of bank 6, at -126.9 ps throughout, while it brought TNS down.
Unlike run r23, the clock corrections gained 40.6 ps: the trim delays the
SRAM clocks of 22 leaves, and the bank inputs, which hold the worst
paths of this run (section 4), gain what the read-out paths lose. The
second round then gained 11.1 ps more instead of losing 6.3 ps. The
incremental routes reported no overflow in the log. At the end the SS
lead lies inside its 90 to 120 ps window with 19.4 ps of spread, but the
FF spread, 20.8 ps, is 0.8 ps over its 20 ps.

The congestion map at the stage's end (``congestion_r24.png``) is hottest
south of the east banks, where the store's east cells stand, and between
the west bank stacks, as in run r23.

6. Detailed route
=================

The detailed route of the run's global routes started at 12:39 on
8 threads. Pin access took 3 minutes 45 seconds, and the first
iteration 35 minutes 32 seconds with a peak of 36.6 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 55333.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0      1   3244    146   1446     42   1184    115   1256     66    929     27    237
   eolKeepOut           0      0  16881      0   2575      0   3465      0   1377      0    453      0     73
   [INFO DRT-0267] cpu time = 04:22:12, elapsed time = 00:35:32, memory = 35240.96 (MB), peak = 36574.59 (MB)

That is over the 30,000 of the specification's convergence target and
above the 48,901 of run r21 after its first iteration, with the mix
that run record r20 gives for that count: end-of-line keep-outs on M2
(16,881 here, 17,295 there) lead, then shorts and spacing on M2 to M5. The wire is 1,341,417 um. The route was stopped early in its
second iteration, since it could not end in the time that was left, so
whether it converges is not known.

7. Not run
==========

* The rest of the detailed route of run r24 (section 6), the ECO, the
  final stage, the whole sign-off run and the project's checks. The flow from synthesis to the
  end of global routing took about 4 hours 10 minutes of stage time
  (synthesis 5 minutes, the floorplan stages 5, global placement 25,
  detailed placement 16, the clock tree 55 and the global route 145),
  and the detailed route takes about four more (run r21), so the run cannot reach the routed layout
  in the session that starts it.
* No timing of the lead-read RTL on extracted parasitics exists, and the
  routed figures in the README still come from run r21.

8. Open
=======

* Setup at SS: the bank inputs fail at every bank after the tree, and
  the read-out paths of banks 0, 1, 6 and 7 too (section 4). The
  address multiplexer of each group takes its selects from the fill
  arbitration of the same cycle (``request_ok``, then the group masks),
  about 20 cells behind ``stepped`` and the request registers, while
  its data inputs are registered, so the cure lies in the RTL (selects
  made a cycle earlier) or in the clocking plan (a shorter lead on banks
  2 to 5), each a change that gets a review of its own.
* The functional SDC, which the flow reads with ``scan_en`` free, gives
  ``scan_in[1]`` and ``scan_out[1]`` the core clock, while the chain
  behind them runs on ``ring_clk`` and the shift SDC gives them the ring
  clock. In the flow the input is therefore a crossing: its hold is not
  checked, so no stage repairs it, which fits the shift hold miss of
  ``scan_in[1]`` that sign-off found on the run r21 stand-in, and after
  this run's tree the path misses its 909 ps crossing bound by 27.1 ps.
  Giving both ports the ring clock in the functional SDC changes every
  stage's inputs from global placement on, so it waits for the next run
  that starts there.
