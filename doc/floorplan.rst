=====================================
Sunstone-OPP floorplan record
=====================================

1. Outline
==========

The die of ``opp_slice`` is a 1.6:1 rectangle whose core holds the cells
and the 13 SRAM macros at 53% utilization. The core has a margin of 2.16 um
(eight rows) on every side, which leaves room for the port pins. Its height
is a whole number of 0.27 um rows and its width a whole number of 0.054 um
sites. The floorplan stage derives the outline from the synthesized netlist,
so every figure below follows the netlist.

The figures in this record come from the synthesis of the RTL at commit
104d361 at the slow corner (``make synth``) and the floorplan stages that
follow it.

.. table:: Outline derivation

   ==================================== ==================
   Item                                 Value
   ==================================== ==================
   cell area after synthesis            11,040 um2
   of which always-on (PD_TOP)          718 um2
   of which west field                  10,035 um2
   of which east field                  286 um2
   macro area (LEF outlines)            16,321 um2
   core area at 53%                     51,625 um2
   die                                  292.896 x 183.060 um
   core                                 288.576 x 178.740 um
   ==================================== ==================

2. Bands
========

The core is cut into vertical bands, and a PD_TOP band of 16 rows (4.32 um)
runs along the south edge under all of them. The south band ends on a VSS
rail, so the fields above it share that rail with it. Rows stop 1.08 um short
of every band edge, so that the followpins of VDD and VDD_OPT never meet.

The strips and the column have fixed widths. The free width is split
between the fields so that both reach the same cell utilization, but no field
is narrower than its macro arrangement (section 3). With the present netlist
the east field holds little logic, so it stands at its arrangement width and
the west field takes the rest.

.. table:: Bands from west to east

   ============== ========= =========== =================================================
   Band           Domain    Width (um)  Contents
   ============== ========= =========== =================================================
   west strip     PD_TOP    8.00        candidate port, ring input, power handshake
   west field     PD_OPT    144.13      intake, pricing, merge networks, store control,
                                        banks 0, 2, 4, 6, literal price SRAMs
   bus column     PD_TOP    36.00       both bus stages, clock gate, sequencer
   east field     PD_OPT    88.13       banks 1, 3, 5, 7, trace stores, sequence stack,
                                        backtrace
   east strip     PD_TOP    8.00        sequence port, ring output
   ============== ========= =========== =================================================

The bus column spans 156.44 um to 192.46 um, which lies within the middle
half of the die width (73.2 um to 219.7 um). Each field is an exclusive
placement region (PD_OPT_WEST and PD_OPT_EAST) whose group holds its cells.
A cell of ``u_core`` joins the east field if it belongs to the backtrace, is
an odd arrival bank, or is a register whose data net reaches odd banks only.
Every other cell of ``u_core`` joins the west field.

3. Macros
=========

Every macro keeps its pins on a vertical edge (R0 or MY), because the pins
are M4 shapes on the left edge of the LEF outline. The macros at the field
edges stand flush with them. Rows within 1 um of a macro are cut, which is
the keep-out.

Everything from bank 6 and the pricing logic to the merge networks crosses
the stack of banks 0, 2 and 4, and over a bank only M6 runs east to west.
Abutted, that stack overflowed global routing by 14,086 of 14,133 (run r05),
so its spare height now forms two channels of about 16 um between the banks,
each wider than the 14 um below which a row gets no tap. The stack of banks
1, 3 and 5 still abuts, as the traffic across it is that of bank 7 alone.

Channels in front of the pins are sized from the pins that face them, with
one M5 track (48 nm) for every four pins and at least 6 um. Wires from the
pins of banks 1, 3 and 5 run straight across the bus column on M4 and M6, so
their channel is the least one.

.. table:: Macro arrangement

   ================================ ============ ======== ============================
   Macros                           Field        Facing   Channel
   ================================ ============ ======== ============================
   bank 6 over litp0 and litp1      west, edge   east     pricing, 8.1 um and spare
   banks 0, 2, 4 (stacked, spaced)  west         east     merge, 18.8 um and spare
   banks 1, 3, 5 (stacked)          east         west     register, 6.0 um
   bank 7 over trace store 1        east         west     bank, 9.5 um
   trace store 0 over the stack     east, edge   east     backtrace, 6.0 um
   ================================ ============ ======== ============================

The merge networks therefore stand between the west bank stack and the bus
column, where the read data of the even banks arrives from the west and that
of the odd banks from the east.

4. Pins
=======

The candidate link, the ring input, both resets, the ring clock and the power
handshake are on the west edge, and the sequence link and the ring output on
the east edge, on M4 and M6. ``bus_in`` is on the north edge and ``bus_out``
on the south edge, both within the span of the bus column on M5 and M7. Each
``bus_out`` bit stands directly below its ``bus_in`` bit. ``clk`` and the
scan ports are on the south edge, west of the bus span.

5. Power grid and bumps
=======================

VDD and VDD_OPT each have their own grid: followpins on M1 and M2, and straps
on M5, M6 and M7 and on M8 and M9. VSS is shared, and the south band's top
rail joins the VSS followpins of all bands in metal.

.. table:: Straps of each grid

   ======= =========== ============ ============
   Layer   Width (um)  Pitch (um)   Direction
   ======= =========== ============ ============
   M5      0.120       5.4          vertical
   M6      0.288       5.4          horizontal
   M7      0.544       10.8         vertical
   M8      1.600       12.0         horizontal
   M9      1.600       12.0         vertical
   ======= =========== ============ ============

The bumps stand at 50 um pitch with one column on the centre line of the bus
column (174.45 um) and the rows centred on the die height. VSS and supply
alternate, and the parity gives the centre column two supply bumps, which
carry VDD. The M9 pitch of 12 um puts a strap of every net under each 16 um
pad, and each bump is a pin on the straps of its net under its pad.

.. table:: Bump count on the 6 x 3 array

   ========= =======
   Net       Bumps
   ========= =======
   VDD       2
   VDD_OPT   7
   VSS       9
   ========= =======

The always-on grid's own M8 straps in the strips and the column are carried
across both fields as bridges, on the tracks between the fields' VDD_OPT and
VSS straps, so the strips reach the column's VDD bumps over about 14 straps
per field rather than over the south band alone. VSS gets the same bridges.
The bridges cross the fields' M9 straps without vias, so they never touch
VDD_OPT.

6. Placement
============

Global placement runs in the placer's routability mode at a target density
of 0.62, a little above the west field's cell share of its rows (59%). At
0.70 it packed the band between the pricing column and banks 0, 2 and 4,
and global routing overflowed there (run record "Runs r08 to r11:
congestion, SRAM branch and global place", section 4).
The detailed placer legalizes each field as a stack of stripes 32 rows high,
because its run time grows with the square of the number of cells in one
region. The detailed placement stage then repairs slew and capacitance,
repairs setup with ideal clocks and a margin of 20 ps, puts every new buffer
into the field of its driver, and legalizes again. Buffers driven from
always-on logic stay outside the fields.

The table below gives the run of ``make place`` on the RTL at commit 104d361,
at the slow corner in the ``func`` mode with ideal clocks. The middle column
is taken after the electrical repair, before setup repair.

.. table:: Placement figures

   ================================ ============ ============ ============
   Item                             Global       Electrical   Setup
                                    placement    repair       repair
   ================================ ============ ============ ============
   logic cells                      88,648       92,023       92,260
   core utilization                 53.7%        --           55.2%
   west field row utilization       57.2%        --           59.4%
   east field row utilization       7.4%         --           11.3%
   worst setup slack                --           -731 ps      -177 ps
   total negative slack             --           -2,864 ns    -817 ns
   endpoints under the margin       --           7,304        6,398
   failing endpoints                --           --           6,193
   ================================ ============ ============ ============

7. Scan
=======

Every flop is a scan flop. Synthesis maps flops to DFFHQN, which has no scan
twin of the same footprint, so the global placement stage rebuilds each one
as the SDFH of its drive and threshold under its own name. Both cells have
only a QN output, so the functional polarity is kept. The flops of each field
take ``scan_en`` from a buffer inside that field, so the enable's repair tree
stays on VDD_OPT rows. The floorplan is sized with the scan flops.

Once placed, the flops are stitched into eight chains, each within one power
domain and one clock. Each chain runs in serpentine order over bands of eight
rows, with every SI driven from the QN of the flop before, so the data
inverts once per stage. A chain never ends on the first stage of a
synchronizer; such a flop moves to the head of its chain.

.. table:: Scan chains

   ======= ========== ========== =====================================
   Chain   Domain     Clock      Flops
   ======= ========== ========== =====================================
   0       PD_TOP     clk        bus stages and port registers
   1       PD_TOP     ring_clk   register ring and its crossing ends
   2 to 6  PD_OPT     clk        west field, split into equal parts
   7       PD_OPT     clk        east field
   ======= ========== ========== =====================================

The PD_OPT chains leave through the scan output clamps of ``u_aon``, so they
shift only while the parser is powered and isolation is released. The
floorplan check traces each chain from its scan input to its scan output and
fails on a broken chain, a chain that spans two domains or clocks, a chain
that ends on a synchronizer's first stage, or a flop on no chain.

8. Clock trees
==============

``clk`` enters on the south edge. Its tree feeds the always-on registers
directly and the parser through the one clock gate in the bus column. The
placer leaves the gate next to its enable's register, so the clock-tree
stage moves it to the middle of the column first. Below
the gate the tree builder makes the parser's register tree, and every buffer
of it joins the field it stands nearer to, so the gated tree is on VDD_OPT and
stops with the rail. The trees of ``clk`` above the gate and of ``ring_clk``
stay on VDD rows outside the fields.

The 13 SRAM clock pins are taken off the tree before it is built and get a
branch of their own from a root buffer next to the clock gate. The SRAMs
stand in columns, and each column has a group buffer in front of its pins,
with one leaf buffer for each SRAM. The tree builder is not used for this
branch, because a second run in one session stops in its buffer
characterization (CTS-0065). Repeaters go only on branch nets longer than
150 um. The stage then balances the 13 leaves with delay buffers (about
18 ps each at SS) in front of the early ones, against the latest leaf of the
first measurement, and sets the lead over the parser's
registers to the middle of the 90 to 120 ps window at SS: a short lead
delays the register trees of both domains at their roots by the same number
of buffers, and a long one delays the SRAM branch.

9. Routing
==========

Signals are routed on M2 to M7, with M1 for pin access only, and the clock
trees on M4 to M7. M8 and M9 carry only the grids. Global routing derates
every signal layer by 25%, runs up to 20 congestion iterations, and writes
its congestion report and a picture of the congestion heat map beside its
database. Detailed routing follows the global guides on a pinned thread
count, and is started only once global routing leaves no overflow. Fill and
decap cells then take every free site, those inside a field on VDD_OPT.
