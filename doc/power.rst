=====================================
Sunstone-OPP power and IR drop
=====================================

1. Method
=========

The power of ``opp_slice`` is estimated on the placed database, before the
clock tree and routing, from the activity of the peak workload. The
specification's sign-off measures the same figures on the final netlist with
extracted parasitics. The estimate is there to find a weak grid or a hot spot
while the floorplan can still change.

The activity comes from the testbench run ``+test=workload`` (four candidates
at every position, the bus inverted every cycle) on the synthesized netlist.
``scripts/workload_vcd.sh`` simulates it in Verilator with cell models built
from the functions of the typical Liberty files, traces the slice from the
first to the last accepted transfer and writes a VCD file. The clock runs at
the SDC's 909 ps.

``scripts/power_ir.tcl`` reads the placed database, the functional SDC and
that trace in OpenROAD, with placement parasitics from the platform's layer
resistances. Each instance counts on the rail of its own power pin. Every
SRAM macro adds the specification's figure to its Liberty power: 6 mW for a
64x256 or 256x128 macro and 2 mW for any other. The static IR drop of VDD,
VDD_OPT and VSS is then solved on the grid with the power of each instance,
fed only from the bump pads on M9. Every bump pin becomes a source square of
the pad's height on the strap under it. M8 and M9 have no resistance in the
platform, so they take 8.4 and 8.9 ohm/um at minimum width (about 0.35 ohm
per square) from the kit's extraction rules.

The limit is 2.4% of the supply at the workload's power, which is the
specification's 3% at 1.25 times that power, because static drop scales with
current. VSS carries the current of both rails and is held to the same limit.

2. Power per rail
=================

The figures below come from one run of ``scripts/power_ir.tcl`` at each
corner on the database of run r02 after detailed placement, with the trace that
``scripts/workload_vcd.sh`` made from the same synthesized netlist. In that
run 97.9% of the pins (334,393 of 341,617) took their activity from the
trace. The traffic window is 2,780 ns (3,059 cycles of 909 ps) at 0.997
cycles per slot. Every later synthesis needs a new trace, because the cell
names change.

.. table:: Power per rail at the typical corner (TT, 0.70 V)

   ========= ======== ========= ========== ========= ============ ==========
   Rail      Cells    Internal  Switching  Leakage   SRAM macros  Total
             (count)  (mW)      (mW)       (mW)      (mW)         (mW)
   ========= ======== ========= ========== ========= ============ ==========
   VDD       10,036   5.83      5.58       0.02      0            11.4
   VDD_OPT   93,558   6.42      7.48       2.00      69.3         81.9
   ========= ======== ========= ========== ========= ============ ==========

The SRAM column holds the macros' own Liberty power (3.3 mW) and the
specification's figures (66 mW for eight 64x256, two 256x128, two 256x32 and
one 128x64 macro). The internal, switching and leakage columns include the
Liberty part of the macros. The macros take 74% of the block's 93.3 mW. At
the slow corner (SS, 0.63 V, with the same trace) the rails draw 9.3 and
81.1 mW.

3. Static IR drop
=================

Each net is fed from its own bumps only. The drop is the worst node of the
net against its bump voltage, in percent of 0.70 V.

.. table:: Static IR drop at the workload's power (TT)

   ========= ======= ========== ========== ============ ========
   Net       Bumps   Bump pins  Drop (mV)  Drop (%)     Limit
   ========= ======= ========== ========== ============ ========
   VDD       2       2          89.0       12.7         2.4
   VDD_OPT   7       8          17.3       2.47         2.4
   VSS       9       14         79.6       11.4         2.4
   ========= ======= ========== ========== ============ ========

No net meets the limit on this database. The worst drop of VDD and VSS lies
in the west always-on strip, whose cells (the candidate port and its
clamps) reach the bumps only through the straps of the south band. The
highest drop of VDD_OPT is at the north end of the east field. At SS the drops
are 13.5%, 3.03% and 11.7%. The run writes a map of the drop on M1 for each
net (``build/power/tt/ir_VDD.png`` and the same for VDD_OPT and VSS) beside
its summary.

In the same database, 111 always-on instances (96 cells of the sequence port,
the clamps and four gates of ``u_aon``) sit in the groups of the fields and
take their supply from VDD_OPT. Their power is counted on VDD_OPT above. The
detailed-placement stage had joined every cell driven by a parser output to
a field, which is right for repair buffers and wrong for the clamps. From
run r04 on, cells of ``u_aon`` and ``u_bus`` never join a field, and the
floorplan check fails on any that does.

4. Estimates and gaps
=====================

The following figures are estimates and will move at sign-off:

* Wire load comes from placement, without the clock tree, its buffers or
  routed parasitics.
* The SRAM macros have typical views only, and their figures are the
  specification's allowances rather than a model of their access pattern.
* Cells that placement added (repair buffers, tie cells) have no trace and
  take their activity by propagation.
* The IR solver sees the grid down to M1 but no package, so a bump is an
  ideal source.

5. Running
==========

Both scripts run from the repository root and write under ``build/power``.

.. code-block:: sh

   scripts/workload_vcd.sh
   openroad -exit -no_init -threads 4 scripts/power_ir.tcl
   CORNER=SS openroad -exit -no_init -threads 4 scripts/power_ir.tcl

``ODB``, ``VCD``, ``CORNER`` and ``IR_LIMIT_PCT`` select another database,
trace, corner or limit. The script stops with ``FAIL`` and a non-zero status
when an input is missing, less than 95% of the pins take activity from the
trace, a net has no bump source or a net is over the limit. The trace takes
about 25 minutes, most of it in the C++ build, and each corner about 5.
