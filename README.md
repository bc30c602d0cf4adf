# Bauxite-LTM

Bauxite-LTM is a Retinex local tone-mapping block for an automotive camera
processor. It estimates the scene illumination of a 1080p30 stream on a grid
of 16 x 16 pixel cells, smooths the grid with a recursive rational filter in
four passes during vertical blanking, and scales every pixel of the next frame
by an illumination gain and a detail gain. It is one flat level in IHP SG13G2
at 118 MHz, with ten SRAM macros and about 31,000 standard cells, taken from
RTL to GDS. The RTL and the outline are frozen (RTL at commit fb848eb, core
4,063.20 x 1,016.82 um at 54% utilization).

**Release 1.1 is commit f681973**, a metal-only ECO on the layout of
release 1.0 (commit 2b82375), and it is **signed off**: from a clean checkout
into an empty build folder, `make signoff SIGNOFF_ARGS=--release` rebuilt
release 1.0, showed that its database carries the checksums of release 1.0's
record, applied the ECO, ran the whole sign-off of the ECO's configuration
with its release bars (SIGNOFF PASS) and every own check on the ECO's layout
(run record "Release 1.1").

What changed from release 1.0, and why (run record "Release 1.1 supply
ECO"): the twelve supply tap pins grew from 4.00 x 1.64 um, in which no
TopVia2 fits, to 4.00 x 4.00 um, which holds the 2 x 2 TopVia2 array that the
busiest tap's 12.9 mA needs; a Metal5 bar and 64 Via4 arrays join LINE1's
short VDD! pins, which the supply grid had missed by 0.025 um. Two masks
change (Metal5, Via4); no cell and no signal wire moves, so timing and power
are release 1.0's. Beside the layout, the hand-off SDC of each mode now
stands alone, scan capture is timed, the streaming window is measured on the
signed-off layout, and the design review says where its assertions run.

Open: the global route of the layout flow leaves 2 tracks of overflow on
Metal5, which the detailed router closes with no violation; the kit's extra
DRC decks and the density rules are not run.

![Routed layout: grid macros along the long edges, line SRAMs at the west end, logic and wires in the middle band](runs/route_final.png)

The routed layout of release 1.1, 4,063.20 x 1,016.82 um core, north up
(picture of release 1.0's layout, run record "Supply grid at peak power"; the
ECO's changes are smaller than a pixel).

The design is described in the [Bauxite-LTM specification](doc/specification.rst),
its ports and registers in the [Bauxite-LTM interface specification](doc/interface.rst),
its layout in [Bauxite-LTM physical design](doc/physical.rst), its supply in the
[Bauxite-LTM power integrity](doc/power_integrity.rst) report, its hand-off in the
[Bauxite-LTM integration notes](doc/integration.rst), and the reviews of the plan in the
[Bauxite-LTM design review](doc/design_review.rst). The [table of runs](runs/runs.rst)
lists the run records.

## Targets and results

Figures are the measured ones, with the commit and the run record (in
`runs/`) or sign-off run that gave each. Timing, power and drop are
sign-off's, on parasitics that it extracts from the routed layout of release
1.1, in each mode at the slow, typical and fast corners; power, drop and
current are at the fast corner, which draws the most supply current, in the
refresh window, with the macros' power counted from their accesses. The whole
`signoff run` of the table was made with `--record` on the layout of release
1.1 (commit 164fee0), which wrote its rows of `runs/signoff.csv`, the figures
that later runs are held to; "164fee0, whole `signoff run`" below is that
run. Own checks were run on the same layout and its sign-off files at commit
164fee0, and again in the release run. Release 1.0's figures stay in its run
records; every figure that both releases measured is the same, apart from
LINE1's own pin currents and drop (run record "Release 1.1 supply ECO").

| Target (specification) | Measured | Commit, run |
|---|---|---|
| core clock 118 MHz (8.474 ns), func setup at slow_1p08V_125C | WNS +0.608 ns, TNS 0 (GRID4's read data into its BIST fail bit) | 164fee0, whole `signoff run`, Release 1.1 supply ECO |
| memory BIST at 118 MHz, bist setup | WNS +0.608 ns | 164fee0, whole `signoff run` |
| APB 50 MHz (20 ns) and crossings within 8.0 ns | slack and constrained pass in func and bist | 164fee0, whole `signoff run` |
| scan shift 20 MHz (50 ns) | WNS +1.104 ns | 164fee0, whole `signoff run` |
| hold at fast_1p32V_m40C, 0.05 ns uncertainty | WNS +0.051 ns in every mode | 164fee0, whole `signoff run` |
| worst path of each mode | setup and hold paths in `runs/worst_paths.rpt` | 164fee0, `make worst-paths` |
| port budgets and skew at port registers | clocks, constrained and sdc pass; port register skew 0.140 ns | 164fee0, whole `signoff run` |
| slew, capacitance, fanout and port buffers | electrical passes | 164fee0, whole `signoff run` |
| full-grid refresh at most 14,000 cycles (bench_refresh_cycles) | 11,072 cycles at LANES 3 | 164fee0, whole `signoff run` |
| no input stall at full rate (bench_stall_cycles 0) | 0 | 164fee0, whole `signoff run` |
| size: about 31,000 cells, bar 62,000 (cells 41,333) | 31,924 at LANES 3 (buffers and ties aside); sign-off's size check passes, synth_cells 33,888 | caead5f, First synthesis and the lane count; 164fee0, whole `signoff run` |
| utilization 54%, outline fixed at RTL freeze (die 4,083.36 x 1,039.50 um) | 54.03% on the routed layout (own check); die_area_um2 4,244,653 within the locked goal | 164fee0, `make utilization`; whole `signoff run` (goals) |
| testbench: twelve runs pass, on RTL and on both netlists | 12 of 12; gatesim passes on the synthesized and the routed netlist | 164fee0, whole `signoff run` |
| RTL assertions that the design review counts on | they act in every RTL run of sign-off's bench and coverage (CI); each fails its run on a spoiled RTL line (own check, CI) | 616f663, Review assertions in the bench; `make review-assertions-bad` |
| coverage: 90% of lines and branches | passes | 164fee0, whole `signoff run` |
| LANES 3 to 6 all within the refresh limit | 11,072, 8,270, 6,736 and 5,712 cycles | 1559f2f, `make lanes` |
| mutants: 85% of the main draw, 70% of the control draw | 26 of 30 (86.7%), 17 of 20 (85%) | 1559f2f, Mutants; passes again in 164fee0, whole `signoff run` |
| equivalence of the synthesized and routed netlists with the RTL | equiv and rtl pass; the equivalence checker proves the placed netlist (CI) and the final netlist (`make equivalence-final`) equal to the RTL | 164fee0, whole `signoff run`; CI; `make equivalence-final` |
| clock domain crossings and netlist structure | crossings and structure pass | 164fee0, whole `signoff run` |
| metal-only ECO: no cell added, removed, resized or moved; layers held | frozen passes (ports, netlist, logic, clock tree, placement, base layers, pin order, outline; Metal1 to Metal3, TopMetal1, Via1 to Via3, TopVia1); the four cell goals 0; masks changed: Metal5 and Via4 | 164fee0, whole `signoff run`; `make mask-changes`, Release 1.1 supply ECO |
| memory BIST on the final netlist, injected faults detected | March C- on two backgrounds in three groups passes on every macro; a stuck bit in GRID5 and one in LINE0 are each reported alone | bfbbe7c, Memory BIST on the final netlist; the same netlist in release 1.1, `make bist-routed bist-routed-faults` |
| scan shift through every chain (own check) | 8 chains (1,083, 1,082, 158 flops) shift exactly their lengths on the routed netlist; spoiled chains fail on the placed one | `make scan-shift-routed scan-shift-bad` on release 1.1's netlist, equal byte for byte to release 1.0's |
| scan capture timing (own analysis, not a target) | +1.104 ns setup at the slow corner, +0.051 ns hold at the fast corner, no failing endpoint | 164fee0, `make capture-timing` |
| no control output unknown after reset (own four-state check) | none unknown at 1,230 clock edges on the routed netlist; a spoiled RTL fails | `make reset-x-routed reset-x-bad` on release 1.1's netlist |
| power, the worse of the two workload windows, at peak | refresh window 59.1 mW at fast_1p32V_m40C (39.1 mW of it in the macros, 22.9 mW of that added from the access counts, an estimate on the kit's -55 C SRAM view); streaming window 30.9 mW with the macros counted, the refresh window 1.91 times that | 164fee0, whole `signoff run`; `make stream-window` |
| static IR drop at most 1.6% (limit ir_drop_pct); grid margin half of it | 0.639% (8.4 mV) | 164fee0, whole `signoff run` |
| every supply wire and via under 60% of the LEF's DC limit at 1.25 x peak power (own check); grid margin 70% of that | worst share 63.5% (a Metal5 strap at the VDD tap at x = 3,460 um); Metal1 56.7%, Metal4 51.7%, TopVia1 42.7%, TopMetal1 35.8%, the others under 27%; fails on its spoiled inputs | 164fee0, `make grid-em own-checks-bad` |
| every macro supply pin joined to the grid (own check) | 2,000 of 2,000 Metal4 supply pin shapes hold a Via4 array (2,176 VDD arrays, 1,904 VSS); release 1.0's layout and a spoiled copy fail with 64 bare | 164fee0, `make grid-em own-checks-bad` |
| supply taps that the chip can reach, TopVia2 under 60% of the LEF's limit at 1.25 x peak power (own check) | 4.00 x 4.00 um pins with a 2 x 2 TopVia2 array; busiest tap 12.9 mA, three cuts needed, 53.6% of the array's derated limit; 2 um taps fail | 164fee0, `make tap-currents own-checks-bad` |
| clock trunk current under the same limit (own check) | 0.039 mA at most on the three trunk nets at 1.32 V, against 0.24 mA | 164fee0, `make clock-trunk` |
| clock trees: trunk with double width and spacing, one branch a macro, skew bounded | clk latency 1.84 ns, skew 0.21 ns, largest clock slew 65 ps; apb_pclk a tree of its own | 164fee0, whole `signoff run` |
| routing: no overflow, signals on Metal1 to Metal5 | global route: 2 tracks of overflow in two gcells on Metal5, **not met** (release 1.0's route, which the ECO keeps); detailed route 0 violations; routing and antenna pass; 4.51 m of wire | b272cd2, Supply grid at peak power; 164fee0, whole `signoff run` |
| DRC and LVS | DRC passes on the kit's main decks, no marker (its extra decks left out, as at a release above 10,000 cells; density not checked); LVS passes | 164fee0, whole `signoff run` |
| release: `make signoff` from a clean checkout, with the release bars | SIGNOFF PASS with `--release` (31 passed, frozen and the four cell goals at 0 among them, every figure within 2% of the record); release 1.0 rebuilt with its recorded checksums; 22 of 22 steps, own checks and their spoiled inputs included; 78 min 32 s | f681973, Release 1.1 |
| CI in a clean clone with an empty HOME | 8 of 8 steps in 7 min 48 s | b195fa0, `.ci/run` |
| hand-off views | abstract LEF and timing models of each mode and corner committed in `views/`, equal to the rebuilt ones (sign-off's rebuilt check); the abstract agrees with the routed DEF (own check); each mode's SDC stands alone and reads clean on the hand-off netlist, SPEF and Liberty, with slack within 3 ps of sign-off's (own check) | 164fee0, whole `signoff run`; `make check-abstract check-abstract-bad check-handoff-sdc check-handoff-sdc-bad` |

Flat timing across a hierarchy, which the requirements ask for at a level
with hardened partitions, has nothing to judge here: the block is one flat
level.

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Python 3, Verilator, the four design tools that the
[tool notes](tools/README.rst) list with their versions, and the
machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of the lock, the design description, the testbench, coverage and mutants (release 1.1's configuration), the review assertions on spoiled RTL, the flow through placement with its checks, equivalence, early sign-off and the floorplan target check; installs the Debian packages it calls when they are missing |
| `make signoff` | release 1.0 from synthesis to its eco stage and the check of its checksums, the ECO of release 1.1, the hand-off views, the whole `signoff run` of release 1.1's configuration, and every own check below on its layout and on spoiled inputs; fails if any fails (`SIGNOFF_ARGS=--release` adds the release bars) |
| `make place` | synthesis, floorplan, scan, placement and placement timing repair, into `build/flow/` |
| `make timing` | placed timing of each mode at both corners |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make early` | `signoff run --early` on the placed DEF |
| `make check-floorplan` | the floorplan and scan target check, and its test on a spoiled input |
| `make lanes` | the testbench's workload and grid-heights runs at LANES 3, 4, 5 and 6, with the refresh cycles of each |
| `make scan-shift scan-shift-bad` | the scan shift simulation through every chain of the placed netlist, and its run on spoiled chains |
| `make reset-x reset-x-placed reset-x-routed reset-x-bad` | the four-state reset simulation of the RTL and the placed and routed netlists, and its run on a spoiled RTL |
| `make final` | clock trees, global and detailed routing, fill, final reports and GDS, into `build/route/` |
| `make eco` | release 1.0's last repair stage on the routed design (port buffers, setup by sizing, hold delay cells) on sign-off's extraction, with its own final reports and GDS |
| `make release-1.0-check supply-eco` | the checksums of release 1.0's eco-stage DEF and netlist, and the metal-only ECO of release 1.1 on that database (`eco/supply_eco.tcl`), the layout that sign-off reads |
| `make mask-changes mask-changes-bad` | the drawn layers that differ between release 1.0's and release 1.1's GDS, and its run with Metal5 not allowed |
| `make views views-commit` | the hand-off views of that layout into `build/views/`, and the copy of its abstract and timing models to `views/` |
| `make equivalence-final` | equivalence of the final netlist with the RTL |
| `make bist-routed bist-routed-faults bist-routed-bad` | the memory BIST on the routed netlist, clean and with stuck bits, and its runs on bad inputs |
| `make route-picture drop-map worst-paths pin-table` | the layout picture, the drop map, the worst paths and the integration notes' pin table, from the layout and the sign-off run |
| `make scan-shift-routed` | the scan shift simulation on the routed netlist, its clock buffers taken out |
| `make utilization check-floorplan-routed check-abstract` | utilization, the floorplan targets and the abstract against the routed layout |
| `make grid-em tap-currents clock-trunk macro-power` | supply current of every power wire and via and a Via4 array on every macro supply pin, each tap's current against its TopVia2 array, clock trunk current and the macros' power from their access counts, at the sign-off run's power corner |
| `make stream-window` | a power and IR run of the streaming window on the release's layout at the power corner, and the macros' count for it |
| `make check-handoff-sdc check-handoff-sdc-bad` | each mode's hand-off SDC read alone on the hand-off netlist, SPEF and Liberty at the slow and fast corners, and its runs on spoiled copies |
| `make capture-timing capture-timing-bad` | scan capture timing on the routed layout at the slow and fast corners, and its runs on spoiled constraints |
| `make review-assertions-bad` | the design review's RTL assertions, each failing its bench run on a spoiled RTL line |
| `make own-checks-bad check-abstract-bad check-gds-macros-bad pin-table-bad` | the own checks on spoiled inputs |
| `signoff run signoff/bauxite_ltm_supply_eco.toml` | the whole sign-off of release 1.1, after `make supply-eco views`, into `build/signoff/bauxite_ltm_supply_eco/`; with `--record` it writes its rows of `runs/signoff.csv`. `signoff/bauxite_ltm.toml` is release 1.0's configuration |
| `python3 -m unittest` | the reference model's own checks |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` from the model |

`build/` is a link or a folder that the build fills; nothing in it is
committed.

