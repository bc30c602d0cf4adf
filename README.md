# Bauxite-LTM

Bauxite-LTM is a Retinex local tone-mapping block for an automotive camera
processor. It estimates the scene illumination of a 1080p30 stream on a grid
of 16 x 16 pixel cells, smooths the grid with a recursive rational filter in
four passes during vertical blanking, and scales every pixel of the next frame
by an illumination gain and a detail gain. It is one flat level in IHP SG13G2
at 118 MHz, with ten SRAM macros and about 31,000 standard cells, taken from
RTL to GDS. The design is **not signed off**: the clock trees are built, but
the first global route overflows, so no routed layout, GDS or extracted
timing exists yet, and the sign-off runs listed below are partial.

![Placed layout: grid macros along the long edges, line SRAMs at the west end, logic in the middle band](runs/placement_lanes3.png)

The placed layout (run "Placement of the design at LANES 3", commit 09e100c),
3,900 x 975 um core, north up.

The design is described in the [Bauxite-LTM specification](doc/specification.rst),
its ports and registers in the [Bauxite-LTM interface specification](doc/interface.rst),
its layout in [Bauxite-LTM physical design](doc/physical.rst), and the review
of the plan in the [Bauxite-LTM design review](doc/design_review.rst). The [table of runs](runs/runs.rst) lists the run records.

## Targets and results

Figures are the measured ones, with the commit and the run record (in
`runs/`) or sign-off run that gave each. Timing so far is from the placed
design with ideal clocks, so it is an estimate that the clock tree and
routing will move. The clock trees and a global route have been tried
(run "First clock tree and route of the design"); nothing was routed.

| Target (specification) | Measured | Commit, run |
|---|---|---|
| core clock 118 MHz (8.474 ns), func setup at slow_1p08V_125C | WNS +0.322 ns, TNS 0 (placed, ideal clocks) | 09e100c, Placement of the design at LANES 3 |
| memory BIST at 118 MHz, bist setup | WNS +0.322 ns | 09e100c, same run |
| APB 50 MHz (20 ns) | worst apb_pclk path +16.56 ns, bus ports +5.14 ns | 09e100c, same run |
| scan shift 20 MHz (50 ns) | WNS +0.697 ns | 09e100c, same run |
| hold at fast_1p32V_m40C, 0.05 ns uncertainty | WNS +0.018 ns (placed, ideal clocks) | 09e100c, same run |
| port budgets, constraints by mode (early sign-off) | lock, sdc, constrained, exceptions pass; SIGNOFF PARTIAL | 09e100c, `make early` |
| full-grid refresh at most 14,000 cycles (bench_refresh_cycles) | 11,072 cycles at LANES 3 | fb848eb, `signoff run --only lock,design,bench` |
| no input stall at full rate (bench_stall_cycles 0) | 0 | fb848eb, same run |
| size: about 31,000 cells, bar 62,000 (cells 41,333) | 31,924 at LANES 3 (buffers and ties aside); sign-off's size check passes, synth_cells 33,888 | caead5f, First synthesis and the lane count; 883c928, `signoff run --only size` |
| utilization 54%, outline fixed at RTL freeze | 58.8% on the provisional 3,900 x 975 um core; not frozen | 09e100c, Placement of the design at LANES 3 |
| testbench: twelve runs pass | 12 of 12 | fb848eb, `signoff run --only lock,design,bench` |
| LANES 3 to 6 all within the refresh limit | 11,072, 8,270, 6,736 and 5,712 cycles | 1559f2f, `make lanes` |
| mutants: 85% of the main draw, 70% of the control draw | 26 of 30 (86.7%), 17 of 20 (85%) | 1559f2f, Mutants |
| equivalence of the placed netlist with the RTL | EQUIVALENT | 7586314, CI run of `.ci/run` |
| clock domain crossings and netlist structure | crossings 9 of 9 and structure 7 of 7 pass, func and bist, on the clock tree stage | 1fd5b64, `signoff run --only crossings,structure -D stage=4_cts.odb` |
| scan shift through every chain (own check) | 8 chains (1,083, 1,082, 158 flops) shift exactly their lengths on the placed netlist; spoiled chains fail | 6ed0d8f, `make scan-shift scan-shift-bad` |
| no control output unknown after reset (own four-state check) | none unknown at 1,230 clock edges, RTL and placed netlist; a spoiled RTL fails | 6ed0d8f, `make reset-x reset-x-placed reset-x-bad` |
| memory BIST on the final netlist with an injected fault (own check) | not run on a netlist yet (BIST passes and finds an injected fault in the RTL testbench) | |
| static IR drop at most 1.6% (limit ir_drop_pct) | not run | |
| supply and clock-trunk current under 60% of the LEF's DC limit | not run | |
| clock trees: trunk with double width and spacing, skew bounded | clk 2,255 buffers, 14 levels, skew 1.80 ns behind the table clock gates (not met); apb_pclk skew 37 ps; setup +0.128 ns and hold +0.100 ns after the tree, placement parasitics | a81f56f, First clock tree and route of the design |
| routing: no overflow, signals on Metal1 to Metal5 | global route overflows by 69,517 tracks (29% of the die over capacity) | a81f56f, same run |
| setup and hold in every mode, extracted, both corners | not run (no routed layout) | |
| DRC and LVS | not run (no GDS yet) | |

The design is not signed off: only `signoff run` with SIGNOFF PASS signs it
off, and its routing, power, drop, DRC and LVS checks have not been run.

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Python 3, Verilator, the four design tools that the
[tool notes](tools/README.rst) list with their versions, and the
machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of the lock, the design description and the testbench, the flow through placement with its checks, equivalence, early sign-off and the floorplan target check |
| `make place` | synthesis, floorplan, scan, placement and placement timing repair, into `build/flow/` |
| `make timing` | placed timing of each mode at both corners |
| `make eqcheck` | equivalence of the placed netlist with the RTL |
| `make early` | `signoff run --early` on the placed DEF |
| `make check-floorplan` | the floorplan and scan target check, and its test on a spoiled input |
| `make lanes` | the testbench's workload and grid-heights runs at LANES 3, 4, 5 and 6, with the refresh cycles of each |
| `make scan-shift scan-shift-bad` | the scan shift simulation through every chain of the placed netlist, and its run on spoiled chains |
| `make reset-x reset-x-placed reset-x-bad` | the four-state reset simulation of the RTL and the placed netlist, and its run on a spoiled RTL |
| `python3 -m unittest` | the reference model's own checks |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` from the model |

`build/` is a link or a folder that the build fills; nothing in it is
committed.

The block is one flat level with no hardened partition, so the requirements'
check of flat timing across a hierarchy has nothing to judge here.
