==========================================
Run r05: scan, clock tree and global route
==========================================

The K = 3 RTL of commit 7c68e2e went through the flow of commit 9caab93 with
the scan flops, the chains, the port buffers and the always-on grid bridges
(``make place route``, 4 threads, global route on 8). It is the first run to
reach the clock tree and global routing. Detailed routing was not started,
because global routing left overflow and setup was 145 ps short.

1. Placement
============

The report of the placement stage, with the SRAM clock lead of 105 ps
modelled on the macros' clock pins::

   worst slack max -101.4
   tns max -267646.2
   report: 82868 logic cells, SLVT 24.3%
   report: die 289.440 x 180.900 um, core 285.120 x 176.580 um
   check: chain 0 holds  1495 flops in PD_TOP on clk
   check: chain 7 holds   267 flops in PD_OPT on clk
   floorplan check: PASS

2. Clock tree
=============

The tree builder balances a macro tree against the registers when the SRAMs
stay on the gated clock net. Kept on it, the SRAMs led by -2.5 ps with
85 ps of spread, and with ``-no_insertion_delay`` by -23.8 ps with 132 ps of
spread, so the SRAMs were taken off the tree and given a branch of their own.
A branch of one root, one buffer per field and a leaf per SRAM arrived about
340 ps after the clock edge, against 352 ps at the registers, because its
nets were up to 160 um long. The stage therefore groups the SRAMs by column,
balances the groups with delay buffers, and delays the register trees of
both domains at their roots to reach the lead::

   cts: round 0, SRAM groups at 350 361 303 286 305 318 ps
   cts: always-on register tree enters at delaybuf_0_clk
   cts: round 0, SRAM lead -61.6 ps
   cts: 59 delay buffers in the clock trees
   cts: SRAM lead 95.8 ps, spread 19.4 ps at SS
   cts: 1282 buffers of the gated tree joined a field
   [INFO RSZ-0032] Inserted 3244 hold buffers.
   cts: after repair
   worst slack max -145.0
   tns max -376308.7
   worst slack min 8.3

The lead loop ended between 95.8 and 113.2 ps, one delay buffer apart, so
its tolerance is now 10 ps either side of 105 ps. The figures above were
taken before timing repair and legalization moved the branch buffers.
``scripts/sram_clock_lead.tcl`` on the stage's database gave::

   lead: slow  registers 579.7 ps (mean of 8960), SRAM lead 84.3 to 117.3 ps, spread 33.0 ps
   FAIL: slow spread 33.0 ps above 20 ps
   FAIL: slow lead 84.3 to 117.3 ps outside 90 to 120 ps
   lead: fast  registers 341.1 ps (mean of 8960), SRAM lead 51.7 to 65.6 ps, spread 13.9 ps

so the window is missed at SS after repair, and the register trees carry
about 13 delay buffers (580 ps of latency at SS). Setting the lead again
after legalization, and a branch that needs no delay on the register side,
are the next changes to the stage.

3. Global route
===============

The first global route, with 50 congestion iterations, had reached the
18th after 20 minutes and was stopped. A run with 8 iterations ran them out,
dropped the non-default rule of one clock net and started again, one clock
net at a time, and was stopped too. A run with 2 iterations then gave the
overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              930185        306093           32.91%             4 /  0 / 565
   M4              956821        263489           27.54%             5 /  0 / 4924
   M6              860804        262167           30.46%             4 /  0 / 8615
   Total          5941088       1895421           31.90%            16 /  4 / 14133
   worst slack max -262.7
   worst slack min -32.2

Of the 14,133 overflow, 14,086 lie between x = 70 and 110 um, over the stack
of banks 0, 2 and 4 (x = 76.2 to 109.5 um), from the bottom of the stack to
its top. Everything from bank 6 and the pricing logic at the west edge to the
merge networks at the bus column crosses that stack, and over a bank only M6
runs east to west. The run also showed that the functional SDC's case
analysis on ``scan_en`` kept the resizer off the enable nets::

   [WARNING GRT-0281] Net u_core/scan_enable_west has a large fanout of 8694 terminals.

.. table:: Before and after

   ============================= =============== ================ ===============
   Item                          Placement       Clock tree       Global route
   ============================= =============== ================ ===============
   setup WNS at SS (func)        -101.4 ps       -145.0 ps        -262.7 ps
   setup TNS                     -268 ns         -376 ns          -666 ns
   hold WNS at FF                --              +8.3 ps          -32.2 ps
   overflow                      --              --               14,133
   SRAM lead, spread at SS       105 (modelled)  84 to 117 / 33   --
   ============================= =============== ================ ===============

4. Fixes for the next run
=========================

The stack of banks 0, 2 and 4 is spread over the field height with two
channels between the banks, which hold rows and horizontal tracks on M2 and
M4. The flow leaves ``scan_en`` free, so the enable trees are buffered and
the shift paths get hold repair. The clock-tree repair works on 20% of the
failing endpoints for total slack, which took 16 minutes at 100%.

5. Not run
==========

Detailed routing, fill, the GDS and the whole sign-off run were not run on
this database. The placement WNS is that of the RTL before the pipeline
changes of the next merge.
