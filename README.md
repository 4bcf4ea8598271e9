# Sunstone-OPP

Sunstone-OPP is the multi-arrival optimal parser of one slice of a Zstandard
compression accelerator, implemented as the flat block `opp_slice` in ASAP7 at
1.1 GHz. It takes one transfer per input position with the literal and up to
four match candidates, keeps the four cheapest arrivals of every position in
eight renamed SRAM banks, and sends the cheapest parse of each 256-position
segment as a stream of sequences. The parser core sits on VDD_OPT, which the
chip switches off; the register ring, sequencer, port registers, clamps and
the 544-bit inter-slice bus pipeline stay on VDD.

![Placed layout](runs/layout.png)

**Status: not signed off.** The design is at detailed placement. Timing at
placement misses the 909 ps clock by 148.6 ps, and the first static IR
estimate misses on VDD and VSS. Scan, clock tree, routing, GDS and the whole
sign-off run in every mode are the next work (see `signoff/pending` and
`runs/`).

## Targets and results

The table gives each target of the specification against the newest
measured figure and the run that made it. No run has reached the clock tree
or routing yet, so every timing figure is at placement with ideal clocks.

| Target | Specification | Measured | Run | Met |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 909 ps, WNS >= 0 | WNS -148.6 ps, TNS -620 ns at placement | r04 | no |
| ring clock | 10 ns | all ring paths met, slack above 5 ns at placement | r04 | yes, at placement |
| planned size | about 52,000 placed cells | 93,647 logic cells, plus 11,321 taps | r04 | no (1.8 times) |
| SRAM macros | 13, legal, on the grid | 13 placed, floorplan check and power-grid check pass | r04 | yes |
| outline | 1.6:1, 53% starting utilization | 292.896 x 183.060 um, 53.7% at global placement, 55.4% after repair | r04 | yes |
| SLVT share | at most 32% of cells | 25.8% | r04 | yes |
| static IR at 1.25 x peak | 3% per rail (2.4% at peak) | VDD 12.7%, VDD_OPT 2.47%, VSS 11.4% (estimate) | r02 (scripts/power_ir.tcl, doc/power.rst) | no |
| throughput, peak workload | 1.000 cycle per slot | 0.997 | bench `+test=workload` | yes |
| throughput, mixed traffic | 1.000 cycle per slot | 1.012 | bench `+test=mixed` | no |
| testbench on RTL | every run passes | 16 of 16 items | `signoff --only bench` | yes |
| coverage | 90% lines and branches | pass | `signoff --only coverage` | yes |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | `signoff --only mutants` | yes |
| constraints of every mode | func, iso, shift | early check passes lock, placement, exceptions, constrained, sdc | `make early` | yes, early only |
| signals M1 to M7, grids M8 and M9 | as stated | grids on M8 and M9; no routing yet | -- | not run |
| power-down netlist simulation | no unknown at outputs or always-on flops | not run | -- | not run |

Open items stand in `signoff/pending`, runs and their records in `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the slice, one module per file |
| `sram/` | behavioural models of the four SRAM macros |
| `tb/`, `tests/cases/` | self-checking testbench and its generated test inputs |
| `model/` | reference model of the parser (Python) |
| `constraints/`, `upf/` | SDC for the modes func, iso and shift, and the power intent |
| `flow/`, `scripts/` | synthesis settings, the OpenROAD stages and the floorplan check |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, floorplan, design review |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the installed OpenROAD flow scripts (`$FLOW_HOME`, default
`/opt/orfs/flow`) with the ASAP7 platform, Yosys with `read_slang`, OpenROAD,
Verilator, Python 3 and the `signoff` command, which is the project's
sign-off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks `lock`, `design`, `bench` and `mutants`, synthesis through global placement with the flow checks and the floorplan check, and `signoff run --early` on the placed database |
| `make place` | the flow through detailed placement and its report |
| `make early` | `signoff run --early` on the globally placed database |
| `make clean` | removes `build/flow` |
