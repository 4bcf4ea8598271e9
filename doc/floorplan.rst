=====================================
Sunstone-OPP floorplan record
=====================================

1. Outline
==========

The die of ``opp_slice`` is 291.600 x 182.250 um (53,144 um2, 1.6:1), with a
core margin of 2.16 um (eight rows) on every side. The outline was derived
from the K = 3 netlist of run r13 and is frozen with the RTL, so the
floorplan stage takes it as a constant and a later netlist must fit it.

.. table:: Outline derivation (run r13 netlist)

   ==================================== ==================
   Item                                 Value
   ==================================== ==================
   cell area, flops at their scan size  10,798 um2
   macro area (LEF outlines)            16,321 um2
   starting utilization of the core     53.1%
   core                                 287.280 x 177.930 um
   die                                  291.600 x 182.250 um
   ==================================== ==================

2. Field split
==============

The parser is split into slices. A register or macro belongs to a slice by
its name. A logic cell of a module that holds several slices joins the
slice of the nearest register it feeds, except that the read logic of a
table (the location table, the code-price tables) joins the table, so that
a table's edge lies at its read results. ``make connectivity`` writes the
slice table and the table of bits between slices from the synthesized
netlist (``scripts/connectivity.tcl``).

.. include:: connectivity.rst

The merge networks, the near window and the pricing unit form the forward
loop of the design and stay together in the west field, between the even
banks and the column. The east field takes, beside the odd banks and the
backtrace, the location table and its free-row map, whose reads leave as a
few registered locations and whose writes arrive as a target, a row and
some flags. The match and offset price tables were weighed for the east
field too. Their interface is narrow, but with them the east field needed
more width than the bump lattice allows for the column (section 3), and
they were left in the west field (run record "Run r14: a balanced
floorplan"). The code-price table of literal lengths is read from the
source register in the critical literal loop and stays beside it.

On the netlist of run r15 the split moves 2,109 bits across the column,
against 1,203 with the split of run r13, whose east field held only the
backtrace and the odd banks' ports. The tables above are of that netlist.

A wire across the column from the table's registers to the west store is
150 to 250 um long. A register, a buffered wire of that length and a
register took 189 to 266 ps at SS on M6 (RVT, the platform's wire models),
against 785 ps for a register-to-register path and 651 ps for a path into
an SRAM input, which loses the SRAM clock lead. Every path that crosses
therefore starts at a register, and each bank's address and enables are
formed on that bank's side. Bank 7's read data travels about 158 um into
the merge networks, which costs up to 80 ps of the merge loop's budget;
these are estimates, and run r15's timing judges them.

3. Bands
========

The core is cut into vertical bands, and a PD_TOP band of 16 rows (4.32 um)
runs along the south edge under all of them. Rows stop 1.08 um short of
every band edge, so that the followpins of VDD and VDD_OPT never meet.

The strips and the column have fixed widths. The free width is split
between the fields so that both reach the same cell utilization, and no
field is narrower than its macro arrangement (section 4). The column then
moves to the nearer span in which the bump array fits six columns with one
of them on the column's centre line: 108 to 133.6 um or 158 to 183.6 um
from the west edge of the die, for a 50 um pitch and 16 um pads.

.. table:: Bands from west to east (run r15)

   ============== ========= =========== =================================================
   Band           Domain    Width (um)  Contents
   ============== ========= =========== =================================================
   west strip     PD_TOP    8.00        candidate port, ring input, power handshake
   west field     PD_OPT    130.09      intake, pricing, merge networks, near window,
                                        store control, banks 0, 2, 4, 6, literal prices
   bus column     PD_TOP    36.00       both bus stages, clock gate, sequencer
   east field     PD_OPT    100.87      location table, free-row map, banks 1, 3, 5, 7,
                                        trace stores, sequence stack, backtrace
   east strip     PD_TOP    8.00        sequence port, ring output
   ============== ========= =========== =================================================

The bus column spans 142.40 um to 178.42 um, within the middle half of the
die width (72.9 um to 218.7 um). Each field is an exclusive placement region
(PD_OPT_WEST and PD_OPT_EAST) whose group holds its cells.

4. Macros
=========

Every macro keeps its pins on a vertical edge (R0 or MY), because the pins
are M4 shapes on the left edge of the LEF outline. The macros at the field
edges stand flush with them. Rows within 1 um of a macro are cut, which is
the keep-out.

Everything from bank 6 and the pricing logic to the merge networks crosses
the stack of banks 0, 2 and 4, and over a bank only M6 runs east to west.
The stack's spare height therefore forms two channels of about 16 um
between the banks. The stack of banks 1, 3 and 5 keeps only the gap
between stacked macros (below).

Channels in front of the pins are sized from the pins that face them, with
one M5 track (48 nm) for every four pins and at least 6 um. The east field's
spare width goes into its register channel, against the column, where the
location table stands next to the logic that reads it. The west field's
spare width is shared between its two channels.

East-west wires cross the column on M4 and M6, under the bus on M5 and M7.
No buffer of a parser net stands in the column, since every new buffer on
one joins a field, so each crossing is driven from a register or a repair
buffer at the field edge.

.. table:: Macro arrangement

   ================================ ============ ======== ============================
   Macros                           Field        Facing   Channel
   ================================ ============ ======== ============================
   bank 6 over litp0 and litp1      west, edge   east     pricing, 8.1 um and spare
   banks 0, 2, 4 (stacked, spaced)  west         east     merge, 18.8 um and spare
   banks 1, 3, 5 (stacked, gapped)  east         west     register, 18.8 um and spare
   bank 7 over trace store 1        east         west     bank, 9.5 um
   trace store 0 over the stack     east, edge   east     backtrace, 6.0 um
   ================================ ============ ======== ============================

The bank channel keeps its rows. Without them (run r14g) the east logic
crowded under the bank stack and global routing overflowed there.

Abutting macros cost the route. The kit's SRAMs have their first pin
48 nm above the bottom edge and block M1 to M4 over their whole area, and
at five of the six boundaries where one macro stood on another (banks 1
on 3 and 3 on 5, bank 7 on trace store 1, trace store 0 on the stack,
litp0 on litp1) the M4 wire into that pin broke its spacing to the
lower macro's blockage. The detailed route of run r21 ended with these
five, and the ECO of run r22 routed their nets again and met them at the
same places (run record r22, section 5). Every macro that stands on
another therefore keeps a gap of 1.44 um (30 M4 tracks) from it
(``flow/macros.tcl``), at all six boundaries. The gap is narrower than
the two 1 um row keep-outs, so no row and no cell stands in it; it is a
routing channel for the pins next to it. Run r23 is the first with the
gap, and its detailed route has not been run yet.

5. Pins
=======

The candidate link, the ring input, both resets, the ring clock and the power
handshake are on the west edge, and the sequence link and the ring output on
the east edge, on M4. ``bus_in`` is on the north edge and ``bus_out``
on the south edge, both within the span of the bus column on M5 and M7. Each
``bus_out`` bit stands directly below its ``bus_in`` bit. ``clk`` is on M3 on
the south edge below the middle of the column, where the root of its tree
and the core clock gate stand, and the scan ports are on the south edge
west of the column.

6. Power grid and bumps
=======================

The grid, the bump map and their derivation are in the power document
("Sunstone-OPP power and IR record").

7. Placement
============

Global placement runs in the placer's routability mode at a target density
of 0.55. On the floorplan of run r14e, 0.55 spread the cells further from
the column and overflowed more than 0.62. On the balanced floorplan with
the flow of run r17, 0.62 left rows of both fields empty and packed the
rest, and 0.55 used the whole field: global routing of the placement in 5
rounds fell from 96 overflows to 11 and its wire from 1,590,876 to
1,549,871 um, and the worst slack after detailed placement from -213.9 to
-96.1 ps (runs r17 and r18, run record r17). A target of 0.50 made the
placer diverge. Legalizing takes the field groups apart, since the
detailed placer's algorithm for a group moves legal cells too: in run r18
it moved 17,474 cells to place 7,458 new ones and piled them against the
field and macro edges, where a routed window read four times the
violations (run record r19, section 1). One pass over every cell keeps
the legal ones in place, and one pass for each field and for the
always-on cells then moves only the cells left outside their area, with
all others locked and hard blockages over the rest of the die. The
detailed placement stage then
repairs slew and capacitance, repairs setup with ideal clocks and a margin
of 20 ps, puts every new buffer on a parser net into the field that it
stands in (or the nearer one) under the parser's prefix, and legalizes
again. Buffers driven from always-on logic
stay outside the fields. Before electrical repair, every constant pin gets
a tie cell of its own, named in its load's module so that it joins the
load's field; synthesis leaves one tie cell a module, and in run r16 one
of them drove 656 SRAM pins across every bank. The floorplan check holds each field to at most
52% of its rows and within 8 points of the other at global placement.

.. table:: Field utilization at global placement

   ================== ============= ============= ==============================
   Run                West field    East field    Global route, 5 rounds
   ================== ============= ============= ==============================
   r13                56.6%         7.8%          27 overflows (flat 25%)
   r14d               44.2%         47.9%         1,440 overflows (flat 25%)
   r14f               44.2%         47.9%         89 overflows (per layer)
   r17, density 0.62  46.7%         42.3%         96 overflows (per layer)
   r18, density 0.55  46.7%         42.3%         11 overflows (per layer)
   ================== ============= ============= ==============================

The rows of runs r17 and r18 give the global route of the detailed
placement; the others that of the global placement.

8. Scan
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
   2 to 7  PD_OPT     clk        both fields, split into equal parts by flop count
                                 (in run r15 chains 2 to 5 in the west field, 6
                                 and 7 in the east field)
   ======= ========== ========== =====================================

The PD_OPT chains leave through the scan output clamps of ``u_aon``, which
``scan_en`` holds open, so they shift whenever the parser is powered, with
isolation asserted or not. The
floorplan check traces each chain from its scan input to its scan output and
fails on a broken chain, a chain that spans two domains or clocks, a chain
that ends on a synchronizer's first stage, or a flop on no chain.

9. Clock trees
==============

``clk`` enters on the south edge. Its tree feeds the always-on registers
directly and the parser through the one clock gate in the bus column. The
placer leaves the gate next to its enable's register, so the clock-tree
stage moves it to the middle of the column first. Below
the gate the tree builder makes the parser's register tree, and every buffer
of it joins the field it stands nearer to, so the gated tree is on VDD_OPT and
stops with the rail. The trees of ``clk`` above the gate and of ``ring_clk``
stay on VDD rows outside the fields.

Those always-on registers stand in three areas, the west strip, the bus
column and the east strip, with a field between each pair. The tree
builder clusters their clock pins without regard to the fields, so on the
run r21 stand-in some of its buffers drove sinks in two areas, and the
buffers that it had put in a field stood at the field's edge after
legalizing: the east strip's sequence port registers took their clock over
110 um of wire from a column buffer, column registers took theirs out to
the west strip and back, and the ring clock's west leaves ran 135 um from
the column (run record r22, section 5). The clock-tree stage therefore
rebuilds both always-on trees by area (``flow/clock_trees.tcl``). From the
leaves up, a buffer whose loads stand in more than one area keeps those of
its largest area and gets a copy on the same input net for each other
area; a buffer outside the area of its loads moves to their centre; and a
net driven from one strip with a load in the other gets a relay buffer in
the column. Every register keeps its number of buffers from the root, and
the only long wires left are those from the root to each area's first
buffer. The tree of ``clk`` then has the mean arrival of each area
balanced at SS with delay buffers in front of the early areas' first
buffers, since its port registers in all three areas must be clocked
within 5% of the period of their mean. On the run r19 clock-tree database,
under the route of run r21, the rebuild took the ring clock's worst sink slew at SS from 265.9 ps to
13.8 ps and left no port register of the bus or the sequence port more
than 45.45 ps from their mean (24 before), on placement estimates (a
trial session of run r23, run record r23). The stage's repeaters on the
long wires from the root to the strips then hid one area from its
balancing in run r23, so the global-route stage balances the areas of
``clk`` again on the global routes, from the first buffer of each area.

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

Those clock wires are estimates (M5 resistance). On the routed wires of the
run r21 stand-in the lead read 127.8 to 169.8 ps at SS, so the global-route
stage measures it again on the global routes and puts a delay buffer in
front of each SRAM leaf whose lead exceeds 105 ps by more than half a
step, in rounds, after its first repair round, and places and routes them
before its second. On the global routes of the run r19 tree the lead
read 125.7 to 170.9 ps at SS, close to the 127.8 to 169.8 ps of the
routed wires of the run r21 stand-in, and the trim took 31 delay
buffers in four rounds (trial session of run r23). On the extracted
final layout of the run r26 stand-in the lead reads 93.7 to 110.0 ps at
SS (spread 16.3 ps) and 49.9 to 67.2 ps at FF, and
``scripts/sram_clock_lead.tcl`` passes (run record r26, section 6).

10. Routing
===========

Signals are routed on M2 to M7, with M1 for pin access only. Clock nets are
held to M5 and M6, the layers on which the clock-tree stage estimated them,
and the SRAM clock branch takes double spacing. M8 and M9 carry only the
grids. Global routing derates M2 by 40%, M3 by 30%, M4 by 20% and M5 by
15%, since the lower layers carry the pin access and most of the detailed
router's detours. M6 and M7 keep their whole capacity, because M6 is the
only horizontal layer over the SRAMs (on the run r15 placement, 10% there
left 30 overflows and none left 9). Global routing has five congestion
rounds. A route that keeps overflow after them gets a second try of 30
rounds, which the log reports as a miss of the five-round target, and
overflow after that stops the flow with an error (run r16 needed the
second try). The same stage then repairs
slew and capacitance (with 20% margins), setup and hold on the
global-route parasitics, places the new cells and routes their nets again;
it then trims the SRAM clock lead and balances the always-on areas of
``clk`` on those routes and places and routes the delay buffers, and a
second round repairs slew, capacitance and hold (15 ps margin) once more
and places and routes those cells. Detailed routing follows the
global guides on a pinned thread count, ends after iteration 16 and fails
when any violation remains. Fill and decap cells then take every free site,
those inside a field on VDD_OPT.
