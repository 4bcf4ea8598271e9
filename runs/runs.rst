==============================
Sunstone-OPP run table
==============================

Each run below took the full RTL through the flow of its commit. The SRAMs
have a typical view only, so every setup and hold figure through them is
an estimate. Timing is
at SS in the func mode with 5% derates (10% on the SRAMs) and 25 ps of setup
uncertainty, with ideal clocks up to detailed placement (from run r05 with
the SRAM clock lead of 105 ps modelled on the macros) and propagated clocks
after the tree. Hold is at FF. Runs r01 to r04 are at K = 4, from r05 on at
K = 3. Runs r13, r16 and r20 started detailed routing, which was stopped before
it finished. Their DRC figures are the router's counts after the
first iteration, not those of a finished route. A row
"placement, GR" is global routing of the detailed placement with 5
congestion rounds, which judges a placement in a few minutes; the r08
global route row, after the tree and with 20 rounds, ended before timing
was read. The r11 clock tree was stopped in its second setup repair, and
its row gives the repair's state then. The rows of run r14 are global
placements before any repair, with global routing of five rounds (GR),
and their slack is read on the placement. The r15 clock-tree row gives
the state after setup repair, when a fault of the flow stopped the stage.
The r16 global-route row gives the overflow after 5 rounds and after the
30-round retry, and the timing after repair and incremental routing. The
r17 and r18 global-route rows give the timing after repair, the r19 row the
timing before repair, which had not ended when the table was written. Run r18 is run r17
with the placement density of 0.55, and r18e is r18 with channels in the
east stacks. Run r19 is run r18 with the legalization without groups
(run record r19). Run r20 is the global route and detailed route of the
run r19 clock-tree database with the flow of commit aec0310; its
global-route row gives the timing after repair, and its detailed-route
rows the counts after the first three iterations (run record r20). Run
r21 is the detailed route of the run r20 global routes to its end (the
second row gives the count after the last of its 17 iterations), and
r21s the later stages and the whole sign-off run on a stand-in, the
failed stage's database with its 6 violations (run record r21); its
figures are from extracted parasitics. Run r22 is the routed ECO stage on
that stand-in (run record r22): the r22b row is its second try, with
slew and hold repair, stopped after the first iteration of its detailed
route, and the r22 rows the ECO as committed, with the counts after the
first and the last iteration of its detailed route. Their slack is the repair
session's before routing, on the extracted parasitics of run r21 with
new nets estimated from their placement. Run r23 is a clean build from
the macro placement with the SRAMs stacked apart, the always-on clock
trees rebuilt by area and the repairs moved to the global route stage
(run record r23); its "global route, 1" row is the first try's timing
before repair, stopped in its setup repair, and its "global route, 3" row
the third try after its first repair round and the clock corrections,
and the "global route, end" row the stage's end after its second round. The r23t row is a
trial of the same stage on the run r23 clock tree with its setup repair
left out, at the end of its second round. Run r24 is a clean build from
synthesis on the RTL of commit 66861aa, the arrival store with the lead
read of p + 7, with the placer's density-penalty step capped at 1.04 (run
record r24); its "global route, 1" row is the timing before repair and
its "global route, end" row the stage's end after its second round, and
its detailed-route row the count after the first iteration. Run r25 is a
clean build from synthesis with the repeat codes after a literal run of 0
(commit 0c1f56c) and the ring chain's scan ports on ``ring_clk`` in the
functional constraints (commit 8e8d871, run record r25); its rows read
as those of run r24, its "detailed route, 17" row gives the count after
the last iteration of the stage's second try with the timing of its
extracted routes (hold at FF), and the "routed ECO, swaps" row the ECO's
threshold swaps on those parasitics, whose route stopped on DRT-1231, so
the stage wrote no database. Run r26 is a build from the floorplan on
the run r25 netlist with the field assignment repeated until no cell
joins (commit 7324c30) and a setup repair after the global route stage's
clock corrections (commit f693f40, run record r26); its rows read as
those of run r25; its "routed ECO, swaps" row gives the ECO's swaps on
the detailed route's parasitics and the count at which its incremental
route was stopped, and r26s is the sign-off run on the stand-in final
layout, the detailed route's database with those swaps (hold at FF as
sign-off reads it). Run r27 is a clean build of commit b5db75f from
synthesis on a new machine, with the ECO stage that writes its database
with the violations its route leaves; its rows equal those of run r26 to
the tenth (global route 1,554,803 um after the retry), and its detailed
route was stopped before it finished. Run r28 is the detailed route of
run r27's global route database on the same machine (commit 662f257,
whose stage scripts are those of b5db75f, 8 threads): 51,207 violations
after the first iteration (57 minutes, against 42,344 in 26 minutes in
run r26), then the counts of run r26 from the seventh iteration on, and
43 after the last, in 1,397,627 um of wire, as in run r26, in 5 hours 14
minutes with a peak of 40.6 GB. The session ended before its ECO stage,
so the changed ECO stage has not run yet.

.. table:: Runs

   ===== ================== ========== ========== ====== ========== ======= =================== ===============================
   Run   Stage reached      WNS (ps)   TNS (ns)   Hold   Overflow   DRC     Area (um2, core)    Record
   ===== ================== ========== ========== ====== ========== ======= =================== ===============================
   r01   detailed place     -888       -3,367     --     --         --      51,891              r01_first_placement.rst
   r02   detailed place     -177       -817       --     --         --      not kept            r02_timing_repair.rst
   r03   detailed place     -148.6     -620       --     --         --      51,580              r03_merge_slices.rst
   r04   detailed place     -148.6     -620       --     --         --      51,580              r04_always_on_cells.rst
   r05   detailed place     -101.4     -268       --     --         --      50,346              r05_clock_tree_and_global_route.rst
   r05   clock tree         -145.0     -376       +8.3   --         --      50,346              r05_clock_tree_and_global_route.rst
   r05   global route       -262.7     -666       -32.2  14,133     --      50,346              r05_clock_tree_and_global_route.rst
   r06   detailed place     -73.3      --         --     --         --      50,346              r07_pipeline_and_channels.rst
   r07   detailed place     -51.7      -22        --     --         --      51,116              r07_pipeline_and_channels.rst
   r07   clock tree         -94.7      -16        +6.0   --         --      51,116              r07_pipeline_and_channels.rst
   r08   detailed place     -50.2      -2         --     --         --      51,116              r07_pipeline_and_channels.rst
   r08   clock tree         -123.0     -92        +5.7   --         --      51,116              r07_pipeline_and_channels.rst
   r08   global route       --         --         --     18,978     --      51,116              r09_sram_branch_and_congestion.rst
   r08   placement, GR      --         --         --     3,697      --      51,116              r09_sram_branch_and_congestion.rst
   r09   clock tree         -124.4     -64        -4.6   --         --      51,116              r09_sram_branch_and_congestion.rst
   r11   detailed place     -30.4      -3.9       --     --         --      51,116              r09_sram_branch_and_congestion.rst
   r11   placement, GR      --         --         --     265        --      51,116              r09_sram_branch_and_congestion.rst
   r11   clock tree, stop   -40.9      -24        --     --         --      51,116              r09_sram_branch_and_congestion.rst
   r12   clock tree         -37.0      -17.0      -0.9   --         --      51,116              r12_leaf_sizing.rst
   r13   detailed place     -30.4      -3.9       --     --         --      51,116              r13_first_full_pass.rst
   r13   clock tree         -35.1      -16.8      -0.9   --         --      51,116              r13_first_full_pass.rst
   r13   global route       -699.6     -1,773     -486.7 92         --      51,116              r13_first_full_pass.rst
   r13   detailed route     --         --         --     --         108,164 51,116              r13_first_full_pass.rst
   r14a  global place, GR   -1,160.8   -4,908     --     20,077     --      51,116              r14_balanced_floorplan.rst
   r14b  global place, GR   -1,427.7   -5,308     --     1,666      --      51,116              r14_balanced_floorplan.rst
   r14d  global place, GR   -869.4     -2,216     --     1,440      --      51,116              r14_balanced_floorplan.rst
   r14e  global place, GR   -1,229.5   -4,349     --     1,595      --      51,116              r14_balanced_floorplan.rst
   r14f  global place, GR   -869.4     -2,216     --     89         --      51,116              r14_balanced_floorplan.rst
   r14g  global place, GR   -1,067.0   -2,260     --     1,961      --      51,116              r14_balanced_floorplan.rst
   r15   global place, GR   -1,282.6   -2,698     --     30         --      51,116              r15_balanced_flow.rst
   r15   detailed place     -217.1     -235.1     --     --         --      51,116              r15_balanced_flow.rst
   r15   clock tree, stop   -277.9     -223.6     --     --         --      51,116              r15_balanced_flow.rst
   r15x  detailed place     -78.5      -104.7     --     --         --      51,116              r15_balanced_flow.rst
   r16   detailed place     -217.9     -38.4      --     --         --      51,116              r16_routed_flow.rst
   r16   clock tree         -279.8     -67.4      +7.3   --         --      51,116              r16_routed_flow.rst
   r16   global route       -425.9     -338.1     -182.0 187 / 0    --      51,116              r16_routed_flow.rst
   r16   detailed route     --         --         --     --         114,436 51,116              r16_routed_flow.rst
   r17   detailed place     -213.9     -26.9      --     --         --      51,116              r17_ties_and_density.rst
   r17   placement, GR      --         --         --     96         --      51,116              r17_ties_and_density.rst
   r17   clock tree         -278.9     -50.3      +8.0   --         --      51,116              r17_ties_and_density.rst
   r17   global route       -558.0     -392.2     -129.3 202 / 0    --      51,116              r17_ties_and_density.rst
   r18   detailed place     -96.1      -22.0      --     --         --      51,116              r17_ties_and_density.rst
   r18   placement, GR      --         --         --     11         --      51,116              r17_ties_and_density.rst
   r18   clock tree         -141.4     -58.3      +8.2   --         --      51,116              r17_ties_and_density.rst
   r18   global route       -237.7     -81.7      -24.8  93 / 0     --      51,116              r19_legalization.rst
   r18e  detailed place     -201.8     -64.5      --     --         --      51,116              r17_ties_and_density.rst
   r19   detailed place     -96.3      -14.6      --     --         --      51,116              r19_legalization.rst
   r19   clock tree         -148.1     -34.7      +6.2   --         --      51,116              r19_legalization.rst
   r19   global route       -240.6     -66.7      -19.7  99 / 0     --      51,116              r19_legalization.rst
   r20   global route       -274.2     -22.8      -58.5  99 / 0     --      51,116              r20_routed_pass.rst
   r20   detailed route     --         --         --     --         48,901  51,116              r20_routed_pass.rst
   r20   detailed route, 2  --         --         --     --         13,138  51,116              r20_routed_pass.rst
   r20   detailed route, 3  --         --         --     --         12,701  51,116              r20_routed_pass.rst
   r21   detailed route     --         --         --     --         48,901  51,116              r21_routed_layout.rst
   r21   detailed route, 17 --         --         --     --         6       51,116              r21_routed_layout.rst
   r21s  routed ECO         -228.9     -20.7      -35.7  --         6       51,116              r21_routed_layout.rst
   r22b  routed ECO, repair -228.1     -18.1      +15.0  --         45,991  51,116              r22_routed_eco.rst
   r22   routed ECO         -228.9     -20.7      -35.7  --         1,695   51,116              r22_routed_eco.rst
   r22   routed ECO, 17     --         --         --     --         5       51,116              r22_routed_eco.rst
   r23   detailed place     -91.1      -34.4      --     --         --      51,116              r23_upstream_fixes.rst
   r23   clock tree         -142.6     -55.0      +8.2   --         --      51,116              r23_upstream_fixes.rst
   r23   global route, 1    -189.0     -115.7     -18.2  88 / 0     --      51,116              r23_upstream_fixes.rst
   r23   global route, 3    -213.3     -47.1      -4.7   88 / 0     --      51,116              r23_upstream_fixes.rst
   r23   global route, end  -219.6     -64.7      +9.3   88 / 0     --      51,116              r23_upstream_fixes.rst
   r23t  global route trial -283.7     -154.8     -0.8   88 / 0     --      51,116              r23_upstream_fixes.rst
   r24   detailed place     -77.7      -27.8      --     --         --      51,116              r24_lead_read.rst
   r24   clock tree         -108.9     -57.4      +7.9   --         --      51,116              r24_lead_read.rst
   r24   global route, 1    -165.5     -116.7     -11.8  94 / 0     --      51,116              r24_lead_read.rst
   r24   global route, end  -108.3     -33.9      +8.0   94 / 0     --      51,116              r24_lead_read.rst
   r24   detailed route     --         --         --     --         55,333  51,116              r24_lead_read.rst
   r25   detailed place     -47.6      -10.6      --     --         --      51,116              r25_repeat_codes.rst
   r25   clock tree         -85.4      -48.3      +7.9   --         --      51,116              r25_repeat_codes.rst
   r25   global route, 1    -263.5     -98.4      -5.9   112 / 0    --      51,116              r25_repeat_codes.rst
   r25   global route, end  -193.5     -132.0     +5.2   112 / 0    --      51,116              r25_repeat_codes.rst
   r25   detailed route     --         --         --     --         50,587  51,116              r25_repeat_codes.rst
   r25   detailed route, 17 -207.6     -106.3     -12.6  --         48      51,116              r25_repeat_codes.rst
   r25   routed ECO, swaps  -115.8     -63.6      -12.6  --         48      51,116              r25_repeat_codes.rst
   r26   detailed place     -47.4      -11.4      --     --         --      51,116              r26_field_assignment.rst
   r26   clock tree         -85.4      -61.1      +7.8   --         --      51,116              r26_field_assignment.rst
   r26   global route, 1    -216.9     -133.8     -26.9  92 / 0     --      51,116              r26_field_assignment.rst
   r26   global route, end  -105.4     -86.9      +0.8   92 / 0     --      51,116              r26_field_assignment.rst
   r26   detailed route     --         --         --     --         42,344  51,116              r26_field_assignment.rst
   r26   detailed route, 17 -139.6     -105.8     -19.7  --         43      51,116              r26_field_assignment.rst
   r26   routed ECO, swaps  -94.1      -73.3      -19.7  --         54      51,116              r26_field_assignment.rst
   r26s  sign-off run       -94.1      -73.6      -9.1   --         43      51,116              r26_field_assignment.rst
   r27   detailed place     -47.4      -11.4      --     --         --      51,116              --
   r27   clock tree         -85.4      -61.1      +7.8   --         --      51,116              --
   r27   global route, 1    -216.9     -133.8     -26.9  92 / 0     --      51,116              --
   r27   global route, end  -105.4     -86.9      +0.8   92 / 0     --      51,116              --
   r28   detailed route     --         --         --     --         51,207  51,116              --
   r28   detailed route, 17 --         --         --     --         43      51,116              --
   ===== ================== ========== ========== ====== ========== ======= =================== ===============================
