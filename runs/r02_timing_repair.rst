==========================================
Run r02: timing repair at placement
==========================================

The detailed-placement stage gained ``repair_design`` and ``repair_timing
-setup -setup_margin 20`` with ideal clocks, each followed by the field
assignment of new buffers and legalization. Each field is now legalized in
stripes of 32 rows. The RTL was that of commit "Forward pass: table read on
the unclamped target, shallow fill plan", which had no violation at
synthesis with ideal wires.

1. Result
=========

The repair log of the stage gave::

   [INFO RSZ-0099] Repairing 7304 out of 7304 (100.00%) violating endpoints...
       final |       0 |    3240 |      237 |      0 |   196 |    +0.2% | -177.645 |   -32585.9 |  -825529.5 |   6398 | u_core/u_store/slot_list\[0\]\[426\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -176.6

.. table:: Before and after

   ============================ =============== ===============
   Item                         r01             r02
   ============================ =============== ===============
   WNS at SS (func), ps         -888            -177
   TNS, ns                      -3,367          -817
   failing endpoints            7,022           6,193
   placed logic cells           95,056          92,260
   global placement time        7.5 min         85 s
   ============================ =============== ===============

2. Cause
========

The fanout trees were built (``available[3]`` drives 7 loads instead of
about 1,856). What is left is logic depth: a bank read (240 ps clock to
output) crosses about 100 um of wire from bank 6 and then the target merge,
about 590 ps of logic, into ``s1_held``. The literal merge behind the price
memory and the odd-bank address paths across the bus column are within
10 ps of it.

Legalization had taken 6 minutes because the detailed placer copies an
exclusive region's member list on every swap, so its time grows with the
square of the region's cells. Stripes of about 5,000 cells cut it to 20 s
with the same displacement.

3. Fix that followed
====================

The merge networks were rebuilt as separate comparators and narrow slices
(run r03).

4. Not checked
==============

The planned SRAM clock lead of 90 to 120 ps is not modelled at this stage.
With a -100 ps latency on the SRAM clocks the read paths gain about 100 ps,
and the odd-bank address paths become the worst at -267 ps.
