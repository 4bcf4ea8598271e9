=====================================
Sunstone-OPP power grid and IR drop
=====================================

1. Supply network
=================

``opp_slice`` is fed from bumps on a 50 um array. One bump column stands on
the centre line of the bus column and the rows are centred on the die height.
VSS and supply bumps alternate in a checkerboard. Supply bumps over the bus
column carry VDD, every other supply bump carries VDD_OPT. A bump connects to
the M9 straps of its net under its 16 um pad, and nothing else feeds the
grids.

VDD and VDD_OPT each have their own grid, built by pdngen over their own
domain: the always-on grid over the bus column, both strips and the south
band, and one grid for each field. VSS has straps in every grid and is one
net in metal. Above M7 all grids follow one lattice, which is fixed by the
bump array and by the south band and the north edge of the core. Each M8
track holds one strap of each net, and a net keeps its track in every band,
so the flow carries every M8 strap on across the bands where another grid
stands: VSS across every band edge, VDD_OPT across the bus column, and VDD
across both fields to the strips. These bridges cross the other grid's M9
straps without vias.

The table below lists the straps of the grids. The share of tracks counts
the routing tracks that the straps of both nets block, at the layer's track
pitch and minimum spacing.

.. table:: Straps of the grids

   ====== ============ ============= ============== =========== ==============
   Layer  Width (um)   Pitch, fields Pitch, always  Track share Track share
                       (um)          on (um)        fields      always on
   ====== ============ ============= ============== =========== ==============
   M1, M2 0.018        rows          rows           followpins  followpins
   M5     0.120        5.4           2.7            6.2%        12.4%
   M6     0.288        5.425         5.425          13.0%       13.0%
   M7     0.544        10.8          5.4            11.3%       22.5%
   M8     0.98         4.569         4.569          70%         70%
   M9     2.0          6.25          6.25           67%         67%
   ====== ============ ============= ============== =========== ==============

The M8 pitch holds three straps (VSS, VDD and VDD_OPT). M6 and M8 pitches are
fitted to the core height so that a VSS and VDD pair stands both in the south
band and in the top rows of the core. For the present outline (core from
2.16 to 180.09 um) that gives 32 M6 pitches and 38 M8 pitches between the two
pairs.

The bump array on the present floorplan has the counts below. A move of the
bus column shifts the whole array, and a column of bumps whose pad would
leave the die is dropped.

.. table:: Bumps on the 6 x 3 array

   ========= ======= =========================
   Net       Bumps   M9 under each pad (um)
   ========= ======= =========================
   VDD       2       5.2 (3 straps)
   VDD_OPT   7       5.2 (3 straps)
   VSS       9       5.2, and 4.0 at the east edge
   ========= ======= =========================

2. Grid sizing
==============

2.1 Currents
------------

The specification allows 3% of the supply at 1.25 times the peak workload's
power, which is 2.4% at that power because static drop is linear in current,
and 2.4% of 0.70 V is 16.8 mV on each of VDD, VDD_OPT and VSS.

The grid is sized for the clock tree database of run r05 (VDD 16.8 mW,
VDD_OPT 137.9 mW with the SRAM figures), the highest power measured so far,
because the placed design has no clock tree yet. The estimate on the placed
database (section 3) is lower and is the one that the IR check judges.

.. table:: Currents per rail at 0.70 V

   ========= =============== =============== ======= ==================
   Rail      Sizing (mA)     Placed (mA)     Bumps   Sizing per bump
                                                     (mA)
   ========= =============== =============== ======= ==================
   VDD       24              19.5            2       12.0
   VDD_OPT   197             111.6           7       28.1
   VSS       221             131.1           9       24.6
   ========= =============== =============== ======= ==================

The placed estimate splits between the bands as follows. Macro figures are
included.

.. table:: Current per band, placed database

   ============ ========= =======
   Band         Rail      mA
   ============ ========= =======
   south band   VDD       3.28
   west strip   VDD       1.38
   bus column   VDD       14.59
   east strip   VDD       0.22
   west field   VDD_OPT   54.20
   east field   VDD_OPT   57.43
   ============ ========= =======

2.2 Top straps
--------------

The drop of a rail is dominated by the spreading of each bump's current
through M8 and M9. It is modelled as k x I x R, with I the current of one
bump and R the sheet resistance of M8 and M9 together, taken as the geometric
mean of the two layers' effective sheets (0.4 ohm per square times pitch over
width). On the grid of the previous full run (1.6 um straps at 12 um pitch on
both layers, R = 3.0 ohm) VDD_OPT dropped 18.2 mV at 15.9 mA per bump on the
placed database, which gives k = 0.38.

At the sizing current of 28.1 mA per VDD_OPT bump, the limit then needs
R <= 16.8 / (0.38 x 28.1) = 1.57 ohm. Since k was measured on the whole drop,
it also holds the fields' M5 to M7 and rails, which keep their pitches
(section 2.4). The budget below splits the drop at R = 1.53 ohm.

.. table:: Drop budget of VDD_OPT at the sizing current

   ========================== ========== ==========================================
   Part                       mV         Basis
   ========================== ========== ==========================================
   M8 and M9 from the bumps   14.9       k x I x R less the parts below
   M5 to M7                   1.2        section 2.4
   M1 and M2 rails            0.2        section 2.4
   margin                     0.5
   total                      16.8       2.4% of 0.70 V
   ========================== ========== ==========================================

The final grid measures k = 0.37 (section 4), which leaves 1.1 mV.

M9 takes the current at the pads, so it gets the layer's widest strap
(2.0 um, the MAXWIDTH of the technology) at a pitch of 6.25 um, which divides
the bump pitch so that every pad covers the same three straps: 0.4 x 6.25 /
2.0 = 1.25 ohm. M8 must hold three nets per pitch. Straps under 1 um need
0.52 um of spacing against 1.0 um for wider ones, so 0.98 um straps on a
4.57 um pitch give the most metal per net: 0.4 x 4.57 / 0.98 = 1.87 ohm.
Together R = (1.25 x 1.87)^0.5 = 1.53 ohm.

VSS has as many bumps as both supplies together and carries their current
at about the same current per bump (24.6 against 28.1 mA). It has a strap on
every M8 track in every band, running unbroken from strip to strip, and the
same M9 as the supply it shares a band with. Where the bus column meets a
field, both supplies draw on the same VSS straps from either side.

2.3 Always-on bands
-------------------

The bus column draws 14.6 mA from its two VDD bumps, which stand 50 um above
and below the die's centre line, 35 to 39 um from the ends of the column.
The VDD M9 in the column (five or six 2.0 um straps) has 0.036 ohm per um
along the column, so the north end, which draws about 40% of the column's
current, drops about 8 mV over M9.

The bus ports put their 544 input buffers and the first bus stage into about
200 um2 at the column's north end, several times the fields' density. With the
fields' M5 to M7, that corner dropped 36 mV on VDD and 41 mV on VSS (grid v2
in section 4). The always-on grid therefore has M5 and M7 at twice the
fields' density, and the M6 and M8 pitches are fitted so that a strap pair
of both nets stands in the top rows, where the previous pitches left the
top 4 um without M6 and M8.

The strips and the south band draw 4.9 mA in all and reach the column over
the VDD bridges, one on each M8 track across each field: 39 bridges of
0.98 um over about 145 um, 59 ohm each and 1.5 ohm together. The west strip's
1.38 mA then costs about 2 mV on average, and more where the candidate port
registers are packed (10 mV at placement). The south band holds its own VSS
and VDD pair on M8, joined to the column and both strips.

2.4 M5 to M7
------------

The layers below M8 only carry each cell's current to the nearest M8 strap of
its net. At three times the mean cell density of the fields at the sizing
current (5.7 uA per um2), a rail (M1 and M2 in parallel, 28 ohm per um) drops
0.16 mV between M5 straps 5.4 um apart, M5 0.44 mV between M6 straps, M6
0.60 mV between M7 straps and M7 0.12 mV between M8 straps. The fields
therefore keep the previous M5 to M7 pitches, which take 6% to 13% of the
tracks, since global routing used 42% of M5, 32% of M6 and 18% of M7 in run
r13. Only the always-on grid, whose column is narrow and whose ends hold the
bus ports, doubles M5 and M7. M6 stays at the fields' pitch there, because
the east banks' data crosses the column on M4 and M6, and doubling it as well
changed the worst drop by less than 0.1 point (section 4).

3. Power per rail
=================

The figures below come from ``scripts/power_ir.tcl`` at the typical corner
on the detailed placement database of the previous full run (old floorplan,
bus column at 155.1 to 191.2 um), with the trace that
``scripts/workload_vcd.sh`` made from that database's own netlist. All but
102 of the 323,883 pins took their activity from the trace. The clock network
is ideal at placement, so the clock tree's own power is missing here.

.. table:: Power per rail, TT, 0.70 V, placed database

   ========= ======== ========= ========== ========= ============ ========
   Rail      Cells    Internal  Switching  Leakage   SRAM figures Total
                      (mW)      (mW)       (mW)      (mW)         (mW)
   ========= ======== ========= ========== ========= ============ ========
   VDD       11,721   5.99      7.62       0.02      0            13.63
   VDD_OPT   82,161   5.27      4.91       1.97      66.0         78.14
   ========= ======== ========= ========== ========= ============ ========

The internal and leakage columns include the macros' Liberty power (3.31 mW),
and the SRAM figures of the specification come on top, 6 mW for each 64x256
and 256x128 macro and 2 mW for each other macro. The solver takes each
macro's Liberty power plus its figure.

4. Static IR drop
=================

Each grid was rebuilt on a copy of the placed database, from which the old
supply wiring and bump pins had been removed, and judged with the same trace.
The drop is the worst instance pin against its bump voltage, in percent of
0.70 V, with M8 and M9 at sign-off's 0.4 ohm per square. The database of the
previous run has 51 placement buffers at top level in the fields, which the
supply check of section 6 rejects, so the copies give them the ``u_core/``
prefix that their place on VDD_OPT implies.

.. table:: Worst static drop per net at the placed power (%)

   ========= =============================================================== ======= ========= =======
   Grid      Change                                                          VDD     VDD_OPT   VSS
   ========= =============================================================== ======= ========= =======
   previous  1.6 um M8 and M9 at 12 um, as built by the previous run         6.21    2.60      10.23
   v2        M9 2.0 um at 6.25 um, M8 three 0.98 um tracks at 4.5 um         5.17    1.30      5.90
   v3        v2 with M5 and M6 doubled in the always-on grid, M6 and M8      1.71    1.27      2.51
             pitches fitted to the core height
   v4        v3 with M7 doubled in the always-on grid                        1.53    1.27      1.80
   final     v4 with M6 at the fields' pitch in the always-on grid, one      1.59    1.27      1.89
             grid for each field
   ========= =============================================================== ======= ========= =======

The limit is 2.4%. The final grid passes on every net at the placed power
and leaves the margin of section 2.2 for the clock tree. Scaled to the
sizing currents of section 2.1, the worst drops would be about 2.0% (VDD),
2.2% (VDD_OPT) and 2.3% (VSS, whose worst point is the column's north end
and scales with the column's current). The worst points of VDD and VSS stay
at the column's north end, at the bus input buffers, and the worst VDD_OPT
point is over bank 1.

5. Activity trace
=================

``scripts/workload_vcd.sh`` runs the testbench's ``+test=workload`` (four
candidates at every position, the bus inverted every cycle) on a netlist and
writes a trace of every cell pin. Yosys flattens the netlist down to the cell
functions of the typical Liberty files and renames every net after its bit
(``n<bit>``), Verilator builds and runs that one flat module with a trace of
those nets, and each net's variable is then declared again under every cell
pin on the net, with the same identifier. The power tool reads pin activity
as from a trace of every cell, and the trace is cut to the window from the
first to the last accepted transfer (3,059 cycles at 0.997 cycles per slot).

A trace of every cell's ports took Verilator over an hour to build, because
each of the 94,000 cells was a module of its own. The flat model builds in
about six minutes at no loss of accuracy, because every net is still traced
in full. The trace is a zero-delay simulation, so glitches are not counted,
as in sign-off. Cells that are added after the netlist is written (the clock
tree, for a placed netlist) have no trace and take their activity by
propagation. A trace of register outputs only, with propagation through the
logic, or a mapping of the RTL simulation onto register names, would have
built faster but would have estimated the logic's activity from signal
probabilities, which misses the correlation of the merge network's operands.

On the netlist of the placed database the script took 8 min 51 s: 83 s to
flatten, 377 s to build, 36 s to run and about 30 s to write the trace
(97 MB). ``scripts/power_ir.tcl`` then took 5 min 35 s on the full netlist
with 2 threads and 2.7 GB, of which 15 s went to reading the trace.

6. Supply check
===============

Before it computes power, ``scripts/power_ir.tcl`` reads the domains, their
supply sets and their elements from the UPF, and checks the net of every
supply pin against the rail of the instance's domain (``u_core`` and below on
VDD_OPT, everything else on VDD). Tap and end cells are left out. A pin on
the other rail would charge its current to the wrong grid, so the script
then lists every such pin and fails. On the detailed placement database of
the previous full run it fails with 51 top-level placement buffers on
VDD_OPT (``rebuffer*``, ``wire*`` and ``load_slew*``):

.. code-block:: text

   power_ir: off its domain: wire4372      BUFx24_ASAP7_75t_R   VDD  on VDD_OPT UPF VDD
   power_ir: FAIL 51 supply pins on another rail than their UPF domain, listed in .../misplaced.txt

A copy of the final grid's database with one always-on flop
(``u_aon/cmd_ack_launch$_SDFF_PN0_``) moved to VDD_OPT fails with that one
pin, and the unchanged copy passes the check.

On a stand-in final database of the balanced floorplan (the run r19
clock-tree database through the final stage, without signal routing), the
check failed with 1,318 pins: the clock buffers below the core clock gate,
which stand in the fields under the tree builder's top-level names. The
final stage now gives them the ``u_core/`` prefix, and the check then
passed and read, at 153.9 mW (TT, the workload trace of that netlist
before the renaming, so the 1,318 renamed cells took no activity from it):

.. table:: Worst static drop per net on the stand-in final database (%)

   ========= ========= ========= ================================================
   Net       Drop      x 1.25    Worst point
   ========= ========= ========= ================================================
   VDD       1.51      1.89      bus output buffer ``output952``, 147.0 2.4 um
   VDD_OPT   2.29      2.86      bank 1, 214.9 156.7 um
   VSS       2.31      2.89      sequence stack, 266.0 38.1 um
   ========= ========= ========= ================================================

These are the first figures on the balanced floorplan with a clock tree
(run record r20, section 3).

On the routed final database of the run r21 stand-in (the detailed
route's last iteration with 6 violations, through the threshold ECO and
the final stage; run record r21, section 4), whose netlist the workload
trace was taken from, the script read the same drops to the hundredth
(1.514%, 2.286% and 2.314%; 1.893%, 2.857% and 2.893% at 1.25 times) at
154.2 mW, with the same worst points, in 396 s. Sign-off's ir check on
that layout read VDD 1.59%, VDD_OPT 1.98% and VSS 1.95% against 2.4%.
On the final database of the run r26 stand-in (the detailed route with
43 violations and the ECO's threshold swaps, through the final stage;
run record r26, section 6), with the trace of its own netlist, the
script read 1.486%, 2.286% and 2.443% (1.857%, 2.857% and 3.054% at 1.25
times) at 156.0 mW, so VSS fails its 2.4% and 3% limits by 0.043 and
0.054 points; VSS's worst point is the backtrace stack SRAM at 266.0,
35.2 um. Sign-off's ir group passed 3 of 3 on that layout. The flow's
own final layout does not exist yet, since its ECO stage did not finish
in run r26.

7. Estimates and gaps
=====================

The following figures are estimates and will move at sign-off:

* The figures of sections 3 and 4 rest on the old floorplan. Those of
  section 6 are the only ones on the balanced floorplan, on a database with
  its clock tree but without signal routing.
* Wire load comes from placement, without routed parasitics, and the clock
  tree is missing (section 3).
* The SRAM macros have typical views only, and their figures are the
  specification's allowances rather than a model of their access pattern.
* The solver sees the grid down to M1 but no package, so a bump is an ideal
  source.
* The scaled figures of section 4 assume that the clock tree's power spreads
  like the cells' power.

8. Running
==========

Both scripts run from the repository root. ``make power-place`` writes the
netlist of the placed database, traces it and judges it under
``build/power/place``. ``make signoff`` runs the same check on the final
layout.

.. code-block:: sh

   NETLIST=build/power/place/opp_slice.v WORK=build/power/place scripts/workload_vcd.sh
   ODB=build/flow/9_detail_place.odb VCD=build/power/place/opp_slice.vcd \
     openroad -exit -no_init -threads 2 scripts/power_ir.tcl

``ODB``, ``VCD``, ``UPF``, ``CORNER`` and ``IR_LIMIT_PCT`` select another
database, trace, power intent, corner or limit. The script stops with
``FAIL`` and a non-zero status when an input is missing, a supply pin is on
another rail than its UPF domain, less than 95% of the pins take activity
from the trace, a net has no bump source or a net is over the limit. The
trace script fails when its build passes 30 minutes (``BUILD_LIMIT``) or the
workload run does not pass.
