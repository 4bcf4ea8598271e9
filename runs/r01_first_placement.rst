==========================================
Run r01: first placement without repair
==========================================

The full RTL (commit "Backtrace: parallel next-address per store" with the
forward pass of about 01:00) was taken through synthesis, the floorplan
stages, global placement and ``repair_design`` with detailed placement. The
flow had no timing repair and global placement was not timing driven. Clocks
are ideal and the scan flops are not yet swapped in.

1. Result
=========

The report of the detailed-placement stage gave::

   report: clocks ideal, scan flops not yet swapped in
   worst slack max -887.6
   tns max -3366901.0
   u_core/u_store/slot_list[3][463]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  867.3 1754.9 -887.6 (VIOLATED)
   report: 95056 logic cells, SLVT 24.3%

.. table:: Figures of r01

   ============================ ==========================================
   Item                         Value
   ============================ ==========================================
   synthesized cells            91,644 (10,800 um2)
   placed logic cells           95,056, plus 11,350 taps and 13 macros
   die                          293.760 x 183.600 um
   utilization over the core    53.7%
   west field / east field      57.5% / 7.2%
   SLVT share                   24.3%
   WNS / TNS at SS (func)       -888 ps / -3,367 ns, 7,022 endpoints
   ============================ ==========================================

2. Cause
========

The worst paths start at single registers of the arrival store that select
whole lists: ``available`` drives the enables of about 1,856 ``slot_list``
bits, and ``u_backtrace/store_busy`` reaches 1,734 ``tab_loc`` bits. With no
repair after global placement these nets are driven by one cell over the
width of the west field. The same netlist had no violation at synthesis with
ideal wires.

3. Fix that followed
====================

The forward pass was restructured so that stall and advance are decided from
registered state (commit "Forward pass: table read on the unclamped target,
shallow fill plan"), and the flow gained timing repair after global
placement (run r02).

4. Not checked
==============

Clock tree, hold, routing and IR were not run. The east field holds little
logic, because the odd banks are written from the same list register that
feeds the forwarding paths and are read straight into the west field's
selects.
