===========================================
Runs r06 and r07: channels and the pipeline
===========================================

Run r05 showed two causes of its misses: global routing overflowed over the
abutted stack of banks 0, 2 and 4, and the setup paths into the SRAM inputs
and after the bank reads did not fit the cycle with the SRAM clock lead
modelled. Run r06 took the RTL of r05 through the flow with the stack opened
by two channels and with ``scan_en`` left free in the flow (commit 7264c66,
``make place BUILD=build/r06``). Run r07 took the re-pipelined RTL of commit
cdfd850 through the same flow (``make place BUILD=build/r07``).

1. Causes and fixes
===================

The stack of banks 0, 2 and 4 now keeps two channels of about 16 um between
the banks. The first try opened the stack of banks 1, 3 and 5 as well, and
legalization then failed in the east field::

   [ERROR DPL-0017] cannot place instance u_core/u_backtrace/_3592_.

so that stack abuts again. With the west channels a second legalization
failed in the pricing area, because a cell may not leave its stripe of 32
rows and the default search reaches only 500 sites along its row::

   [ERROR DPL-0017] cannot place instance u_core/u_pricing/oft\[1\]\[182\]$_DFFE_PP_.

The legalizer may now move a cell 3,000 sites along its rows.

The pipeline of commit cdfd850 decides every bank request, fill and table
read a cycle ahead from registers (specification, sections 3.2 to 3.4). On
the flow without scan flops or port buffers it placed with WNS +1.4 ps.

2. Results
==========

Run r07, report of the placement stage::

   worst slack max -51.7
   tns max -22159.9
   u_core/trace_we_store$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  861.4  913.1  -51.7 (VIOLATED)
   u_core/u_store/slot_list[1][79]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  852.4  900.1  -47.7 (VIOLATED)
   u_core/u_store/u_bank6/u_macro/ce_in (fakeram7_64x256)  729.0  772.8  -43.8 (VIOLATED)
   report: 82350 logic cells, SLVT 25.1%
   cells: starting utilization 53.1% (52 to 54%)

.. table:: Before and after

   ================================ =============== =============== ===============
   Item                             r05             r06             r07
   ================================ =============== =============== ===============
   RTL                              K = 3           K = 3           K = 3, pipeline
   bank stack 0, 2, 4               abutted         two channels    two channels
   WNS at placement (SS, func)      -101.4 ps       -73.3 ps        -51.7 ps
   TNS at placement                 -268 ns         -149 ns         -22 ns
   placed logic cells               82,868          83,122          82,350
   SLVT share                       24.3%           25.0%           25.1%
   core                             50,346 um2      50,346 um2      51,116 um2
   ================================ =============== =============== ===============

.. table:: Cells by unit in r07

   ============================ ========= ==========
   Unit                         Cells     Area (um2)
   ============================ ========= ==========
   u_aon                        2,917     408.2
   u_bus                        3,191     592.2
   u_core/u_intake              3,508     471.2
   u_core/u_pricing             19,487    2,741.9
   u_core/u_merge_target        3,099     338.2
   u_core/u_merge_literal       5,141     514.4
   u_core/u_store               38,096    5,626.1
   u_core/u_backtrace           2,504     346.8
   u_core (other)               2,622     397.2
   repair buffers               1,785     202.1
   taps                         11,302    329.6
   macros                       13        16,321.2
   ============================ ========= ==========

The same RTL placed with WNS +1.4 ps on the flow without scan flops, so most
of what is left is the scan flops' setup, about 20 ps on every path, and the
port and enable buffers. The placed size is 1.6 times the planned 52,000
cells. The arrival store holds 38,096 of them, mostly list-wide selects of
the window, the forwarding and the bank writes, and the pricing 19,487.

3. Clock tree and run r08
=========================

The clock-tree stage of run r07 repaired to WNS -94.7 ps, TNS -16 ns and
hold +6.0 ps with 2,677 hold buffers, then stopped before writing its
database, because its script was being rewritten while it was read. Run
r08 placed the RTL of commit 419ecdc with WNS -50.2 ps and TNS -2.0 ns,
and its clock tree gave::

   cts: SRAM lead 106.6 ps, spread 56.6 ps at SS
   [INFO RSZ-0032] Inserted 2810 hold buffers.
   worst slack max -123.0
   tns max -92476.7
   worst slack min 5.7

The group balancing of the SRAM branch did not settle within its rounds,
and global routing was not run on r07 or r08.

4. Not run
==========

Run r06 was stopped after placement once the new RTL had passed its bench.
The power and IR estimate was not run on r06 or r07.
