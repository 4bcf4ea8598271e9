# Sunstone-OPP

Sunstone-OPP is the multi-arrival optimal parser of one slice of a Zstandard
compression accelerator, implemented as the flat block `opp_slice` in ASAP7 at
1.1 GHz. It takes one transfer per input position with the literal and up to
four match candidates, keeps the three cheapest arrivals of every position
(K = 3) in eight renamed SRAM banks, and sends the cheapest parse of each
256-position segment as a stream of sequences. The parser core sits on
VDD_OPT, which the chip switches off; the register ring, sequencer, port
registers, clamps and the 544-bit inter-slice bus pipeline stay on VDD.

![Run r19 after the clock tree, the balanced floorplan (west field, bus column, east field) legalized without groups; no routed layout exists yet](runs/placement_r19.png)

**Status: not signed off.** The floorplan was redesigned from the data flow
(runs r14 to r16, floorplan record section 2): the location table and its
free-row map moved into the east field, so both fields carry a fair share
(46.7% and 42.3% of their rows at global placement, against 56.6% and 7.8%
in run r13). No routed layout exists yet, so timing with extracted
parasitics, DRC, LVS, IR on a routed layout and the whole sign-off run are
still to come. Runs r13 and r16 left 108,164 and 114,436 violations after
the first detailed-routing iteration, about a quarter fewer an iteration
at over an hour each. Run r17 gave every constant pin a tie cell of its own
(one tie cell had driven 656 SRAM pins), and run r18 placed the fields at a
target density of 0.55 in place of 0.62: placement timing went from
-213.9 ps to -96.1 ps, and after the tree from -278.9 ps to -141.4 ps, with
93 global-route overflows after 5 rounds, none after 30, and -237.7 ps
after repair on the routes. Routing one window of 50 um alone
(`scripts/route_window.tcl`, run record r19) then showed that the router's
violations follow the local cell density, and that the legalizer made the
dense spots: its algorithm for a placement group moved 17,474 legal cells
to place 7,458 new ones and piled them against the field and macro edges.
Legalizing without groups moved 1,956 cells more than 5 um in place of
5,653, halved the 5 um bins above 80% of their rows, and cut the window's
violations after the first iteration from 10,699 to 2,611. Run r19, the
flow with that legalization, read -96.3 ps (TNS -14.6 ns, against
-22.0 ns) after detailed placement and -148.1 ps (TNS -34.7 ns, against
-58.3 ns) after the tree with hold met at FF. Its global route overflowed
99 times after 5 rounds and not after 30, in 5% less wire, and read
-240.6 ps before repair (run r18: -333.9 ps). The west window of its
clock-tree database, routed alone, ended clean after six iterations in
27 minutes (2,923, 488, 437, 48, 4, 0 violations), where the run r18
window kept 8,108 after four. Run r20 took that database through the
global-route stage (setup repair of the worst 5% of endpoints, hold
repair, legalizing, incremental routing: -274.2 ps, TNS -22.8 ns, hold
-58.5 ps at FF) and into detailed routing, whose first iteration left
48,901 violations in 48 minutes at 36.6 GB on 8 threads (run r16:
114,436), 28,074 of them on M2, its second 13,138 in 59 minutes at
39.8 GB and its third 12,701 in 44 minutes. The route was stopped in
its fourth iteration; at that pace it cannot end within the
specification's four hours. A trial of the later
stages on a stand-in database found the switched clock tree's cells under
top-level names, against the power intent; the final stage now gives them
the parser's prefix, and the IR script then passed on that stand-in
(VDD 1.51%, VDD_OPT 2.29%, VSS 2.31% against 2.4%; run record r20). Every open item
stands in `signoff/pending`, and runs and their records are in `runs/`.

The RTL is frozen at commit 419ecdc, with three changes since, each asked
for by a report or a failing test:

| Commit | Change | Asked for by |
|---|---|---|
| d4edf85 | only the 32 x K used trace-word bits are registered | `signoff` rtl check: differences at trace store `wd_in[96]` and up in cycle 0 |
| 9d40bf9 | the constant literal run and link of new records are tied, not registered | a constant-register search of the RTL on the same path |
| f694122 | the trace-store assertions start at the first core reset | `close_store_free` firing from an all-ones start (`+verilator+rand+reset+1`) |

## Targets and results

The table gives each target of the specification against the newest
measured figure and the run that made it. Timing is at SS in the `func`
mode with 5% derates and 25 ps of setup uncertainty. The SRAMs have a
typical view only, so every setup and hold figure through them is an
estimate.

| Target | Specification | Measured | Run | Met |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 909 ps, WNS >= 0 | placement: WNS -96.3 ps, TNS -14.6 ns with the legalization without groups (r19, commit 5e923d9); -96.1 ps, TNS -22.0 ns on the balanced floorplan at placement density 0.55 (bank addresses across the column, pricing s0 and s1 registers); -213.9 ps at 0.62 (r17); -30.4 ps, TNS -3.9 ns on the floorplan of r13 (SRAM lead modelled, scan flops in) | r19, r18 (commit 31fdf35), r17, r13 | no |
| core clock after the clock tree | 909 ps | legalization without groups: WNS -148.1 ps, TNS -34.7 ns, hold +6.2 ps at FF with 1,937 hold buffers, shift hold met (r19); balanced floorplan at density 0.55: WNS -141.4 ps, TNS -58.3 ns, hold +8.2 ps at FF with 2,039 hold buffers, every scan input met (r18); at 0.62: -278.9 ps (r17); r13: WNS -35.1 ps, TNS -16.8 ns, hold -0.9 ps | r19, r18, r17, r13 | no |
| global routing | no overflow within 5 rounds, setup within 60 ps of the tree | r20 (r19 clock tree): -274.2 ps, TNS -22.8 ns, hold -58.5 ps at FF after repair, legalizing and incremental routing (-217.3 ps and +10.0 ps right after the repairs); r19: clock tree 99 after 5 rounds, none after 30, 1,518,741 um, setup -240.6 ps and hold -19.7 ps before repair; placement at density 0.55: 11 after 5 rounds, clock tree 93 after 5 rounds, none after 30, setup -333.9 ps and hold -26.7 ps before repair, -237.7 ps and -24.8 ps after repair, legalizing and incremental routing (r18); clock tree at 0.62: 202 after 5 rounds, none after 30, setup -558.0 ps and hold -129.3 ps after repair and incremental routing (r17; r16: -425.9 ps, -182.0 ps) | r20, r19, r18, r17, r16 | no |
| ring clock | 10 ns | all ring paths met at placement | r07 | yes, at placement |
| size | 87,137 placed cells after the clock tree, at most 104,000 (ceiling) | 77,178 cells after synthesis, 87,137 placed after the clock tree (`scripts/cell_checks.tcl`); the first estimate of about 52,000 was set before the arrival store was designed (specification, section 3.6) | r13 | yes |
| SRAM macros | 13, legal, on the grid | 13 placed, floorplan check passes at global placement; the grid with rows cut before it has not been through a sign-off run | r16 global placement | yes at placement |
| SRAM clock lead | 90 to 120 ps at SS, spread at most 20 ps | SS: 103.9 ps, spread 10.8 ps; FF: 48.0 ps, spread 25.6 ps, on estimated clock wires (r16: 16.2 ps at FF, r13: 25.7 ps); not yet measured on a routed layout | r18 clock tree, r16 | no (FF spread) |
| outline | 1.6:1, 53% starting utilization | 291.600 x 182.250 um (frozen with the RTL), 53.1% starting | r16 floorplan stage | yes |
| field balance | each field at most 52% of its rows, within 8 points of the other | west 46.7%, east 42.3% at global placement (`scripts/floorplan_check.tcl`) | r16 (r15 the same) | yes |
| SLVT share | at most 32% of cells | 25.4% (22,104 of 87,137) after the clock tree | r13 (`scripts/cell_checks.tcl`) | yes, before the threshold ECO |
| scan | every flop on a chain, one domain and clock each | 8 chains, every flop on one, floorplan check passes on the clock-tree layout | r13 | yes |
| static IR at 1.25 x peak | 3% per rail (2.4% at peak) | stand-in final database of the balanced floorplan (r19 clock tree with fill, no signal routing): VDD 1.51%, VDD_OPT 2.29%, VSS 2.31% at the workload power, 1.89%, 2.86%, 2.89% at 1.25 times it (153.9 mW, TT; run record r20, section 3); VDD 1.98%, VDD_OPT 1.59%, VSS 2.36% at 1.25 times the placed power (1.59%, 1.27%, 1.89% at that power), with the grid of commit 2320c87 on the r13 placement (old floorplan, no clock tree, TT); not judged on the balanced floorplan or a routed layout | r20 stand-in, r13 placement (`scripts/power_ir.tcl`) | estimate only, not on a routed layout |
| power, peak workload | per rail, for IR | VDD 13.6 mW, VDD_OPT 78.1 mW with the SRAM figures (TT, r13 placement, no clock tree) | r13 placement (`scripts/power_ir.tcl`) | estimate |
| throughput, peak workload | 1.000 cycle per slot | 0.997 | r13 unrouted sign-off, bench `+test=workload` | yes |
| throughput, mixed traffic | 1.000 cycle per slot | `mixed` 1.013, `adversarial` 1.010 (`scripts/throughput_check.sh`) | bench run of commit 1fb8ea5 | no |
| testbench on RTL | every run passes | 16 of 16 items with 12 runs, two of them folded pairs (`lanes` with `residue`, `mixed` with `adversarial`); gatesim not run since r13 | `signoff` bench in CI at 31fdf35 | yes on RTL |
| coverage | 90% lines and branches | 99.75% of lines (1,206 of 1,209), 99.76% of branches (414 of 415) | run of the bench of commit 1fb8ea5; coverage passes in CI at 31fdf35 | yes |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20; six survivors of known kinds listed in the verification plan | run of the bench of commit 1fb8ea5; mutants pass in CI at 31fdf35 | yes |
| constraints of every mode | func, iso, shift | early check passes lock, placement, sdc, constrained and exceptions on the global placement | `make early` in CI at 31fdf35 | yes, early only |
| signals M1 to M7, grids M8 and M9 | as stated | grids on M8 and M9, signals routed globally on M2 to M7 | r05 | yes, at global route |
| power-down netlist simulation | no unknown at outputs or always-on flops; ring, bus and parser intact | pass on the unrouted r13 final netlist, zero delay: 24,751 cycles, 4,595 off in three power-downs, 170 sequences, 1,443 ring frames, 24,701 bus cycles; fails with the `seq_valid` or `stat_req` clamp replaced by a buffer | r13 unrouted final (`scripts/powerdown_sim.sh`) | yes, on that netlist; not on a routed one |
| hand-off views | LEF pins and bumps as laid out, each corner's model within 5 ps of the block at every port | pins and bumps pass; models 12 to 31 ps optimistic at inputs and in output hold at 2,087 port slacks, since the installed model writer drops derates and keeps one clock-to-output arc (`scripts/view_check.tcl`) | copy of the r15 placement with a tree, estimated parasitics | no |
| four-state reset check | no control output unknown after reset | pass on the r13 clock-tree netlist | r13 (`scripts/xcheck_sim.sh`) | yes, on that netlist |
| scan shift | every chain shifts | all eight chains shift with 0 mismatches on the r13 clock-tree netlist | r13 (`scripts/scan_shift_sim.sh`) | yes, on the clock-tree netlist |
| detailed routing, DRC, LVS | clean, under 30,000 violations after the first iteration | r20: 48,901 violations after the first iteration (48 min, 36.6 GB on 8 threads), 13,138 after the second (59 min, 39.8 GB), 12,701 after the third (44 min), stopped in the fourth; r16: 114,436 violations after the first iteration (61 to 69 min, 39 GB on 8 threads, the same count in two starts), 104,682 at 30% of the second (27 min, 41 GB), when it was stopped; r13: 108,164; a 50 um window routed alone: 10,699 with the group legalization, 2,611 without groups; on the r19 clock tree that window routes clean in six iterations (27 min, 4 threads) | r20, r16, r13, r19 record sections 1 and 3 | no |
| clock-domain crossings | every crossing listed with its scheme | 10 of 10 items pass on the r13 clock-tree netlist | r13 clock tree, `signoff --only crossings` | yes |
| equivalence | RTL against netlist | equiv 6 of 6 pass; the rtl check found 64 differences in cycle 0 at constant trace bits, which commits d4edf85 and 9d40bf9 remove; not run since | `signoff` (r13 unrouted) | no |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the slice, one module per file |
| `sram/` | behavioural models of the four SRAM macros |
| `tb/`, `tests/cases/` | self-checking testbench, netlist simulation tops and generated test inputs |
| `model/` | reference model of the parser (Python) |
| `constraints/`, `upf/` | SDC for the modes func, iso and shift, and the power intent |
| `flow/` | synthesis settings and the OpenROAD stages from floorplan to GDS |
| `scripts/` | the project's own checks: floorplan and scan, SRAM clock lead, cells, power and IR, netlist simulations |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, floorplan, power, verification, design review |
| `runs/` | run table, run records and the layout picture |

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
| `make route` | clock tree, global and detailed routing, the threshold ECO, fill and the GDS |
| `make signoff` | `make route`, the whole sign-off run, the project's own checks of the final layout and the hand-off views |
| `make views` | GDS, netlist, UPF, LEF, SPEF, a Liberty model for SS, TT and FF, and the SDC of each mode, in `build/flow/views` |
| `make view-check` | the abstract's pins and bumps and each corner's timing model against the routed block (`scripts/view_check.tcl`) |
| `make early` | `signoff run --early` on the globally placed database |
| `make connectivity` | the slice and connection tables of the floorplan record, from the synthesized netlist |
| `make power-place` | the workload trace and `scripts/power_ir.tcl` on the detailed placement |
| `make clean` | removes `build/flow` |

Any target takes `BUILD=build/NAME` to run in a folder of its own.
