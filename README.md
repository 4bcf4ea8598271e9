# Sunstone-OPP

Sunstone-OPP is the multi-arrival optimal parser of one slice of a Zstandard
compression accelerator, implemented as the flat block `opp_slice` in ASAP7 at
1.1 GHz. It takes one transfer per input position with the literal and up to
four match candidates, keeps the three cheapest arrivals of every position
(K = 3) in eight renamed SRAM banks, and sends the cheapest parse of each
256-position segment as a stream of sequences. The parser core sits on
VDD_OPT, which the chip switches off; the register ring, sequencer, port
registers, clamps and the 544-bit inter-slice bus pipeline stay on VDD.

![Run r26: the stand-in final layout of the current RTL (the detailed route's database with the ECO's threshold swaps, 43 routing violations), west field, bus column and east field with the 13 SRAMs](runs/final_r26.png)

**Status: not signed off.** The RTL as it stands (commit 0c1f56c, with
the repeat codes after a literal run of 0) and the constraints that time
the ring chain's scan ports on `ring_clk` (commit 8e8d871) have been
taken through the whole flow in run r26, with the field assignment
repeated until no cell joins (commit 7324c30) and a setup repair after
the global route stage's clock corrections (commit f693f40); run record
r26. The clock tree reads -85.4 ps at SS (TNS -61.1 ns) with hold +7.8
ps at FF and shift hold met with a hold check at every scan input and
output, and the global route stage ends at -105.4 ps (TNS -86.9 ns),
where run r25 read -193.5 ps. The detailed route left 43 violations
after 17 iterations (42,344 after the first) in 2 hours 31 minutes. The
ECO's threshold swaps take extracted setup from -139.6 ps to -94.1 ps,
and its repair session moved no cell. Its incremental route of the
violations' nets reworked the whole die and stood at 54 violations when
it was stopped. The final layout,
GDS, views and sign-off run of run r26 are therefore of a stand-in: the
detailed route's database with the swaps, which keeps the 43 violations,
written by `scripts/eco_standin.tcl` (run record r26, section 5).

The ECO stage now writes its database with the violations that its
route leaves, so the final stage, the views and the sign-off run judge
that layout, and the `eco_route` check of `make signoff` fails while any
is left. Run r27, a clean build of commit b5db75f, repeated run r26's
figures to the tenth through the global route stage, and run r28, the
detailed route of its database, ended as run r26's did, with 43
violations in 1,397,627 um, after 5 hours 14 minutes on this machine
(run table). No build has run the ECO stage in this form yet, so
`runs/signoff.csv` still holds the stand-in's figures, which the
sign-off's record check compares a new run against. On this
machine a clean build reaches the ECO stage after about 10 hours 45
minutes (runs r27 and r28).

`make signoff` ends with the verdict of the project's own checks, as the
sign-off command ends with its own. A check that measured a miss listed
in `signoff/pending` is OPEN, and the target fails on any other failure
and on SIGNOFF FAIL.

The sign-off run on that stand-in ended SIGNOFF FAIL with 21 groups
passing (run record r26, section 6): setup -94.1 ps at SS in func (2,322
endpoints) and -12.6 ps in iso, hold -9.1 ps at FF (-13.5 ps at SS) at
one endpoint, `scan_in[2]` to the head of chain 2, in func and shift,
284 pins over the slew limit at SS, port skew of `clk` 53.3 ps against
45.5 ps, clock slew 84.7 ps at one bus register, and the detailed
route's violations in routing, LVS (9 shorts) and DRC (3 markers). The
crossings group failed on a stale entry, which is now dropped (9 of 9 on
the same layout). `scan_in[1]` and `scan_out[1]` meet hold on the routed
wires by +11.9 ps and +147.6 ps at FF. Of the project's checks, the SRAM
clock lead, cells, four-state reset, power-down and scan shift
simulations pass; the field fill
(53.1% and 52.6% against 52%), VSS drop (2.443% against 2.4%) and the
hand-off views' timing models fail. The `eco_route` check has not run
on the stand-in, which has no violation count for it to read. Every open item stands in
`signoff/pending`, and runs and their records are in `runs/`; the
figures of `runs/signoff.csv` are those of this run.

The RTL is frozen at commit 419ecdc, with five changes since, each asked
for by a report or a failing test:

| Commit | Change | Asked for by |
|---|---|---|
| d4edf85 | only the 32 x K used trace-word bits are registered | `signoff` rtl check: differences at trace store `wd_in[96]` and up in cycle 0 |
| 9d40bf9 | the constant literal run and link of new records are tied, not registered | a constant-register search of the RTL on the same path |
| f694122 | the trace-store assertions start at the first core reset | `close_store_free` firing from an all-ones start (`+verilator+rand+reset+1`) |
| 66861aa | the arrival store reads the list of p + 7 ahead and captures it on the step edge that releases its window slot (specification, section 3.4) | `scripts/throughput_check.sh`: `mixed` at 1.013 cycles per slot, window fills losing their group to target reads |
| 0c1f56c | after a literal run of 0, offset values 1, 2 and 3 stand for rep1, rep2 and rep0 - 1, and rep0 is priced as a new offset (RFC 8878, section 3.1.1.5; specification, section 2.3) | matches priced with repeat codes that the entropy coder cannot send: (0, 4, 5) twice where (0, 4, 5) then (0, 4, 1) is due; the prices run's phase 0 fails on the RTL before it |

Every physical figure below up to run r23 comes from the RTL before commit
66861aa. Run r24 takes the flow from synthesis on the RTL of 66861aa, and
runs r25 and r26 on that of 0c1f56c with the functional constraints of
8e8d871, which time the ring chain's scan ports on `ring_clk`. Figures
marked r26s are from the stand-in final layout of run r26, those marked
r21s from the stand-in of run r21, made from the RTL before the lead read.

## Targets and results

The table gives each target of the specification against the newest
measured figure and the run that made it. Timing is at SS in the `func`
mode with 5% derates and 25 ps of setup uncertainty. The SRAMs have a
typical view only, so every setup and hold figure through them is an
estimate.

| Target | Specification | Measured | Run | Met |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 909 ps, WNS >= 0 | placement of the current RTL: WNS -47.4 ps, TNS -11.4 ns (r26, commit f693f40); placement of the same RTL, before the field assignment and setup repair changes: WNS -47.6 ps, TNS -10.6 ns (r25, commit 8e8d871); before the repeat-code change: WNS -77.7 ps, TNS -27.8 ns (r24, commit b5f2ff6); before the lead read: WNS -91.1 ps, TNS -34.4 ns with the SRAMs stacked 1.44 um apart (r23, commit b798e3d); WNS -96.3 ps, TNS -14.6 ns with the legalization without groups (r19, commit 5e923d9); -96.1 ps, TNS -22.0 ns on the balanced floorplan at placement density 0.55 (bank addresses across the column, pricing s0 and s1 registers); -213.9 ps at 0.62 (r17); -30.4 ps, TNS -3.9 ns on the floorplan of r13 (SRAM lead modelled, scan flops in) | r26, r25, r24, r23, r19, r18 (commit 31fdf35), r17, r13 | no |
| core clock after the clock tree | 909 ps | current RTL: WNS -85.4 ps, TNS -61.1 ns, hold +7.8 ps at FF with 1,596 hold buffers, shift hold +7.8 ps with a hold check at every scan input and output, +16.3 ps from `scan_in[1]` and +183.7 ps at `scan_out[1]` (r26); same RTL, before the field assignment and setup repair changes: WNS -85.4 ps, TNS -48.3 ns, hold +7.9 ps at FF with 1,492 hold buffers, shift hold +7.9 ps with a hold check at every scan input and output, +16.2 ps from `scan_in[1]` and +183.9 ps at `scan_out[1]` (r25); before the repeat-code change: WNS -108.9 ps, TNS -57.4 ns, hold +7.9 ps at FF with 1,949 hold buffers, shift hold read as met with `scan_in[1]` and `scan_out[1]` unchecked (r24); always-on trees rebuilt by area: WNS -142.6 ps, TNS -55.0 ns, hold +8.2 ps at FF with 1,538 hold buffers, shift hold met (r23, commit 3bcfceb); legalization without groups: WNS -148.1 ps, TNS -34.7 ns, hold +6.2 ps at FF with 1,937 hold buffers, shift hold met (r19); balanced floorplan at density 0.55: WNS -141.4 ps, TNS -58.3 ns, hold +8.2 ps at FF with 2,039 hold buffers, every scan input met (r18); at 0.62: -278.9 ps (r17); r13: WNS -35.1 ps, TNS -16.8 ns, hold -0.9 ps | r26, r25, r24, r23, r19, r18, r17, r13 | no |
| global routing | no overflow within 5 rounds, setup within 60 ps of the tree | r26 clock tree: 92 after 5 rounds (M4 13, M5 51, M6 28), none after 30 (1,554,803 um), setup -216.9 ps and hold -26.9 ps before repair; at the stage's end -105.4 ps, TNS -86.9 ns, hold +0.8 ps, 20.0 ps below the tree; r25 clock tree: 112 after 5 rounds (M3 1, M4 17, M5 49, M6 45), none after 30 (1,568,087 um), setup -263.5 ps and hold -5.9 ps before repair; at the stage's end -193.5 ps, TNS -132.0 ns, hold +5.2 ps, 108.1 ps below the tree; r24 clock tree: 94 after 5 rounds (M2 2, M4 12, M5 41, M6 39), none after 30 (1,503,486 um), setup -165.5 ps and hold -11.8 ps before repair; at the stage's end -108.3 ps, TNS -33.9 ns, hold +8.0 ps; r23 clock tree: 88 after 5 rounds (M4 3, M5 24, M6 61), none after 30, setup -189.0 ps and hold -18.2 ps before repair; after the stage's repairs, clock corrections and incremental routes: -219.6 ps, TNS -64.7 ns, hold +9.3 ps (trial with its setup repair left out: -283.7 ps, hold -0.8 ps); r20 (r19 clock tree): -274.2 ps, TNS -22.8 ns, hold -58.5 ps at FF after repair, legalizing and incremental routing (-217.3 ps and +10.0 ps right after the repairs); r19: clock tree 99 after 5 rounds, none after 30, 1,518,741 um, setup -240.6 ps and hold -19.7 ps before repair; placement at density 0.55: 11 after 5 rounds, clock tree 93 after 5 rounds, none after 30, setup -333.9 ps and hold -26.7 ps before repair, -237.7 ps and -24.8 ps after repair, legalizing and incremental routing (r18); clock tree at 0.62: 202 after 5 rounds, none after 30, setup -558.0 ps and hold -129.3 ps after repair and incremental routing (r17; r16: -425.9 ps, -182.0 ps) | r26, r25, r24, r23, r20, r19, r18, r17, r16 | no |
| core clock on the routed layout | 909 ps, WNS >= 0; hold >= 0 in every mode | current RTL, stand-in final layout (detailed route with the ECO's threshold swaps, 43 routing violations), sign-off: setup -94.1 ps at SS in func (2,322 of 24,512 endpoints, TNS -73.6 ns; -139.6 ps before the swaps), -12.6 ps in iso (31 endpoints at `bus_in`); hold -9.1 ps at FF, -9.6 ps at TT, -13.5 ps at SS at one endpoint, `scan_in[2]` to the head of chain 2, in func and shift; `scan_in[1]` +11.9 ps and `scan_out[1]` +147.6 ps at FF (+38.0 ps and +259.1 ps at SS); slew over 0.32 ns at 284 pins at SS (worst 0.51 ns) (r26s); r21 stand-in: setup -228.9 ps, hold -35.7 ps at 28 endpoints, 2,843 slew misses | r26s sign-off run (run record r26, sections 5 and 6), r21s | no |
| ring clock | 10 ns | all ring paths met at placement | r07 | yes, at placement |
| size | 87,137 placed cells after the clock tree, at most 104,000 (ceiling) | 78,606 cells after synthesis (r25), 93,020 placed on the final layout of the r26 stand-in (`scripts/cell_checks.tcl`); the first estimate of about 52,000 was set before the arrival store was designed (specification, section 3.6) | r26s | yes |
| SRAM macros | 13, legal, on the grid | 13 placed; sign-off macros 19 of 19 items and grid 9 of 9 on the r26 stand-in | r26s sign-off run | yes |
| SRAM clock lead | 90 to 120 ps at SS, spread at most 20 ps | final layout of the r26 stand-in, extracted: SS 93.7 to 110.0 ps (spread 16.3 ps), FF 49.9 to 67.2 ps (spread 17.3 ps), `scripts/sram_clock_lead.tcl` passes; global routes of r26 at the stage's end: SS 92.0 to 104.6 ps (spread 12.6 ps); routed clock wires of r25 (detailed-route database, extracted): SS 90.0 to 118.6 ps (spread 28.6 ps), FF 46.9 to 64.9 ps (spread 18.0 ps); global routes of r25 at the stage's end: SS 80.5 to 112.2 ps (spread 31.8 ps), FF 38.9 to 60.2 ps (spread 21.3 ps), from 110.5 to 151.1 ps before the trim; global routes of r24 at the stage's end: SS 93.8 to 113.1 ps (spread 19.4 ps), FF 48.5 to 69.2 ps (spread 20.8 ps); global routes of r23 after the new trim: SS 94.4 to 117.1 ps (spread 22.7 ps), FF spread 17.0 ps, from 116.8 to 159.0 ps before it (trial: 97.4 to 113.6 ps, spread 16.2 ps); routed clock wires: SS 127.8 to 169.8 ps (spread 42.0 ps), FF 73.9 to 95.7 ps (spread 21.8 ps), `scripts/sram_clock_lead.tcl`; on estimated clock wires after the r19 tree: SS 104.7 ps with 10.8 ps spread, FF spread 25.6 ps | r26s, r26, r25, r24, r23, r23 trial, r21s, r19 | yes, on the r26 stand-in |
| outline | 1.6:1, 53% starting utilization | 291.600 x 182.250 um (frozen with the RTL), 53.1% starting | r16 floorplan stage | yes |
| field balance | each field at most 52% of its rows, within 8 points of the other | final layout of the r26 stand-in: west 53.1%, east 52.6% (`scripts/floorplan_check.tcl` fails); r21 stand-in: west 51.3%, east 49.5% | r26s, r21s | no |
| SLVT share | at most 32% of cells | 28.7% (26,735 of 93,020) after the threshold swaps (`scripts/cell_checks.tcl`); utilization 57.9% of the core | r26s | yes |
| scan | every flop on a chain, one domain and clock each | 8 chains, every flop on one in its domain (floorplan check on the final layout of the r26 stand-in, which fails only on the field fill); every chain shifts in the netlist simulation | r26s | yes |
| static IR at 1.25 x peak | 3% per rail (2.4% at peak) | final layout of the r26 stand-in, fed only at the bumps: VDD 1.486%, VDD_OPT 2.286%, VSS 2.443% at the workload power (VSS over 2.4%), VSS 3.054% at 1.25 times it (156.0 mW, TT; worst VSS node at the backtrace stack SRAM, `scripts/power_ir.tcl` fails); sign-off's ir group passes 3 of 3 with ideal supplies at its pins | r26s (`scripts/power_ir.tcl`, sign-off run) | no |
| power, peak workload | per rail, for IR | VDD 17.1 mW, VDD_OPT 138.9 mW (72.9 mW of cells, 40.2 mW SRAM Liberty power, 66.0 mW the specification's figure on top), 156.0 mW in all (TT, workload trace of the final netlist); sign-off's power figure 151.6 mW | r26s (`scripts/power_ir.tcl`, sign-off run) | estimate |
| throughput, peak workload | 1.000 cycle per slot | 0.997 (sign-off goal `bench_cycles_per_slot`) | r26s sign-off run, bench `+test=workload` | yes |
| throughput, mixed traffic | 1.000 cycle per slot | lead read of p + 7: `mixed` 1.000 on the bench stimulus (30 further seeds 1.000 to 1.011, mean 1.004), `adversarial` 1.171 with far reads aimed at the due fill by a cycle model of the store (1.194 on the store before the change, 1.010 on the earlier stimulus); the best of three changes, bounded by a stall whenever every target of a position falls in the due list's group (design review, section 4) | `signoff run --only design,bench` of commit 66861aa and the seed runs of its design review | no |
| testbench on RTL and netlist | every run passes | bench 16 of 16 items with 12 runs, two of them folded pairs (`lanes` with `residue`, `mixed` with `adversarial`), the prices run opening with the three repeat-code blocks; gatesim 24 of 24 on the netlists of the r26 stand-in | r26s sign-off run | yes, on the stand-in |
| coverage | 90% lines and branches | 99.76% of lines, 99.77% of branches; the coverage group passes 3 of 3 in the r26s sign-off run | `signoff run --only lock,design,bench,coverage,mutants` of commit 513f157, r26s sign-off run | yes |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20; five survivors, each listed with its reason in the verification plan; the mutants group passes 2 of 2 in the r26s sign-off run | `signoff run --only lock,design,bench,coverage,mutants` of commit 513f157, r26s sign-off run | yes |
| constraints of every mode | func, iso, shift | sign-off sdc 30 of 30, constrained 26 of 26 and exceptions 3 of 3 on the r26 stand-in; clocks 15 of 24: port skew of `clk` 53.3 ps at SS against 45.5 ps (19 of 1,476 port registers), clock slew 84.7 ps at TT against 60 ps at `u_bus/stage[208]/CLK` | r26s sign-off run | no (clocks) |
| signals M1 to M7, grids M8 and M9 | as stated | no signal wire above M7 on the final layout of the r26 stand-in (floorplan check, 95,158 nets walked); grids on M8 and M9 | r26s | yes |
| power-down netlist simulation | no unknown at outputs or always-on flops; ring, bus and parser intact | pass on the final netlist of the r26 stand-in (`scripts/powerdown_sim.sh`, its three power-downs); on the r21 stand-in: 24,751 cycles, 4,595 off in three power-downs, 170 sequences, 1,443 ring frames, 19 STATUS reads, 24,701 bus cycles, 71,842 unknown checks; on the r13 netlist it failed with the `seq_valid` or `stat_req` clamp replaced by a buffer | r26s, r21s (`scripts/powerdown_sim.sh`) | yes, on the stand-in |
| hand-off views | LEF pins and bumps as laid out, each corner's model within 5 ps of the block at every port | views of the r26 stand-in (`make views`, `make view-check`): 1,370 of 1,370 pins and every bump agree; models differ at 2,725 port slacks at SS and TT and 2,720 at FF (SS: bus_in 23 to 38 ps optimistic, bus_out hold 41 to 47 ps optimistic), since the installed model writer drops derates, keeps one clock-to-output arc and cannot model latency-free bounds | r26s | no |
| four-state reset check | no control output unknown after reset | pass on the final netlist of the r26 stand-in | r26s (`scripts/xcheck_sim.sh`) | yes, on the stand-in |
| scan shift | every chain shifts | all eight chains shift with 0 mismatches and 0 unknowns on the final netlist of the r26 stand-in | r26s (`scripts/scan_shift_sim.sh`) | yes, on the stand-in |
| detailed routing, DRC, LVS | clean, under 30,000 violations after the first iteration, within four hours | r26 (current RTL): 42,344 after the first iteration and 43 after the last of 17 (2 h 31 min with pin access, 40.8 GB on 8 threads), 24 of them at the east edge of bank 5 and 14 at straps of the bus column's north end; the ECO's incremental route of their nets stood at 54 and was stopped; sign-off on the r26 stand-in: routing 4 of 16 items, DRC 3 of 5 (M5.S.2 and V6.S.1-2-3 at bank 5), LVS 6 of 7 with 9 shorts, all from those violations; r25 (current RTL): 50,587 after the first iteration and 48 after the last of 17 (3 h 8 min with pin access, 40.6 GB on 8 threads), 40 of them in the channel between bank 5 and trace store 1; r24 (lead-read RTL): 55,333 after the first iteration (35.5 min, 36.6 GB on 8 threads), stopped in the second; r21: 48,901 after the first iteration, 6 after the last (17 iterations, 4 h 0 min with pin access, 39.8 GB on 8 threads; five M4 wires at SRAM pin edges, one M3 short to a VDD_OPT strap); sign-off on the stand-in: routing 4 of 7 items with those 6 and no followpin short (r13 had 26), DRC passes (114 of 570 windows), LVS 6 of 7 items with that one short; the r22 ECO routed their nets again and ended with the same five M4 ones (the short routed clean), which stand where two SRAMs abut vertically; r16: 114,436 after the first iteration | r26, r26s sign-off run, r25, r24, r21, r21s sign-off run, r22, r16 | no |
| clock-domain crossings | every crossing listed with its scheme | every crossing listed: on the r26 stand-in the whole run read 9 of 10, the tenth a static entry from the ring node to `scan_out` that matched no crossing once the constraints timed `scan_out[1]` on `ring_clk`; with it dropped, `signoff run --only crossings` on the same layout passes 9 of 9 | r26s sign-off run and its crossings rerun | yes, on the stand-in |
| equivalence | RTL against netlist | on the final netlist of the r26 stand-in: equiv 6 of 6, rtl 7 of 7 (133 of 37,578 compare points rest on 20,000 random cycles, compared with `scan_en` = 0) | r26s sign-off run | yes, on the stand-in |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the slice, one module per file |
| `sram/` | behavioural models of the four SRAM macros |
| `tb/`, `tests/cases/` | self-checking testbench, netlist simulation tops and generated test inputs |
| `model/` | reference model of the parser (Python) |
| `constraints/`, `upf/` | SDC for the modes func, iso and shift, and the power intent |
| `flow/` | synthesis settings and the OpenROAD stages from floorplan to GDS |
| `flow/retired/` | ECO steps that the current layout no longer needs, outside the build and CI |
| `scripts/` | the project's own checks: floorplan and scan, SRAM clock lead, cells, power and IR, netlist simulations; the ECO stand-in |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, floorplan, power, verification, design review |
| `runs/` | run table, run records and the layout picture |

`flow/retired/ring_west_leaves.tcl` is the ECO step that fed the ring
clock's west leaves from the west strip, written for the run r21 stand-in.
It is the section of that name in the ECO stage's repair session
(`flow/eco_repair.tcl`) at commit 5a28308, and runs there. The clock-tree stage now builds
those leaves in the strip (`flow/clock_trees.tcl`): on the run r25
global-route database no west leaf of the ring clock is driven from east
of the strip, so the step would move none.

## Tools

The project needs the installed OpenROAD flow scripts (`$FLOW_HOME`, default
`/opt/orfs/flow`) with the ASAP7 platform, Yosys with `read_slang`, OpenROAD,
KLayout, Verilator, Icarus Verilog, Python 3 and the `signoff` command, which
is the project's sign-off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, synthesis through global placement with the flow checks and the floorplan and scan check, and `signoff run --early` on the placed database |
| `make place` | the flow through detailed placement, its report and the floorplan check |
| `make route` | clock tree, global and detailed routing, the routed ECO (threshold swaps, incremental route of the changed nets and of the detailed route's violations), fill and the GDS |
| `make signoff` | `make route`, the whole sign-off run, the hand-off views and the project's own checks of the final layout (the ECO route's violation count among them); each runs when another fails. An own check that measured a miss listed in `signoff/pending` is OPEN, as the sign-off command treats its own misses (`scripts/own_checks.sh`), and the target fails on any other failure or a SIGNOFF FAIL |
| `make views` | GDS, netlist, UPF, LEF, SPEF, a Liberty model for SS, TT and FF, and the SDC of each mode, in `build/flow/views` |
| `make view-check` | the abstract's pins and bumps and each corner's timing model against the routed block (`scripts/view_check.tcl`) |
| `make early` | `signoff run --early` on the globally placed database |
| `make connectivity` | the slice and connection tables of the floorplan record, from the synthesized netlist |
| `make power-place` | the workload trace and `scripts/power_ir.tcl` on the detailed placement |
| `scripts/eco_standin.tcl` | rebuilds the run r26 stand-in of `build/flow/13_eco.odb` from that run's detailed route and the ECO's swap file (`IN`, `SWAPS`, `OUT`), after which `make signoff` runs from the final stage |
| `make clean` | removes `build/flow` |

Any target takes `BUILD=build/NAME` to run in a folder of its own.
