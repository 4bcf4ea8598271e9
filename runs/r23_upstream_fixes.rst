=======================================================================
Run r23: stacked SRAMs apart, always-on trees by area, repair on routes
=======================================================================

Run r23 takes the causes that run r22 found (run record r22, section 5)
to the stages where they arise, and runs the flow again from the macro
placement in a clean build of main. Section 1 gives the changes, section
2 the trial sessions that tried them on databases of earlier runs, and
section 3 the run itself as far as it went, stage by stage. Section 4
lists what was not run and section 5 what stays open. Every figure names
the database that it was read on.

1. Changes
==========

.. table:: Changes of run r23

   ======== ============================== =====================================================
   Commit   Stage                          Change
   ======== ============================== =====================================================
   b798e3d  macros (``flow/macros.tcl``)   a gap of 1.44 um (30 M4 tracks) under every macro
                                           that stands on another, at all six such boundaries
   3bcfceb  clock tree (``flow/cts.tcl``,  the always-on trees of ``clk`` and ``ring_clk``
            ``flow/clock_trees.tcl``)      rebuilt by area after the tree builder; the areas
                                           of ``clk`` balanced at SS
   b3d36f0, global route                   slew and capacitance repaired with 20% margins; the
   86f87fe, (``flow/global_route.tcl``)    SRAM clock lead trimmed and the areas of ``clk``
   eba1947                                 balanced on the global routes; a second round of
                                           slew, capacitance and hold repair (15 ps margin)
                                           on the legal placement and its routes
   9f3a327  ECO (``flow/eco_repair.tcl``)  no detailed route when no net lost its wires
   ======== ============================== =====================================================

**Gap between stacked SRAMs.** The five M4 spacing violations of the run
r21 route, which the run r22 ECO met again, stood where one SRAM abuts
another above it: the upper one's first pin lies 48 nm above the shared
edge and the lower one blocks M1 to M4 up to it. The gap is narrower than
the two 1 um row keep-outs, so no row and no cell stands in it.

**Always-on trees by area.** The tree builder clusters the always-on
registers of the west strip, the bus column and the east strip without
regard to the fields between them. ``split_by_area`` works from the
leaves up: a buffer whose loads stand in more than one area keeps those
of its largest area and gets a copy, on the same input net, for each
other area; a buffer outside the area of its loads moves to their
centre; a net driven from one strip with a load in the other gets a
relay buffer in the column. Every register keeps its number of buffers
from the root. ``balance_areas`` then puts delay buffers in front of the
first buffer of each early area of ``clk``, with the step measured after
each round and an area within three quarters of a step left alone.

**Repair on the global routes.** The global-route stage now repairs slew
and capacitance with 20% margins, setup on the worst 5% as before and
hold with 10 ps, and places and routes that (first round). On the legal
placement and its routes it then trims the SRAM clock lead (a delay
buffer in front of each leaf whose lead exceeds 105 ps by more than half
a step, in rounds) and balances the areas of ``clk`` once more, from the
first buffer of each area, and places and routes those buffers. A second
round repairs slew, capacitance and hold (15 ps margin) again and places
and routes those cells.

2. Trial sessions
=================

**Area rebuild on the run r19 tree.** ``flow/clock_trees.tcl`` ran in a
session on the clock-tree database of run r19 (the one under the run r21
route), with placement estimates (``set_wire_rc -clock -layer M5``) and
propagated clocks:

.. table:: Always-on trees before and after the rebuild (run r19 tree, estimates, SS)

   ======================================= ============ ================ ================
   Figure                                  Before       After the split  Legalized
   ======================================= ============ ================ ================
   ``clk``: copies, moves, relays          --           10, 5, 0         --
   ``ring_clk``: copies, moves, relays     --           5, 9, 1          --
   ``clk`` port registers (bus, sequence    397.7 to     403.5 to 451.5   431.5 to 479.3
   port, 1,186), arrival                   507.2 ps     ps               ps
   of them beyond 45.45 ps of their mean   24           0                0
   mean arrival by area (west, column,     420.3 (one   456.6, 439.2,    459.9, 467.5,
   east)                                   tree)        448.2 ps         449.5 ps
   ``ring_clk`` worst sink slew            265.9 ps     13.8 ps          27.5 ps
   ======================================= ============ ================ ================

The balancing put one delay buffer in front of the column's first buffer
(a step of 25.0 ps) and stopped with the east area 16.9 ps early, under
three quarters of that step. Worst setup and hold of the session after
legalizing: -149.3 ps and -46.0 ps (before the clock tree stage's own
repairs, which the trial did not run).

**Global-route repair.** Trial sessions ran the stage's repair code on
databases of run r19 and r23; each fault that they met changed the
stage before the run's own global route reached that point.

* On the run r20 global-route database with its guides read back: the
  router cannot estimate parasitics from guides (GRT-0008), so the
  timing of that session says nothing, but ``insert_buffer`` crashed in
  front of an SRAM leaf (SIGFPE in ``dpl::Opendp::pointOffMacro``), with
  the detailed placer not yet set up in the session, and the resizer
  stopped with EST-0104 (inconsistent parasitics) while the new delay
  nets had no global route. The SRAM lead trim, with buffers made in the
  database, took 15 delay buffers in four rounds at a measured step of
  17.3 to 18.9 ps.
* The stage with its setup repair left out for time, on the run r19
  clock-tree database: the global route repeated run r19 (overflow after
  5 rounds, none after 30; -240.6 ps and -19.7 ps before repair); slew
  and capacitance repair with the 20% margins inserted 1,105 buffers on
  639 nets and resized 266 cells (against 412 buffers without margins in
  run r20), hold repair 170 buffers to +10.0 ps. On those global routes
  the SRAM clock lead read 125.7 to 170.9 ps at SS (spread 45.2 ps) and
  71.1 to 94.5 ps at FF, close to the 127.8 to 169.8 ps that the routed
  wires of the run r21 stand-in gave, and the trim put 31 delay buffers
  in front of the leaves in four rounds (13, 9, 7 and 2; step 17.3 to
  18.3 ps). The legalizing that followed crashed the session (SIGSEGV in
  ``grt::GlobalRouter::addDirtyNet`` from ``dbInst::setOrient``).
* A reproduction on the run r23 clock-tree database (global route of 5
  rounds, delay buffers in front of four SRAM leaves, legalizing inside
  an incremental route) crashed in the same place with the delay
  buffers and their nets made in the database before the incremental
  route began, and passed the legalizing with the buffers made by
  ``insert_buffer`` after a first legalizing, or made in the database
  after the incremental route began. The stage now makes its delay
  buffers with ``insert_buffer`` after the first round's legalizing,
  and places and routes them before the second round (commit 86f87fe).

The first global route of run r23 (commit b3d36f0) was stopped in its
setup repair once the reproduction showed that it would crash at the
same legalizing; its figures before repair are given below. The second
(commit 86f87fe) was stopped in its setup repair too, when a check of
``insert_buffer`` on the run r23 clock tree showed that the tool appends
a number to the buffer name that it is given, so that the stage's lookup
of the new buffer by that name would have failed; the stage now finds the
buffer as the driver of its load (commit eba1947). A trial of that stage
with its setup repair left out ran beside the third try on the run r23
clock-tree database, to show the later steps before the run reaches
them (a session of 01:00 to 02:36):

.. table:: Trial of the global-route stage on the run r23 clock tree, setup repair left out

   =========================== ================================ ===================================
   Step                        Changes                          After (GR parasitics)
   =========================== ================================ ===================================
   global route                88 overflows after 5 rounds,     setup -189.0 ps at SS (TNS
                               none after 30                    -115.7 ns), hold -18.2 ps at FF
   first round                 1,413 buffers on 803 nets        setup -219.8 ps (TNS -124.0 ns),
                               (slew, capacitance, 20%          hold -4.6 ps
                               margins), 486 hold buffers;
                               legalized and routed
   SRAM lead before the trim   --                               117.4 to 159.4 ps at SS (spread
                                                                42.1 ps), 66.1 to 86.9 ps at FF
   clock corrections           24 SRAM lead delay buffers in    setup -218.6 ps (TNS -148.4 ns),
                               three rounds (step 17.9 to 18.7  hold -4.6 ps; area means 440.2,
                               ps); one delay buffer in front   432.6, 441.7 ps at SS (column,
                               of the east strip's first        west, east; east was 420.2 ps)
                               buffer; legalized and routed
   second round                361 buffers on 218 nets, 47      setup -283.7 ps (TNS -154.8 ns),
                               resized; 1,258 hold buffers      hold -0.8 ps
                               (15 ps margin); legalized and
                               routed
   SRAM lead at the end        --                               97.4 to 113.6 ps at SS (spread
                                                                16.2 ps), 48.2 to 65.7 ps at FF
                                                                (spread 17.5 ps)
   =========================== ================================ ===================================

The trim brings the lead into the specification's window with its spread
under 20 ps at both corners, on global routes, which read close to the
routed wires in the trial on the run r19 tree above. The second round
costs setup: its 1,258 hold buffers and the legalizing of them took the
worst slack from -218.6 ps to -283.7 ps, and hold, repaired to +15 ps,
read -0.8 ps after legalizing and routing. Which paths lost setup has
not been read; the hold margin and the order of the two rounds are the
next things to judge. The picture ``congestion_r23_trial.png`` is the
trial's congestion map after the second round (``save_image`` in the
stage): the heaviest use lies on the pin edges of the bank stacks, in an
arc through the east field below bank 5, and at the north end of the bus
column, as in run r20. The incremental route of the second round left 2
overflows of one track each (horizontal, at x = 100 um, y = 118 um,
between banks 0 and 2).

3. The run
==========

A clean build of main from the macro placement on (synthesis of run r19
unchanged).

.. table:: Stages of run r23

   ================ ============= ============ ======================================
   Stage            Start (UTC)   Minutes      Result
   ================ ============= ============ ======================================
   macros to taps   21:48         under 1      gaps at y = 131.808 / 133.248 and the
                                               five other boundaries
   global place     21:48         4            fields 46.8% and 43.3% of their rows
   detailed place   21:52         17           WNS -91.1 ps, TNS -34.4 ns at SS
                                               (ideal clocks, SRAM lead modelled);
                                               fields 49.6% and 48.9%
   clock tree       22:18         75           setup -142.6 ps at SS, TNS -55.0 ns,
                                               hold +8.2 ps at FF, shift hold +8.2 ps
                                               (0 of 11,344 scan inputs; -32.1 ps and
                                               45 before repair), 1,538 hold buffers
   global route,    23:33         stopped      88 overflows after 5 rounds (M4 3, M5
   first try                      at 00:29     24, M6 61), none after 30, 1,560,548
                                               um; before repair -189.0 ps at SS
                                               (TNS -115.7 ns), hold -18.2 ps at FF
   global route,    00:29         stopped      the same figures before repair
   second try                     at 01:00
   global route     01:00         168          setup -219.6 ps (TNS -64.7 ns), hold
                                               +9.3 ps at FF (below)
   ================ ============= ============ ======================================

The picture ``placement_r23.png`` is the detailed placement as the
report step draws it (``flow/report.tcl``): the gaps between the stacked
SRAMs, bank 6 over both literal price SRAMs at the west edge, the bank
stacks beside the bus column and bank 7 over both trace stores and the
sequence stack in the east field.

**Clock tree.** The area rebuild made 12 copies and 9 moves in the tree
of ``clk`` and 8 copies and 9 moves in that of ``ring_clk``, with no
relay. The stage's ``repair_clock_nets`` then put repeaters on three long
wires, among them the root wires to the strips' first buffers, so its
area balancing found two areas below the root net (west 342.9 ps,
column 351.4 ps at SS) and added no delay. Read on the stage's database
with placement estimates (a session of this run):

.. table:: Always-on trees after the run r23 clock tree (estimates)

   ============================== ======= ===================== ==========
   First buffer (area)            Sinks   SS arrival, mean      Worst sink
                                          (min to max), ps      slew at SS
   ============================== ======= ===================== ==========
   ``clk``, column                1,095   426.7 (392.9, 443.6)  63.2 ps
   ``clk``, east strip            98      414.5 (411.2, 415.2)  18.0 ps
   ``clk``, west strip            304     431.9 (424.2, 439.1)  18.5 ps
   ``ring_clk``, column           35      175.1 (159.8, 180.4)  28.1 ps
   ``ring_clk``, east strip       17      216.1 (215.7, 216.5)  12.4 ps
   ``ring_clk``, west strip       56      122.0 (114.5, 131.5)  18.6 ps
   ============================== ======= ===================== ==========

The 1,186 port registers of the bus and the sequence port lie within
392.9 to 443.6 ps at SS and 227.6 to 266.4 ps at FF, none more than
45.45 ps from their mean (the run r21 stand-in, extracted, had 57 of
1,476 port registers beyond it). The SRAM lead on the estimates is
102.8 ps with 8.8 ps of spread at SS and 45.5 ps with 19.9 ps at FF.
The global-route stage's area balancing, tried on this database with
placement estimates, puts one delay buffer in front of the east strip's
first buffer (414.5 to 435.8 ps) and leaves the other two.

**Global route.** The stage of commit eba1947 started at 01:00 from the
same clock-tree database:

.. table:: Global route of run r23 (GR parasitics)

   =========================== ================================ ===================================
   Step                        Changes                          After
   =========================== ================================ ===================================
   global route                88 overflows after 5 rounds,     setup -189.0 ps at SS (TNS
                               none after 30 (1,560,548 um)     -115.7 ns), hold -18.2 ps at FF
   first round                 1,413 buffers on 803 nets (20%   setup -213.3 ps (TNS -25.1 ns),
                               margins); setup repair of the    hold -4.7 ps
                               worst 5%: 1,468 cells resized
                               (1,090 to a faster threshold),
                               30 buffers, to -149.2 ps and an
                               endpoint TNS of -13.2 ns before
                               legalizing; 496 hold buffers;
                               legalized and routed
   SRAM lead before the trim   --                               116.8 to 159.0 ps at SS (spread
                                                                42.3 ps), 66.3 to 86.6 ps at FF
   clock corrections           24 SRAM lead delay buffers; one  setup -213.3 ps (TNS -47.1 ns),
                               delay buffer in front of the     hold -4.7 ps; area means 440.0,
                               east strip's first buffer        431.8, 441.5 ps at SS (column,
                                                                west, east; east was 419.9 ps)
   second round                333 buffers on 205 nets, 44      setup -219.6 ps (TNS -64.7 ns),
                               resized; hold repair of 1,296    hold +9.3 ps; 1 overflow of one
                               endpoints to +13.8 ps before     track left by the incremental
                               legalizing (RSZ-0064; the tool   route, at x = 103 um, y = 118 um
                               counts 3 hold buffers, and
                               1,198 new cells joined a field);
                               legalized and routed
   SRAM lead at the end        --                               94.4 to 117.1 ps at SS (spread
                                                                22.7 ps), 46.9 to 63.9 ps at FF
                                                                (spread 17.0 ps)
   =========================== ================================ ===================================

The stage ended at 03:48 (168 minutes) and wrote its database, guides
and the congestion map ``congestion_r23.png``, which looks like the
trial's. Against the run r20 route that run r21 detailed-routed
(-274.2 ps, hold -58.5 ps) it reads 54.6 ps better in setup and
+9.3 ps in hold; the SRAM lead is inside its window at SS but its
spread, 22.7 ps, is over 20 ps. Its setup repair took WNS from -189.0 ps to -149.2 ps before
legalizing, and legalizing and routing the first round gave back 64 ps;
the clock corrections left WNS as it was and took TNS from -25.1 ns to
-47.1 ns. Which endpoints grew has not been read; later SRAM clocks give
the address paths time and take it from the read paths.

4. Not run
==========

* The detailed route, the ECO, the final stage and sign-off of run r23:
  the clock tree and the global route (which ended at 03:48) took this
  session's time, and the detailed route takes about four hours (run r21). Its routing figures
  are therefore those of run r21 and r22 until that route is made.

5. Open
=======

* The detailed route of run r23, then the ECO, the final stage, the
  whole sign-off run and the project's checks: the routed figures that
  the changes of this run aim at (the five SRAM-edge violations, port
  skew and ring clock slew, slew, hold and the SRAM lead on routed wires)
  are not yet measured.
* Setup at SS: -142.6 ps after the clock tree of run r23 (run r21's
  routed stand-in: -228.9 ps after the threshold swaps); the worst paths
  stay the bank addresses across the bus column.
* The clock tree stage's own area balancing misses an area once
  ``repair_clock_nets`` has put repeaters on the root wires (section 3);
  the global route stage balances the areas again. Its delay buffers are
  made in the database, which is safe there, while the global route
  stage makes them with the resizer; the two ways are to become one when
  the clock tree stage runs again.
* The second repair round of the global route stage cost 65 ps of
  setup in the trial (section 2) for 1,258 hold buffers, and hold read
  -0.8 ps after its legalizing against its 15 ps target; the paths that
  lost setup have not been read.
* The mixed-traffic throughput (1.013 and 1.010 cycles per slot) is
  unchanged.
