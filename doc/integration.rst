=====================================
Sunstone-OPP integration notes
=====================================

1. Design
=========

``opp_slice`` is one of the sixteen parser slices of the accelerator. It is a
flat hard block with two supplies, VDD for the always-on logic and VDD_OPT for
the parser core ``u_core``, and one common ground VSS, all brought in from
bumps on M9. The block uses M1 to M7 for its signals and M8 and M9 for its
grids, so the chip must not route over it.

The candidate link arrives from the match finder on the west edge, and the
sequence link leaves for the entropy coder on the east edge. The inter-slice
bus enters on the north edge and leaves on the south edge, so the slices are
stacked north to south with their bus pins facing. The register ring enters on
the west edge and leaves on the east edge.

Every position in this document is read from the databases of run r15, the
pin database (pins placed, no grid) for the signal pins and the grid database
for the bump pins. Coordinates are in um from the lower left corner of the
die.

1.1 Outline
-----------

The outline is frozen with the RTL. The bands below cover the core from
y = 6.480 um to the top of the core, and the south band runs under all of them.

.. table:: Outline and bands (run r15)

   ============== ========= ====================== ==========================
   Item           Domain    x (um)                 y (um)
   ============== ========= ====================== ==========================
   die                      0.000 to 291.600       0.000 to 182.250
   core                     2.160 to 289.440       2.160 to 180.090
   south band     PD_TOP    2.160 to 289.440       2.160 to 6.480
   west strip     PD_TOP    2.160 to 10.152        6.480 to 180.090
   west field     PD_OPT    11.232 to 141.318      6.480 to 180.090
   bus column     PD_TOP    142.398 to 178.416     6.480 to 180.090
   east field     PD_OPT    179.496 to 280.368     6.480 to 180.090
   east strip     PD_TOP    281.448 to 289.440     6.480 to 180.090
   ============== ========= ====================== ==========================

1.2 SRAM macros
---------------

The 13 SRAMs stand as empty cells in the GDS (section 10), so the chip's
memory views must be merged at the positions below.

.. table:: SRAM instances under u_core (run r15)

   ================================ ================= ====== ===================== =====================
   Instance                         Master            Orient Lower left (um)       Upper right (um)
   ================================ ================= ====== ===================== =====================
   ``u_store/u_bank0/u_macro``      fakeram7_64x256   MY     70.923, 133.248       104.173, 180.048
   ``u_store/u_bank2/u_macro``      fakeram7_64x256   MY     70.923, 69.888        104.173, 116.688
   ``u_store/u_bank4/u_macro``      fakeram7_64x256   MY     70.923, 6.528         104.173, 53.328
   ``u_store/u_bank6/u_macro``      fakeram7_64x256   MY     11.232, 133.248       44.482, 180.048
   ``u_store/u_bank1/u_macro``      fakeram7_64x256   R0     198.246, 133.248      231.496, 180.048
   ``u_store/u_bank3/u_macro``      fakeram7_64x256   R0     198.246, 86.448       231.496, 133.248
   ``u_store/u_bank5/u_macro``      fakeram7_64x256   R0     198.246, 39.648       231.496, 86.448
   ``u_store/u_bank7/u_macro``      fakeram7_64x256   R0     240.928, 133.248      274.178, 180.048
   ``u_pricing/u_litp0/u_macro``    fakeram7_256x32   MY     11.232, 91.248        19.592, 133.248
   ``u_pricing/u_litp1/u_macro``    fakeram7_256x32   MY     11.232, 49.248        19.592, 91.248
   ``u_backtrace/u_trace0/u_macro`` fakeram_256x128   MY     257.648, 49.248       274.368, 133.248
   ``u_backtrace/u_trace1/u_macro`` fakeram_256x128   R0     240.928, 49.248       257.648, 133.248
   ``u_backtrace/u_stack/u_macro``  fakeram7_128x64   MY     257.648, 27.648       274.368, 49.248
   ================================ ================= ====== ===================== =====================

2. Pins
=======

The table gives the signal pins by interface. The span runs from the first to
the last pin centre along the edge, in y on the west and east edges and in x
on the north and south edges. All 1,367 signal pins sit on the die boundary.

.. table:: Signal pins by interface (run r15, pin database)

   =================== ============================================ ====== ====== ===== =====================
   Interface           Ports                                        Edge   Layer  Pins  Span (um)
   =================== ============================================ ====== ====== ===== =====================
   candidate link      ``cand_valid``, ``cand_ready``,              west   M4     138   y 86.652 to 95.052
                       ``cand_data[135:0]``
   ring input          ``ring_in_valid``, ``ring_in_data[32:0]``,   west   M4     36    y 86.844 to 95.100
                       ``ring_clk``, ``ring_rst_n``
   power handshake     ``pwr_req``, ``pwr_ack``                     west   M4     2     y 94.572 to 94.908
   core reset          ``rst_n``                                    west   M4     1     y 92.796
   sequence link       ``seq_valid``, ``seq_ready``,                east   M4     50    y 89.148 to 93.084
                       ``seq_data[47:0]``
   ring output         ``ring_out_valid``, ``ring_out_data[32:0]``  east   M4     34    y 89.964 to 93.132
   bus input           ``bus_in[543:0]``                            north  M5, M7 544   x 142.416 to 159.180
   bus output          ``bus_out[543:0]``                           south  M5, M7 544   x 142.416 to 159.180
   core clock          ``clk``                                      south  M3     1     x 160.425
   scan inputs         ``scan_in[7:0]``                             south  M5     8     x 0.732 to 1.068
   scan enable, output ``scan_en``, ``scan_out[7:0]``               south  M5     9     x 138.012 to 138.396
   =================== ============================================ ====== ====== ===== =====================

Pins on one edge and layer stand one track apart (48 nm on M4 and M5, 64 nm on
M7). Of each bus, 350 bits are on M5 (x 142.428 to 159.180 um) and 194 on M7
(x 142.416 to 154.768 um). The pin shapes are 0.084 x 0.024 um on M4, 0.024 x
0.084 um on M5, 0.032 x 0.069 um on M7 and 0.018 x 0.300 um for ``clk`` on M3,
the long side pointing into the die. The pin placer interleaves the bits of
the west and east interfaces, so the order of bits along an edge must be taken
from the LEF. Each ``bus_out`` bit stands at the same x and on the same layer
as its ``bus_in`` bit, which holds for all 544 bits in run r15.

Note that the west edge carries 177 pins within 8.45 um and the east edge 84
pins within 3.98 um, all on M4 at every track, and that the pin placer used
none of the M6 tracks that it was allowed. The scan inputs stand in the
southwest corner of the die, west of the core boundary.

3. Supplies and bumps
=====================

3.1 Rails
---------

Both supplies are at the same voltage, so no level shifter is needed.

.. table:: Supply nets

   ========= ================================ ==============================================
   Net       Switched                         Feeds
   ========= ================================ ==============================================
   VDD       never                            ring node, sequencer, port registers, clamps,
                                              bus pipeline, core clock gate and clock root
   VDD_OPT   by the chip's power controller   ``u_core`` with all 13 SRAMs
   VSS       never                            both domains, one net in metal
   ========= ================================ ==============================================

3.2 Bump map
------------

Bumps stand on a 50 um array with 16 um pads. One bump column lies on the
centre line of the bus column (x = 160.407 um in run r15) and the rows are
centred on the die height (y = 91.125 um). A column or row is kept while its
pad stays inside the die. Counting columns i and rows j from that centre
bump, a bump with i + j even carries VSS, a supply bump inside the bus column
carries VDD and every other supply bump carries VDD_OPT. Each bump's pin is
the set of M9 strap pieces of its net under its pad, from 8 um west to 8 um
east of its centre and from 8 um south to 8 um north.

For run r15 the rule gives the 6 x 3 map below, with 2 VDD, 7 VDD_OPT and 9
VSS bumps. The grid database holds these 18 bumps, and the grid stage reported
the same counts.

.. table:: Bump nets by centre position (run r15, grid database)

   ============ ========== ========== ========== ========== ========== ==========
   y (um)       x 10.407   x 60.407   x 110.407  x 160.407  x 210.407  x 260.407
   ============ ========== ========== ========== ========== ========== ==========
   141.125      VSS        VDD_OPT    VSS        VDD        VSS        VDD_OPT
   91.125       VDD_OPT    VSS        VDD_OPT    VSS        VDD_OPT    VSS
   41.125       VSS        VDD_OPT    VSS        VDD        VSS        VDD_OPT
   ============ ========== ========== ========== ========== ========== ==========

Under 15 of the pads the pin is three M9 straps with 5.19 um of metal. The
west column differs, because its pads overlap the west strip, whose straps
belong to the always-on grid.

.. table:: Bumps with fewer M9 straps (run r15, grid database)

   ==================== ========= ======= ==================================
   Centre (um)          Net       Straps  M9 under the pad (um)
   ==================== ========= ======= ==================================
   10.407, 141.125      VSS       2       3.19 (x 4.719 to 6.719, 17.219 to 18.407)
   10.407, 91.125       VDD_OPT   1       2.00 (x 14.094 to 16.094)
   10.407, 41.125       VSS       2       3.19 (x 4.719 to 6.719, 17.219 to 18.407)
   ==================== ========= ======= ==================================

The VDD_OPT bump at 10.407, 91.125 therefore feeds its grid through a single
strap. The static IR figures of the power record were taken on the earlier
floorplan and have not judged this map (section 11, ``power_ir``).

4. Power intent and sequence
============================

4.1 Domains
-----------

The UPF has two domains. PD_TOP (supply set SS_TOP, VDD and VSS) is the
default domain and holds everything outside ``u_core``. PD_OPT (SS_OPT,
VDD_OPT and VSS) holds ``u_core`` and is placed as the two field regions
PD_OPT_WEST and PD_OPT_EAST. PD_OPT has the states ON and OFF, and PD_TOP
is always on. The block contains no power switch and no retention, because
VDD_OPT is switched by the chip.

The UPF places cells by name. The clock buffers below the core clock gate
stand in the fields on VDD_OPT and clock only parser registers; the final
stage gives them the prefix ``u_core/`` (``u_core/clkbuf_leaf_7_core_clk``
and the like), so that the hand-off netlist and the UPF agree on every
cell's domain (run record r20, section 3).

Isolation is written in the RTL as AND gates on VDD in ``u_aon``, driven by
the sequencer's ``isolation_n``, and the UPF names these gates, so no
isolation cell is to be inserted. Each gate holds its output at 0 while the
parser is isolated.

.. table:: Outputs of u_core and their isolation

   ============================ ================================================================
   Signal                       Isolation
   ============================ ================================================================
   ``cand_ready``               clamped to 0
   ``seq_valid``                clamped to 0
   ``cmd_ack``, ``stat_req``    clamped to 0
   ``idle``                     clamped to 0
   ``scan_out[7:2]``            clamped to 0, but held open while ``scan_en`` is 1
   ``seq_data``, ``stat_data``  no clamp, loaded only under the clamped ``seq_valid`` and
                                ``stat_req``
   ============================ ================================================================

The clamps hold while ``rst_n`` is asserted and until the power-up that
follows it releases isolation, and again from power-down step 3 until the next
power-up releases it. In that time ``cand_ready`` and ``seq_valid`` are 0 at
the ports, ring reads and writes still work and the bus still passes data.

4.2 Power sequence
------------------

``pwr_req`` is a level that the chip's power controller drives and
``pwr_ack`` a level that the sequencer drives on ``clk``. The controller may
switch VDD_OPT off only while ``pwr_ack`` is high, and must have VDD_OPT on
and stable before it lowers ``pwr_req``. The steps below are those of the
Sunstone-OPP slice interface, section 5.

.. table:: Power-down, pwr_req high while the parser is on

   ===== ==========================================================================================
   Step  Action
   ===== ==========================================================================================
   1     The controller raises ``pwr_req``. If a block is open, intake stays open until its last
         transfer is accepted. Otherwise ``cand_ready`` falls within 5 ``clk`` cycles.
   2     The slice waits until the parser holds no position, the backtrace, the sequence stack
         and the sequence port register are empty and both ring channels are idle.
   3     Isolation is asserted, the parser clock stops, the parser reset is asserted and
         ``pwr_ack`` rises, one ``clk`` cycle apart.
   4     The controller may switch VDD_OPT off.
   ===== ==========================================================================================

.. table:: Power-up, pwr_req low while the parser is off

   ===== ==========================================================================================
   Step  Action
   ===== ==========================================================================================
   1     The controller switches VDD_OPT on and lowers ``pwr_req`` once the rail is stable.
   2     The parser clock starts with the parser reset asserted.
   3     After 16 ``clk`` cycles the parser reset is released, one cycle later isolation is
         released and one cycle after that ``pwr_ack`` falls.
   4     Software loads a price buffer and selects it over the ring. ``cand_ready`` stays low
         until then.
   ===== ==========================================================================================

When a block is open, steps 1 and 2 of a power-down last until the match
finder sends a transfer marked last and the entropy coder takes the remaining
sequences, so the controller must not expect ``pwr_ack`` within a fixed time.
A fall of ``pwr_req`` during those steps returns the slice to normal
operation. A rise during power-up is acted on once power-up is complete.
``pwr_req`` must stay at each level for at least 3 ``clk`` cycles to be seen.

After ``rst_n`` the sequencer is off, with ``pwr_ack`` high. With ``pwr_req``
low it powers the parser up at once, so at chip power-on VDD_OPT must be on
and stable before ``rst_n`` is released, or ``pwr_req`` must be held high
until it is.

Nothing of the parser is retained. A power-down loses its arrivals, traces,
literal prices and code-price tables, and the parser comes up with buffer 0
active and ``prices_loaded`` at 0. The ring node, the bus pipeline and one
ring write held for the parser (``cmd_pending``) are on VDD and survive.

5. Clocks and resets
====================

The two clocks are asynchronous to each other. ``clk`` feeds PD_TOP directly
and ``u_core`` through one clock gate in the bus column, which the sequencer
opens and ``scan_en`` forces open. The SRAM clock pins hang on a branch of
their own inside the block. The chip times the ports with the timing model of
section 6.2, whose arcs are referred to the ``clk`` pin.

.. table:: Clocks

   ============ =========== =========== ===================================================
   Clock        Period      Shift       Pin
   ============ =========== =========== ===================================================
   ``clk``      909 ps      10 ns       south edge, M3, x 160.425 um (run r15)
   ``ring_clk`` 10 ns       10 ns       west edge, M4
   ============ =========== =========== ===================================================

Each reset may be asserted at any time and passes a two-stage synchronizer.
It then acts as a synchronous reset of its clock domain from the third edge
of its clock after it falls until the third edge after it rises, so its clock
must run while it is asserted. The minimum lengths are those of the
Sunstone-OPP slice interface, section 6.

.. table:: Resets

   ================ ==================== =====================================================
   Reset            Minimum length       Clears
   ================ ==================== =====================================================
   ``rst_n``        4 ``clk`` cycles     sequencer to off, port registers, the parser
   ``ring_rst_n``   4 ``ring_clk``       ring node and both channel handshakes, a held
                    cycles               command
   ================ ==================== =====================================================

``rst_n`` leaves the ring and the bus untouched, and ``ring_rst_n`` leaves the
parser, the ports on ``clk`` and the bus untouched. At chip power-on,
``ring_rst_n`` is asserted no later than ``rst_n`` is released.

6. Port budgets and timing model
================================

6.1 Port budgets
----------------

The budgets below are those of the specification, as the constraints of all
three modes set them. Each is the external delay counted from the mean clock
arrival of the slice's registers on that clock, with the SRAM clock pins left
out, and every minimum delay is 0. Uncertainty is 25 ps for setup and 8 ps
for hold.

.. table:: Port budgets

   ======================================== ============ ========== ========== ====================
   Ports                                    Clock        Input      Output     Modes
   ======================================== ============ ========== ========== ====================
   ``cand_valid``, ``cand_data``            ``clk``      360 ps                all
   ``cand_ready``                           ``clk``                 360 ps     all
   ``seq_ready``                            ``clk``      360 ps                all
   ``seq_valid``, ``seq_data``              ``clk``                 360 ps     all
   ``bus_in``                               ``clk``      500 ps                all
   ``bus_out``                              ``clk``                 410 ps     all
   ``pwr_ack``                              ``clk``                 360 ps     all
   ``scan_in``, ``scan_out`` except bit 1   ``clk``      360 ps     360 ps     func, iso
   ``scan_in[1]``, ``scan_out[1]``          ``ring_clk`` 360 ps     360 ps     func, iso
   ``scan_in``, ``scan_out`` except bit 1   ``clk``      3,000 ps   3,000 ps   shift
   ``scan_in[1]``, ``scan_out[1]``          ``ring_clk`` 3,000 ps   3,000 ps   shift
   ``ring_in*``                             ``ring_clk`` 4.5 ns                all
   ``ring_out*``                            ``ring_clk``            4.5 ns     all
   ======================================== ============ ========== ========== ====================

``rst_n``, ``pwr_req`` and ``ring_rst_n`` are asynchronous. Their wire to the
first synchronizer stage is bounded to 909 ps and has no hold check. Sign-off
drives every input with ``BUFx4_ASAP7_75t_R`` and loads every output with
5 fF, and ``bus_out`` with 10 fF.

Two abutted slices must meet one bus path between them. The upstream slice
drives its pin within 909 - 410 - 25 = 474 ps of its mean clock arrival, and
the downstream slice allows 909 - 500 - 25 = 384 ps from its pin to its first
stage, so the chip has 909 - 474 - 384 = 51 ps for its own setup uncertainty,
the wire between the pins and the difference of the two slices' mean clock
arrivals.

6.2 Timing model
----------------

A Liberty model is written for each of SS (0.63 V, 100 C), TT (0.70 V, 25 C)
and FF (0.77 V, 0 C), each in an OpenROAD session of its own. With several
corners loaded in one session the fast model took the slow clock-to-output
and hid hold misses at the top. The session reads that corner's standard
cells (LVT, RVT and SLVT), the SRAM Liberty files, the parasitics of the
routed layout and a copy of the functional constraints without its
``set_driving_cell`` line, then writes the model (library names
``opp_slice_ss``, ``opp_slice_tt``, ``opp_slice_ff``). The driving cell is
left out because the model would count it into every input arc, where the
chip's own driver replaces it. The model is of the ``func`` mode. The ``iso``
and ``shift`` modes reach the chip as SDC views only.

The SRAM Liberty files of the kit are typical only, so every internal
figure through an SRAM is an estimate, at every corner.

The installed ``write_timing_model`` leaves out the timing derates of the
constraints (5% on cells, 10% on the SRAMs) and writes one clock-to-output
arc, the late one, for both setup and hold. The chip's own derates then
reach the model's delay arcs but not its setup and hold arcs. On estimated
parasitics the view check (section 10) read the models 12 to 31 ps
optimistic at the inputs and 9 to 32 ps optimistic in output hold, and up
to 150 ps in hold on ``scan_out[7:2]``. The asynchronous inputs
(``rst_n``, ``pwr_req``, ``ring_rst_n``) have a maximum delay that ignores
clock latency, which a model cannot hold, so their bounds can only be
judged on the block itself. Until the models are written with these
effects, the chip should time the slice's ports against the block's own
figures in the SDC views with a margin of 35 ps on input setup and output
hold.

7. Inter-slice bus
==================

The 544-bit bus crosses the block in the bus column, which lies within the
middle half of the die width (72.9 to 218.7 um). ``bus_out`` equals ``bus_in``
delayed by exactly two ``clk`` cycles, through two flop stages without reset
or handshake, in every power state of the parser and whatever ``rst_n``
does. The first stage stands at the column's north end next to the
``bus_in`` pins, and both stages are on VDD.

The bus pins occupy the west 16.8 um of the column on M5 and M7 (section 2),
and each ``bus_out`` bit is directly below its ``bus_in`` bit. Slices stacked
with the same x origin therefore line up bit for bit. Supply bumps over the
column carry VDD. Both bus stages are on scan chain 0, so a scan shift
overwrites the bus data in flight.

8. Register ring
================

The ring is a daisy chain of slices on ``ring_clk``. A frame enters on
``ring_in_valid`` and ``ring_in_data[32:0]`` at the west edge and leaves on
``ring_out_valid`` and ``ring_out_data[32:0]`` at the east edge exactly two
``ring_clk`` cycles later, one frame a cycle and without backpressure. The
chip joins ``ring_out*`` of one slice to ``ring_in*`` of the next with the
4.5 ns budgets of section 6.1. Frames, addresses and the price registers are
in the Sunstone-OPP slice interface, section 4.

The ring node is on VDD and keeps working while the parser is off or in
reset. Reads complete as usual, and one write for the parser is held until it
has powered up. ``ring_rst_n`` clears the node and drops frames that reach it
during the reset.

9. Scan
=======

Every flop is a scan flop, stitched after placement into eight chains, each
within one power domain and one clock. The six parser chains are divided
between the fields in proportion to their flop counts. The counts below are
from the global placement of run r15.

.. table:: Scan chains (run r15, global placement)

   ======= ============== ============ ======== ==========================================
   Chain   Domain         Clock        Flops    Contents
   ======= ============== ============ ======== ==========================================
   0       PD_TOP         ``clk``      1,497    bus stages, port registers, sequencer
   1       PD_TOP         ``ring_clk`` 108      ring node and its channel ends
   2       PD_OPT_WEST    ``clk``      1,610    west field
   3       PD_OPT_WEST    ``clk``      1,611    west field
   4       PD_OPT_WEST    ``clk``      1,610    west field
   5       PD_OPT_WEST    ``clk``      1,611    west field
   6       PD_OPT_EAST    ``clk``      1,648    east field
   7       PD_OPT_EAST    ``clk``      1,649    east field
   ======= ============== ============ ======== ==========================================

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The scan input of
each flop takes the QN output of the flop before it, so the data inverts once
per stage. No chain ends on the first stage of a synchronizer.

Shift runs with ``scan_en`` held at 1 and both clocks at 10 ns. The longest
chain (1,649 flops) then takes about 16.5 us to load. ``scan_en`` opens the
parser clock gate and the clamps of ``scan_out[7:2]``, because the isolation
flop is on chain 0 and takes chain data during shift. VDD_OPT must therefore
be on for the whole test, and ``pwr_ack``, which also comes from a chain 0
flop, follows the shifted data and must be ignored by the power controller
while ``scan_en`` is 1. With ``scan_en`` at 0 and the parser isolated,
``scan_out[7:2]`` read 0. A reset with ``rst_n`` returns the sequencer to off
after test.

10. Hand-off views
==================

``make views`` writes the views below from the routed database into
``build/flow/views``, and ``make signoff`` writes them too.

.. table:: Hand-off views

   ============================ ==================================================================
   File                         Contents
   ============================ ==================================================================
   ``opp_slice.gds``            layout, streamed by the flow's KLayout step, with the SRAMs as
                                empty cells to be replaced by the memory layouts
   ``opp_slice.v``              netlist of the final layout
   ``opp_slice.upf``            power intent, PD_TOP on VDD and PD_OPT on VDD_OPT
   ``opp_slice.lef``            abstract, every used layer blocked over the block, with the
                                signal pins of section 2 and the bump pins of section 3.2 on M9
   ``opp_slice.spef``           parasitics extracted with the kit's rules
   ``opp_slice_ss.lib``         timing model at SS, 0.63 V, 100 C (section 6.2)
   ``opp_slice_tt.lib``         timing model at TT, 0.70 V, 25 C
   ``opp_slice_ff.lib``         timing model at FF, 0.77 V, 0 C
   ``opp_slice_MODE.sdc``       constraints of ``func``, ``iso`` and ``shift``, with the port
                                budgets resolved against the routed tree at SS
   ============================ ==================================================================

The views were built by ``make views`` from the final database of the run
r26 stand-in: the detailed-route stage's database, which left 43
violations, with the ECO's threshold swaps, taken through the final
stage (run record r26, section 5). The flow's own ECO stage did not
finish in that run, so the flow has not yet made a final database of its
own, and these views are not the release's. The ECO stage writes its
database with any violation that its route leaves, and ``make signoff``
builds the views from it. An earlier run of the view script and ``scripts/view_check.tcl``
on a copy of the run r15 placement with a clock tree and estimated
parasitics is kept in the second table below for comparison.

``make view-check`` (part of ``make signoff``) times the routed block at
each corner with the same constraints that its model was written from, and
writes each signal port's worst setup and hold slack. A second, fresh
session reads only the technology LEF, the abstract and that corner's model,
links a wrapper with the block's ports, and times the same ports. A port
missing on either side, or a slack that differs by more than 5 ps, fails.
The same session compares every LEF pin (name, direction, layer and
rectangle) with the block's terminals, and the supply pins with the M9
straps under each bump of section 3.2. The check failed on a copy of the
LEF with ``cand_data[3]`` moved by one track, and it found a copy of the SS
model with the ``bus_out[7]`` clock-to-output arc raised by 50 ps.

.. table:: View check on the routed run r26 stand-in (extracted parasitics)

   ======== =================== ========================= ============================ ========
   Corner   Pins and bumps      Worst setup difference    Worst hold difference        Failing
   ======== =================== ========================= ============================ ========
   SS       pass (1,370 pins)   +387.6 ps, ``pwr_req``    +142.3 ps, ``scan_out[6]``   2,725
   TT       pass                +295.5 ps, ``pwr_req``    +110.7 ps, ``scan_out[6]``   2,725
   FF       pass                +242.5 ps, ``pwr_req``    +93.5 ps, ``scan_out[6]``    2,720
   ======== =================== ========================= ============================ ========

At SS the data ports read: ``bus_in`` setup and hold +23.5 to +38.3 ps,
``bus_out`` setup -28.8 to -22.9 ps and hold +41.3 to +47.4 ps,
``cand_data`` +25.0 to +35.3 ps, ``seq_data`` setup -15.7 to -14.9 ps
and hold +32.7 to +34.3 ps. 1,364 setup and 1,361 hold slacks were
compared, 2 ports are constant and 3 have no path.

.. table:: View check on estimated parasitics (copy of the run r15 placement)

   ======== =================== ========================= ============================ ========
   Corner   Pins and bumps      Worst setup difference    Worst hold difference        Failing
   ======== =================== ========================= ============================ ========
   SS       pass (1,370 pins)   +356.4 ps, ``pwr_req``    +149.9 ps, ``scan_out[6]``   2,087
   TT       pass                +281.3 ps, ``pwr_req``    +133.4 ps, ``scan_out[6]``   2,087
   FF       pass                +238.7 ps, ``pwr_req``    +125.4 ps, ``scan_out[6]``   2,087
   ======== =================== ========================= ============================ ========

The differences are model minus block, so a positive figure is optimistic.
The largest are the asynchronous inputs and the hold of ``scan_out``
(up to 142 ps on the routed views, 150 ps on the estimate), and the rest the derates and the single clock-to-output arc
of section 6.2. The SRAMs are
LEF-only in this kit, so they stream as empty cells and stand as black boxes
in the DRC and LVS decks, and their Liberty is typical only. The table below
gives what each view will be checked by and what is left unchecked.

.. table:: Checks of the hand-off views

   ======== ============================================ ==============================================
   View     Checked by                                   Not checked
   ======== ============================================ ==============================================
   GDS      sign-off DRC and LVS of the final layout     the SRAM layouts, their pins and their DRC
   netlist  sign-off equivalence and netlist benches,
            the power-down, four-state and scan shift
            simulations
   UPF      the supply check of the IR script, the
            power-down simulation
   LEF      the view check: pins against the block's     agreement with the GDS
            terminals, bumps against the M9 straps
   SPEF     the view script, which fails on an empty     agreement with the sign-off extraction
            file
   Liberty  the view check: each port's setup and hold   SRAM arcs at SS and FF (typical view only)
            slack against the block's, per corner
            (fails today, see above)
   SDC      the view script, which fails on a budget     the iso and shift files against a timing
            left against a register pin; the func file   model, since only func has one
            through the view check
   ======== ============================================ ==============================================

11. Open items
==============

The slice is not signed off. Every open item below is listed under its key
in the pending list, with its best figure and the run that made it. Setup and
hold figures rest on the typical-only SRAM views and are estimates.

.. table:: Open items

   ============================ =========================================================================
   Key                          Figure
   ============================ =========================================================================
   ``placed_wns``               -47.4 ps, TNS -11.4 ns at SS after placement of the current RTL (run
                                r26, estimate), -30.4 ps on the floorplan of run r13
   ``cts_wns``                  -85.4 ps, TNS -61.1 ns at SS after the clock tree, hold +7.8 ps at FF
                                with 1,596 hold buffers (run r26, estimate)
   ``global_route_overflow``    92 after 5 rounds on the run r26 clock tree, none after its 30-round
                                retry, against none within 5 rounds
   ``global_route_timing``      -105.4 ps setup and +0.8 ps hold at the end of the global route stage
                                (run r26, estimate), 20.0 ps below the tree, against 60 ps
   ``detailed_route``           43 violations after 17 iterations in 2 h 31 min (run r26; 42,344 after
                                the first, against 30,000); the ECO stage's route of their nets stood
                                at 54 and was stopped, so the final layout is a stand-in
   ``eco_route``                54 violations in the guide iterations of the ECO's incremental route
                                when it was stopped (run r26); the stand-in has no count to read
   ``throughput``               1.171 cycles per slot on the adversarial run, whose far reads are aimed
                                at the due fill, against 1.000; ``mixed`` 1.000 on the bench stimulus,
                                1.000 to 1.011 over 30 further seeds (bench runs of commit 66861aa)
   ``power_ir``                 VSS 2.443% against 2.4% at the workload power, 3.054% against 3% at 1.25
                                times it; VDD 1.486%, VDD_OPT 2.286% (run r26 stand-in)
   ``floorplan_final``          west field 53.1%, east field 52.6% of their rows, against 52% (run r26
                                stand-in)
   ``view_check``               2,725 port slacks differ by more than 5 ps at SS and TT, 2,720 at FF, on
                                the routed stand-in's views; pins and bumps pass (run r26)
   ``opp_slice:routing``        the 43 detailed-route violations (run r26 stand-in), at the east edge of
                                bank 5 and at straps of the bus column's north end
   ``opp_slice:lvs``            9 shorts, the same violations (run r26 stand-in)
   ``opp_slice:drc``            M5.S.2 (2) and V6.S.1-2-3 (1) at the east edge of bank 5, the same
                                violations (run r26 stand-in)
   ``opp_slice:slack``          setup -94.1 ps at SS in func, -12.6 ps in iso; hold -9.1 ps at FF in func
                                and shift at one endpoint, ``scan_in[2]`` to the head of chain 2 (run
                                r26 stand-in, extracted; SRAM arcs typical only)
   ``opp_slice:electrical``     slew over 0.32 ns at 284 pins at SS, 44 at TT, 62 at FF (run r26
                                stand-in)
   ``opp_slice:clocks``         port skew of ``clk`` 53.3 ps against 45.5 ps at SS (19 of 1,476 port
                                registers), clock slew 84.7 ps against 60 ps at TT at one bus register
                                (run r26 stand-in)
   ============================ =========================================================================

Until these close, the timing model, the parasitics and the IR figures are
not final, and the pin and bump positions of run r15 hold only while the
floorplan stays as it is.
