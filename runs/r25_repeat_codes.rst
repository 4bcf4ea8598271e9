=======================================================================
Run r25: repeat codes after a literal run of 0, ring-chain scan ports
=======================================================================

Run r25 is a clean build from synthesis with two changes, one of the RTL
and one of the constraints, each mending a fault that the earlier runs
carried. Every flow script is as in run r24 except where section 1 says.
Every figure names the database that it was read on.

1. Changes
==========

Pricing (commit 0c1f56c). RFC 8878, section 3.1.1.5, shifts the repeat
codes when a sequence's literal length is 0: offset value 1 is then
rep1, 2 is rep2 and 3 is rep0 - 1, and rep0 has no repeat code. The RTL
and the reference model chose the repeat index from rep0, rep1 and rep2
whatever the source arrival's literal run, so every match that followed
a match, and every match at a block's first position, was priced with a
code that the entropy coder cannot send and carried a history that
differs from the decoder's. The case of the fault, a block of 8
positions with a match of offset 5 at position 0 and offsets 5 and 1 at
position 4 on code prices of 0, gave (0, 4, 5) then (0, 4, 5, last),
where (0, 4, 5) then (0, 4, 1, last) is due. The RTL now takes the run
of 0 from bit 0 of the source's one-hot LL code, which is a register,
and compares rep0 with ``s0_offset + 1`` beside the three repeat
compares. Specification section 2.3 gives the rule as a table.

Scan ports of the ring chain (commit 8e8d871). Every stage reads
``constraints/func.sdc``, which timed all scan ports on ``clk``, while
chain 1 runs on ``ring_clk`` and starts at the ring reset
synchronizer's first stage. The path from ``scan_in[1]`` and the one to
``scan_out[1]`` were therefore crossings, whose hold is not checked, and
no repair could see them: this is the shift hold miss of up to -28.9 ps
that sign-off found on the run r21 stand-in. ``func.sdc`` and
``iso.sdc`` now time both ports on ``ring_clk``, as the shift
constraints do. ``report_shift_hold`` in ``flow/cts.tcl`` also reads the
scan output ports, prints the hold slack of the ring chain's two ports
and stops the stage where a scan input or output has no hold check.

2. Tests and pre-layout timing
==============================

The prices run of the testbench opens with a phase on a price set whose
code table entries are 0 and whose literals cost 4,000, with three
blocks: the case above, rep0 - 1 at a run of 0, and offsets 1 and 4 at
the first position of a block that follows another (verification notes,
section 1). On a copy of the repository with ``rtl/opp_pricing.sv`` of
commit a0e54dd, ``signoff run --only lock,design,bench`` failed the
prices run with four wrong sequences, one or two in each block:

.. code-block:: text

   check failed: sequence 2 of phase 0 is 800014100000, expected 800004100000
   check failed: sequence 4 of phase 0 is 000008100000, expected 000020100000
   check failed: sequence 5 of phase 0 is 800008100000, expected 800024100000
   check failed: sequence 6 of phase 0 is 000004100000, expected 000010100000

With the mended RTL, ``signoff run --only lock,design,bench,coverage,mutants``
passed every item (bench 16 of 16) at commit 513f157.

The mend must not make the worst setup path at SS worse. The RTL before
and after it was synthesized by the flow, and both netlists were timed
at the floorplan stage with ideal clocks, no wires and the SRAM lead
modelled (``report_checks -to`` the pricing unit's ``s1_fresh``
registers):

.. table:: Worst setup slack at SS on the synthesized netlists

   ============================== ================ ================
   Endpoints                      RTL of a0e54dd   RTL of 0c1f56c
   ============================== ================ ================
   pricing ``s1_fresh`` registers +99.0 ps         +135.2 ps
   whole design                   +29.5 ps         +49.2 ps
   ============================== ================ ================

In both the worst pricing path runs from the source list through the
cost adders, not through the repeat compares. On the layout of this run
the pricing unit's worst endpoint reads -35.7 ps after detailed
placement and -39.3 ps after the tree, against -60.9 ps and -48.3 ps in
run r24, and the design's worst path lies in the arrival store (sections
3 and 4). Synthesis gave 78,606 cells (run r24: 77,950).

3. Placement
============

Global placement converged at iteration 1,546 (regions at 1,662 and
1,676) with 1,098,001 um of legalized wire, in 3 minutes. The
detailed-placement report (``flow/report.tcl`` on the stage's database)
reads:

.. table:: Detailed placement of run r25 against run r24

   ============================ ================ ================
   Figure                       Run r24          Run r25
   ============================ ================ ================
   WNS at SS                    -77.7 ps         -47.6 ps
   TNS at SS                    -27.8 ns         -10.6 ns
   logic cells                  85,195           86,455
   arrival store cells          41,004           41,927
   pricing cells                --               19,606
   SLVT share                   26.9%            26.9%
   west field                   47.4%            50.7%
   east field                   42.9%            48.9%
   ============================ ================ ================

The field figures are those of ``scripts/floorplan_check.tcl`` on the
global placement for run r24 and on the detailed placement here; the
check passes (8 chains, every flop in its domain). The worst endpoints
are the addresses of banks 7, 6 and 4 (-47.6 to -40.9 ps) and a slot
list register of the window (-41.1 ps), the groups of run r24. The
picture of the detailed placement, drawn by ``flow/report.tcl``, is
``placement_r25.png``.

4. Clock tree
=============

The clock-tree stage took 42 minutes (22:39 to 23:21).

.. table:: Clock tree of run r25 against run r24

   ================================ ===================== =====================
   Figure                           Run r24               Run r25
   ================================ ===================== =====================
   setup at SS, before repair       -110.4 ps             -91.0 ps
   setup at SS, end of stage        -108.9 ps             -85.4 ps
   TNS at SS, end of stage          -57.4 ns              -48.3 ns
   hold at FF, end of stage         +7.9 ps               +7.9 ps
   hold buffers                     1,949                 1,492
   shift hold, before repair        -21.5 ps at 72 of     -32.3 ps at 75 of
                                    11,367 scan inputs    11,375 scan inputs
                                                          and outputs
   shift hold, end of stage         +7.9 ps               +7.9 ps, none failing
   SRAM lead at SS                  102.6 ps, spread      104.0 ps, spread
                                    6.7 ps                8.8 ps
   SRAM lead at FF                  47.4 ps, spread       46.3 ps, spread
                                    16.9 ps               19.9 ps
   ================================ ===================== =====================

The stage's report of the ring chain's ports now has a hold check to
read (``get_property slack_min`` of each port, over both corners):

.. code-block:: text

   cts: ring chain hold 4.518927 ps from scan_in[1], 183.381622 ps at scan_out[1], before repair
   cts: shift hold 7.9 ps, 0 of 11375 scan inputs and outputs failing, after repair
   cts: ring chain hold 16.176636 ps from scan_in[1], 183.857803 ps at scan_out[1], after repair

Path reports on the stage's database give +19.8 ps at FF (+52.5 ps at
SS) from ``scan_in[1]`` to ``u_aon/u_ring_rst_sync/stage[0][0]``, and
+180.2 ps at FF (+299.2 ps at SS) from ``u_aon/u_ring_node/in_frame[29]``
to ``scan_out[1]``. The hold repair of the stage has reached the input
path, which went from +4.5 ps to +16.2 ps.

The report was seen to fail once on the old constraints. On the
detailed placement, the report's code with ``func.sdc`` of commit
a0e54dd stopped with

.. code-block:: text

   cts: shift hold 15.2 ps, 0 of 11375 scan inputs and outputs failing, check
   cts: ring chain hold INF ps from scan_in[1], INF ps at scan_out[1], check
   report_shift_hold stopped: 2 scan inputs or outputs have no hold check, {scan_out[1]} {u_aon/u_ring_rst_sync/stage[0][0]$_SDFF_PN0_/SI}

where the earlier report would have read the summary line as met. With
the new constraints it passed on the same database (+19.9 ps from
``scan_in[1]``, +117.4 ps at ``scan_out[1]``, ideal clocks).

The worst path after the tree starts at ``stepped`` and ends at the
address of bank 4 (-85.4 ps), followed by the window's slot list
registers (-84.3 ps) and the addresses of banks 6 and 7 (-81 ps), the
groups of run r24.

5. Global route
===============

The global-route stage ran unchanged from run r24 and took 2 hours 17
minutes (23:21 to 01:38). Its first route left 112 overflows after 5
rounds (M3 1, M4 17, M5 49, M6 45; run r24: 94), and the retry of 30
rounds ended without overflow in 1,568,087 um of wire (run r24:
1,503,486 um).

.. table:: Global route of run r25 against run r24 (GR parasitics, as the stage's log prints them)

   ============================== ======================= =======================
   Step                           Run r24                 Run r25
   ============================== ======================= =======================
   before repair                  -165.5 ps, TNS          -263.5 ps, TNS
                                  -116.7 ns, hold         -98.4 ns, hold
                                  -11.8 ps                -5.9 ps
   slew repair of the first round --                      809 slew misses, 1,208
                                                          buffers
   first round, legalized and     -160.0 ps, TNS          -150.0 ps, TNS
   routed                         -31.5 ns, hold +1.1 ps  -95.0 ns, hold -17.8 ps
   SRAM lead before the trim      113.1 to 158.0 ps       110.5 to 151.1 ps
                                  (spread 44.9 ps)        (spread 40.6 ps)
   clock corrections              22 SRAM lead buffers,   22 SRAM lead buffers,
                                  1 area buffer;          3 area buffers;
                                  -119.4 ps, TNS -35.4 ns -193.1 ps, TNS -124.2 ns
   second round (slew, hold at    -108.3 ps, TNS          -193.5 ps, TNS
   15 ps), legalized and routed   -33.9 ns, hold +8.0 ps  -132.0 ns, hold +5.2 ps
   SRAM lead at the end, SS       93.8 to 113.1 ps        80.5 to 112.2 ps
                                  (spread 19.4 ps)        (spread 31.8 ps)
   SRAM lead at the end, FF       48.5 to 69.2 ps         38.9 to 60.2 ps
                                  (spread 20.8 ps)        (spread 21.3 ps)
   ============================== ======================= =======================

The first round's setup repair started at -191.1 ps, after the slew
repair, and held the address of bank 6 at -131.0 ps while it brought the
endpoint TNS from -84.6 ns to about -27 ns; legalizing and routing its
cells again then gave -150.0 ps and -95.0 ns. The clock corrections,
which gained 40.6 ps in run r24, lost 43.1 ps here. The clock areas' mean
arrivals went from 421.1, 435.7 and 449.6 ps (column, west, east) to
462.2, 459.5 and 448.4 ps, so the column and west registers moved 41 and
24 ps later, and the trim left the SRAM lead at 80.5 ps at its lowest,
below the 90 ps of the clocking plan. The second round repaired hold
with its 15 ps margin (1,688 endpoints under it) and left some within
the margin (RSZ-0064).

A fresh global route of the stage's database in a separate session, with
the stage's own layer settings, reads -145.3 ps before any repair, so the
incremental routes of the stage account for about 48 ps of the -193.5
ps. Its worst path runs from the read data of bank 7 (SRAM clock at
374.4 ps, 239.8 ps clock to output) to a slot list register of the
window (clock at 409.9 ps), followed by the fill planning's request
registers (-141.4 ps) and more slot list registers. On the same session,
hold from ``scan_in[1]`` reads +18.9 ps at FF (+50.4 ps at SS) and at
``scan_out[1]`` +183.7 ps at FF (+301.8 ps at SS).

The pricing unit is not among the worst groups at any stage of the run.
Its worst endpoint, ``s1_fresh[137]``, reads -35.7 ps after detailed
placement and -39.3 ps after the tree, in both cases through the literal
length price and the cost adders, and the design's worst paths lie in
the arrival store's window and fill planning, which the change does not
touch. The loss against run r24 at global routing arises in the stage's
clock corrections and incremental routes.

The congestion map at the stage's end (``congestion_r25.png``) is
hottest south of the east banks and between the west bank stacks, as in
runs r23 and r24.

6. Detailed route
=================

The first try of the detailed route started at 01:40 on 8 threads. Pin
access took 4 minutes 14 seconds, and the first iteration 25 minutes 54
seconds with a peak of 37.3 GB. It left 50,587 violations, the second
iteration 14,754, and the try was stopped in the third iteration at the
end of its session.

The build folder, with the stage's database and content hashes, was kept
for the next session, where every hash of the stages up to the global
route still matched, so ``make build/flow/12_detail_route.odb`` ran the
stage again on the same global routes (04:16 to 07:24, 8 threads). It
repeated the first try's counts to the violation and went on to its
last iteration:

.. table:: Violations by iteration (run r25, second try)

   ========= ================ ============ ==========
   Iteration Kind             Violations   Minutes
   ========= ================ ============ ==========
   0         optimization     50,587       30.8
   1         optimization     14,754       38.7
   2         optimization     14,418       27.0
   3         optimization     2,515        20.3
   4         optimization     1,446        5.4
   5         optimization     993          3.3
   6         optimization     778          3.2
   7         optimization     621          2.9
   8         optimization     580          2.9
   9         optimization     450          6.7
   10        optimization     270          8.2
   11        optimization     160          7.8
   12        optimization     109          7.0
   13        optimization     82           8.6
   14        guides           56           4.8
   15        guides           49           3.0
   16        guides           48           3.4
   ========= ================ ============ ==========

The route took 3 hours 8 minutes with pin access and peaked at 40.6 GB,
and its wire is 1,407,821 um (M3 378,748 um, M5 285,526 um). It ended
with 48 violations, within the stage's limit of 50, so the stage wrote
its database. The first iteration stands above the specification's
30,000, and convergence was slower than in run r21 (450 after the tenth
iteration against 69). The 48 lie in four places, from the router's
report:

.. table:: Violations after the last iteration (run r25)

   ============================================ ======= ===============================================
   Place                                        Count   Kind
   ============================================ ======= ===============================================
   x = 240.8 to 242.2 um, y = 66.9 to 73.8 um   24      M6 shorts and end-of-line keep-outs between
                                                        store nets and ``u_backtrace/entries`` at
                                                        trace store 1's pin edge, two on M5 and V5
   x = 230.9 to 232.0 um, y = 56.9 to 81.5 um   16      M2 to M6 shorts and spacing at the east edge
                                                        of bank 5
   north and south edges, bus column            6       M3 spacing to VSS, VDD and VDD_OPT straps
   west edge, y = 90.6 um                       2       M4 spacing of ``ring_clk`` to ``cand_data[84]``
                                                        and ``ring_in_data[30]`` at the pins
   ============================================ ======= ===============================================

The picture ``routed_r25.png`` shows the stage's database (scaled down), the README's picture.
The first two groups of violations stand at the two sides of the 9.4 um channel
between bank 5 (east edge at x = 231.5 um) and trace store 1, whose pins
face it (west edge at x = 240.9 um). The five M4 violations of run r21
at the edges of stacked SRAMs did not recur.

Timing on the routed wires was read in separate sessions with the
database's extracted parasitics (OpenRCX, the platform's rules) on
both corners, in the functional constraints with ``scan_en`` free as the
flow leaves it, and again with the shift constraints:

.. code-block:: text

   routed: setup -207.6 ps TNS -106.3 ns; hold fast -12.6 ps; hold slow -15.1 ps
   routed: 2625 setup endpoints below 0 at SS
   routed: 1 hold endpoints below 0 at FF

Setup stands 14.1 ps below the global route's -193.5 ps. Its worst path
runs from ``ahead_hot[253]`` of the arrival store to
``request_pos[3][2]``, through a BUFx3 with a fanout of 10 and 68.9 fF
whose slew of 254.3 ps makes the next OA22 take 313.1 ps. The one hold
miss runs from ``scan_in[2]`` to ``slot_list[3][139]/SI``, the head of
chain 2 (-12.6 ps at FF, -15.1 ps at SS): the port's budget counts from
the tree's mean arrival, and that register's clock comes 74.5 ps after
it at SS. Every other endpoint meets hold at both corners. With the
shift constraints, setup and hold are met (hold +10.9 ps at FF and +24.7
ps at SS).

.. table:: Hold at the ring chain's scan ports (run r25)

   ========================== ===================== =====================
   Port                       FF                    SS
   ========================== ===================== =====================
   ``scan_in[1]``, tree       +16.2 ps (estimates)  --
   ``scan_in[1]``, routed     +11.9 ps              +38.0 ps
   ``scan_out[1]``, tree      +183.9 ps (estimates) --
   ``scan_out[1]``, routed    +148.4 ps             +261.0 ps
   ========================== ===================== =====================

Both constraint sets give the same figures at these ports, since both
time them on ``ring_clk`` with a minimum delay of 0. The SRAM clock lead
on the routed clock wires (``scripts/sram_clock_lead.tcl`` with the
same parasitics) is 90.0 to 118.6 ps at SS, within the window, with a
spread of 28.6 ps against 20 ps, and 46.9 to 64.9 ps at FF (spread 18.0
ps). The script failed on the SS spread. The lead is least at bank 5
(90.0 ps) and largest at literal price store 1 (118.6 ps).

7. ECO
======

The ECO stage's first session (``STEP choose``) read the detailed
route's extracted parasitics and swapped cells to SLVT along the failing
paths:

.. code-block:: text

   eco: before   setup  -207.6 ps, TNS   -106.3 ns, hold  -15.1 ps
   eco: 25100 of 93042 cells are SLVT (27.0%), 3743 swaps allowed
   eco: round 3  setup  -115.8 ps, TNS    -64.3 ns, hold  -15.1 ps
   eco: after    setup  -115.8 ps, TNS    -63.6 ns, hold  -15.1 ps
   eco: 3004 swaps written to build/flow/13_eco.swaps

Rounds 4 to 20 only lowered the TNS. The repair session then found 33
cells that joined a field (``assign_new_cells``) and that legalizing
moved into it by up to 15.8 um, and it routed 91 nets again (43 of those
cells, 48 of the detailed route's violations). Its detailed route
stopped 14 minutes into the first iteration (30% done, 486 violations,
42.9 GB):

.. code-block:: text

   [ERROR DRT-1231] Pin u_core/u_pricing/llp\[0\]\[403\]$_SDFFCE_PN0P_/SE does not have access point
   Error: eco.tcl, 29 DRT-1231

The pin belongs to a register that did not move, beside the moved
cells. A second try (commit b02bc62) also routed again the nets of every
cell within 2 um of a moved cell, 2,995 nets in all, and on DRT-1231
read the pins that its log named, routed the 157 nets around them again
and tried once more. Both of its routes stopped on the same pin at the
same point of the first iteration (50%, after 14 minutes, 43.0 GB at
the peak), so the pin's access does not depend on the wires around it
but on the moved cells beside it. The try was stopped before its third
route, and commit ab43b35 takes its change back.

The 33 cells are BUFx24 and BUFx16f slew buffers at the field edges (the
west strip at x = 8.4 um, the bus column at x = 142.5 um), driven from
parser buffers. ``assign_new_cells`` visited the cells once in database
order, so a new top-level buffer whose driver was another new top-level
buffer, visited after it, joined a field only in a later call, once its
driver had taken the parser's prefix. The global route stage left such
chains on always-on rows, with their inputs driven from VDD_OPT. On the
detailed route's database, the procedure as it now stands (commit
7324c30, which visits the cells again until none joins) joins 113 cells
in one call and none in a second, where the ECO's single pass joined 33.
Every stage hashes ``flow/lib.tcl``, so the next build runs every stage
from the floorplan with it. Whether its ECO then finds no cell to move
has not been seen.

8. Not run
==========

* The ECO's repair session to its end, the final stage, the GDS, the
  whole sign-off run and the project's checks of the final layout: the
  ECO stopped on DRT-1231 in both tries (section 7), so the run has no
  final database.
* ``signoff run --only gatesim,size,equiv`` and ``--only
  rtl,structure,crossings`` on the run's synthesized netlist: size passed
  (78,606 cells) and gatesim passed 12 of 13 items, every bench run on the
  synthesized netlist; the thirteenth item and the other checks read the
  final database.

9. Open
=======

* Setup at SS: -85.4 ps after the tree, -193.5 ps at the end of global
  routing and -207.6 ps on the extracted detailed routes (-115.8 ps
  after the ECO's threshold swaps, which were not routed), in the arrival
  store's window, fill planning and bank addresses (sections 4 to 7). The
  address multiplexers' selects come from the fill arbitration of the
  same cycle (run record r24, section 8).
* The clock corrections of the global route stage lost setup on this
  placement (section 5). On the extracted detailed routes the SRAM lead
  is within 90 to 120 ps at SS, but its spread of 28.6 ps is over the
  20 ps of the clocking plan (section 6).
* Hold at the head of chain 2 in the functional constraints: -12.6 ps
  at FF from ``scan_in[2]`` on the extracted routes (section 6).
* The detailed route's 48 violations, 40 of them in the channel between
  bank 5 and trace store 1 (section 6).
* The layout of the current RTL with the field assignment of commit
  7324c30, from the floorplan on, and its ECO, final stage and sign-off
  (section 7).
* The repeat offsets restart at 1, 4 and 8 in every block, while RFC 8878
  carries them across the blocks of a frame (verification notes, section
  2). No change was made.
