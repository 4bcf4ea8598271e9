=====================================
Sunstone-OPP power and IR drop
=====================================

1. Method
=========

The power of ``opp_slice`` is estimated on the clock-tree database, before
routing, from the activity of the peak workload. The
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

The figures below come from one run of ``scripts/power_ir.tcl`` at the
typical corner on the clock-tree database of run r05, which has the M8
bridges of the always-on grid, with the trace that ``scripts/workload_vcd.sh``
made from that database's own netlist. Every pin (329,381) took its
activity from the trace. The traffic window is the workload run at 0.997
cycles per slot. Every later netlist needs a new trace, because the cell
names change.

.. table:: Power per rail at the typical corner (TT, 0.70 V), run r05 clock tree

   ========= ======== ========= ========== ========= ============ ==========
   Rail      Cells    Internal  Switching  Leakage   SRAM figures Total
             (count)  (mW)      (mW)       (mW)      (mW)         (mW)
   ========= ======== ========= ========== ========= ============ ==========
   VDD       14,806   8.07      8.71       0.02      0            16.8
   VDD_OPT   84,204   60.31     9.63       1.96      66.0         137.9
   ========= ======== ========= ========== ========= ============ ==========

The internal, switching and leakage columns include the Liberty power of the
macros (40.2 mW). The SRAM column holds the specification's figures (66 mW
for eight 64x256, two 256x128, two 256x32 and one 128x64 macro), which come
on top. The clock network takes 10.7 mW. In this database 1,717 cells of the
always-on clock tree sat in the fields and are counted on VDD_OPT; the
clock-tree stage has kept them on VDD since.

3. Static IR drop
=================

Each net is fed from its own bumps only. The drop is the worst node of the
net against its bump voltage, in percent of 0.70 V, at the power of
section 2.

.. table:: Static IR drop at the workload's power (TT), run r05 clock tree

   ========= ======= ========== ========== ============ ========
   Net       Bumps   Sources    Drop (mV)  Drop (%)     Limit
   ========= ======= ========== ========== ============ ========
   VDD       2       4          24.6       3.51         2.4
   VDD_OPT   7       11         23.9       3.41         2.4
   VSS       9       14         44.7       6.39         2.4
   ========= ======= ========== ========== ============ ========

No net meets the limit. The bridges took VDD from 12.7% (run r02, before
them) to 3.51%. VSS carries the current of both rails, 154.7 mW in all, and
its worst drop lies at the north and south ends of the bus column. The maps
of the three nets on M1 are ``runs/ir_VDD_r05.png``,
``runs/ir_VDD_OPT_r05.png`` and ``runs/ir_VSS_r05.png``. The block draws
154.7 mW here against 93.3 mW on the placed database of run r02 (K = 4,
without a clock tree), and the grid has not been changed for that power.

4. Estimates and gaps
=====================

The following figures are estimates and will move at sign-off:

* Wire load comes from placement, without routed parasitics.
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
