==========================================
Run r03: merge networks in slices
==========================================

The target and literal merges were rebuilt as separate comparator modules
(16 stored-against-new compares, and 10 carry-save compares of the literal
merge, each with its own copy of the price) and 29-bit record slices that
decode the ranks from the compare outputs, so no select drives a whole
record. The flow was that of r02 (``make place``, 13.5 minutes on 4
threads).

1. Result
=========

The report of the stage gave::

   report: clocks ideal, scan flops not yet swapped in
   worst slack max -148.6
   tns max -619991.1
   u_core/u_store/s1_held[346]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  876.4 1024.9 -148.6 (VIOLATED)
   report: 93647 logic cells, SLVT 25.8%

.. table:: Before and after

   ============================ =============== ===============
   Item                         r02             r03
   ============================ =============== ===============
   WNS at SS (func), ps         -177            -148.6
   TNS, ns                      -817            -620
   placed logic cells           92,260          93,647
   SLVT share                   24.3%           25.8%
   utilization over the core    55.2%           53.7% (global placement)
   west / east field            59.4% / 11.3%   57.1% / 7.4% (global placement)
   ============================ =============== ===============

.. table:: Cells by unit in r03

   ============================ ========= ==========
   Unit                         Cells     Area (um2)
   ============================ ========= ==========
   u_aon                        2,911     376.7
   u_bus                        2,958     549.8
   u_core/u_intake              3,319     411.1
   u_core/u_pricing             18,765    2,389.9
   u_core/u_merge_target        5,544     621.3
   u_core/u_merge_literal       6,673     699.8
   u_core/u_store               47,633    6,097.1
   u_core/u_backtrace           2,691     348.9
   u_core (other)               3,143     404.9
   taps                         11,321    330.1
   macros                       13        16,321.2
   ============================ ========= ==========

2. Cause of what is left
========================

The worst endpoints are still ``s1_held`` and ``slot_list`` after a bank read
and the target merge, and ``source`` after the literal merge. The compare
depth from bank data fell from about 270 to 225 ps, but the merge is still
about 20 levels after a 240 ps clock-to-output. The arrival store holds half
of all cells (47,633), most of them selects of 464-bit lists for the near
window, the forwarding paths and the bank writes. The count is 1.8 times the
planned 52,000 cells. K = 3 would come nearer, by an estimate of 70,000 to
78,000 cells from scaling the list-wide selects, the merges and the pricing
by three quarters; it was not built, so K is still 4 and the choice is open.

3. Next
=======

Register the bank read data, or split the target merge over two cycles with
the forwarding kept, and register the odd banks' address and enable in the
east field. Model the SRAM clock lead at placement.
