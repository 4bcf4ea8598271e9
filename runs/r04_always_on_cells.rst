===============================================
Run r04: always-on cells kept out of the fields
===============================================

The power estimate on the r02 placement found 111 cells of ``u_aon`` (the
clamps, 96 cells of the sequence port and four gates) in the groups of the
PD_OPT fields, powered from VDD_OPT. A clamp on VDD_OPT cannot clamp while
that rail is off. The detailed-placement stage joined every cell driven by a
parser output to a field, which is meant for repair buffers, and the
floorplan check judged a cell's domain by its group, so it passed.

1. Fix
======

Cells of ``u_aon`` and ``u_bus`` never join a field, and the floorplan check
fails on any that belongs to a field group. The check now also runs on the
detailed placement (``make place``). On the r03 database it failed::

   FAIL: u_aon/u_seq_port/_0615_ is always-on but belongs to PD_OPT_EAST
   check: 111 instances outside their domain's region
   floorplan check: FAIL (20)

2. Result
=========

The same RTL as r03 was placed again (``make place``, 15.6 minutes on 4
threads, beside another run)::

   worst slack max -148.6
   tns max -620042.3
   check: 0 instances outside their domain's region
   check: west_field cells  10587.6 um2 on  17705.0 um2 of rows, 59.8%
   check: east_field cells    589.4 um2 on   5294.6 um2 of rows, 11.1%
   floorplan check: PASS

A scan of every instance's power pin on the r04 database finds no cell of
``u_aon`` or ``u_bus`` on VDD_OPT and no cell of ``u_core`` on VDD.

.. table:: Before and after

   ================================== =============== ===============
   Item                               r03             r04
   ================================== =============== ===============
   always-on cells on VDD_OPT         111             0
   WNS / TNS at SS (func)             -148.6 / -620   -148.6 / -620
   placed logic cells                 93,647          93,647
   utilization over the core          55.4%           55.4%
   ================================== =============== ===============

3. Not checked
==============

The power and IR estimate was not run again on r04; its figures stay those
of r02.
