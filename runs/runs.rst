==============================
Sunstone-OPP run table
==============================

Each run below took the full RTL through the flow of its commit. Timing is
at SS in the func mode with 5% derates (10% on the SRAMs), 25 ps of setup
uncertainty and ideal clocks. Hold, overflow and DRC need the clock tree and
routing, which no run has reached yet.

.. table:: Runs

   ===== ================== ========== ========== ====== ========== ===== =================== ===============================
   Run   Stage reached      WNS (ps)   TNS (ns)   Hold   Overflow   DRC   Area (um2, core)    Record
   ===== ================== ========== ========== ====== ========== ===== =================== ===============================
   r01   detailed place     -888       -3,367     --     --         --    51,891              r01_first_placement.rst
   r02   detailed place     -177       -817       --     --         --    not kept            r02_timing_repair.rst
   r03   detailed place     -148.6     -620       --     --         --    51,580              r03_merge_slices.rst
   r04   detailed place     -148.6     -620       --     --         --    51,580              r04_always_on_cells.rst
   ===== ================== ========== ========== ====== ========== ===== =================== ===============================
