# Bauxite-LTM

Bauxite-LTM is a Retinex local tone-mapping block for an automotive camera
processor. It estimates the scene illumination of a 1080p30 stream on a grid
of 16 x 16 pixel cells, smooths the grid with a recursive rational filter in
four passes during vertical blanking, and scales every pixel of the next frame
by an illumination gain and a detail gain. It is one flat level in IHP SG13G2
at 118 MHz, with ten SRAM macros and about 31,000 standard cells, taken from
RTL to GDS. The RTL's logic and the outline are frozen (RTL at commit
fb848eb, with one assertion added in 2793086 that changes no gate; core
4,063.20 x 1,016.82 um at 54% utilization).

**Release 1.2 is commit 7b228b0**, a physical ECO on the layout of
release 1.1 (commit f681973), with the testbench's holes that the design
review's spoils found closed. It is **signed off**: from a clean checkout
into an empty build folder, `make signoff SIGNOFF_ARGS=--release` rebuilt
releases 1.0 and 1.1, showed that each carries the checksums of its record,
applied the ECO (whose DEF and netlist came out byte for byte those of the
record run), ran the whole sign-off of the ECO's configuration with its
release bars (SIGNOFF PASS, 31 passed) and every own check on the ECO's
layout, 24 of 24 steps in 86 min 30 s (run record "Release 1.2").

What changed from release 1.1, and why:

- The layout (run record "Release 1.2 slew ECO"). Release 1.1's worst setup
  path ran 2.6 mm from GRID4's read data register to its BIST fail bit on the
  weakest cells at up to 1.28 ns of slew, and 922 data nets were over 1.0 ns
  at the slow corner (the worst at 1.94 ns). The placer had put all ten fail
  bits and most of their compare cones beside the BIST controller in the
  middle of the die. The ECO moves each collar's compare, stage registers and
  fail bit beside its read data registers on a clock leaf of their own, and
  bounds every data slew to 1.0 ns (a maximum transition of its own,
  `constraints/slew.sdc`) in two repair rounds on sign-off's extraction. Other
  cells keep their places, and the ports, pins, outline, logic and supply
  grid are release 1.1's. Setup rose from +0.608 to +0.886 ns and hold from
  +0.0513 to +0.0614 ns; no data net is over 1.0 ns.
- The bench (run record "Bench holes of release 1.1"). An RTL assertion now
  checks finding P9's line separation at LINE1 in every run, and a new grid
  of 640 x 32 in the heights case makes a spoiled row write release fail on
  it. Spoils of finding R2's column schedule (the third unit at offset 0,
  sweeps not padded) fail the heights run, which the nine-cells-wide grids
  added for it. The RTL's logic does not change: the synthesized netlist is
  byte for byte release 1.1's.
- Views and configurations. The hand-off has an LVS netlist with every
  device of the GDS beside the timing netlist, which keeps the 31 antenna
  diodes that the SPEF names; releases 1.0 and 1.1 keep their own views, and
  each configuration in `signoff/` passed a whole run on its own layout.

Open: the fresh global route of the layout leaves 2 tracks over the router's
adjusted capacity at GRID5's north-east corner (1 on Metal3, 1 on Metal5,
each edge with free tracks; routed afresh, release 1.1's layout has none,
its tightest area there at 109%); the detailed route has no violation. Finding P9's priority itself is
exercised by no run, since no legal frame makes the two parts meet. Four
mutants of the main draw and three of the control draw survive, and the
row write's restart after a dropped word is reached by no run. Legalization,
which moves no other cell, put part of each moved compare cone far along the
rows (90% of the moved cells lie within 221 um of their collar's target,
the farthest 1.8 mm). The kit's extra DRC decks and the density rules are
not run.

![Routed layout: grid macros along the long edges, line SRAMs at the west end, logic and wires in the middle band](runs/route_final.png)

The routed layout of release 1.2, 4,063.20 x 1,016.82 um core, north up
(`make route-picture`).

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
1.2, in each mode at the slow, typical and fast corners; power, drop and
current are at the fast corner, which draws the most supply current, in the
refresh window, with the macros' power counted from their accesses. The whole
`signoff run` of the table was made with `--record` on the layout of release
1.2 (commit 1d135a4), which wrote its rows of `runs/signoff.csv`, the figures
that later runs are held to; "1d135a4, whole `signoff run`" below is that
run. Own checks were run on the same layout and its sign-off files at commit
1d135a4, and again in the release run. Releases 1.0's and 1.1's figures stay
in their run records; release 1.1's and release 1.2's are compared in run
record "Release 1.2 slew ECO".

| Target (specification) | Measured | Commit, run |
|---|---|---|
| core clock 118 MHz (8.474 ns), func setup at slow_1p08V_125C | WNS +0.886 ns, TNS 0 (the filter engine's pass register into lane 2's term; release 1.1: +0.608 ns, GRID4's read data into its BIST fail bit) | 1d135a4, whole `signoff run`, Release 1.2 slew ECO |
| memory BIST at 118 MHz, bist setup | WNS +0.886 ns; the BIST compare class +2.323 ns | 1d135a4, whole `signoff run`; `make path-classes` |
| APB 50 MHz (20 ns) and crossings within 8.0 ns | slack and constrained pass in func and bist | 1d135a4, whole `signoff run` |
| scan shift 20 MHz (50 ns) | WNS +1.146 ns | 1d135a4, whole `signoff run` |
| hold at fast_1p32V_m40C, 0.05 ns uncertainty | WNS +0.061 ns in every mode | 1d135a4, whole `signoff run` |
| worst path of each mode | setup and hold paths in `runs/worst_paths.rpt`; worst setup slack of each path class and the data slews, before and after the ECO, in `runs/path_classes_1v1.rpt` and `runs/path_classes.rpt` | 1d135a4, `make worst-paths path-classes path-classes-1v1` |
| port budgets and skew at port registers | clocks, constrained and sdc pass; port register skew 0.152 ns | 1d135a4, whole `signoff run` |
| slew, capacitance, fanout and port buffers; data slews at most 1.0 ns (release 1.2's maximum transition, `max_slew_ns`) | electrical passes; largest data slew 0.961 ns, 0 nets over 1.0 ns (release 1.1: 1.939 ns, 922 nets over) | 1d135a4, whole `signoff run`; `make path-classes path-classes-1v1` |
| full-grid refresh at most 14,000 cycles (bench_refresh_cycles) | 11,072 cycles at LANES 3 | 1d135a4, whole `signoff run` |
| no input stall at full rate (bench_stall_cycles 0) | 0 | 1d135a4, whole `signoff run` |
| size: about 31,000 cells, bar 62,000 (cells 41,333) | 31,924 at LANES 3 (buffers and ties aside); sign-off's size check passes, synth_cells 33,888 | caead5f, First synthesis and the lane count; 1d135a4, whole `signoff run` |
| utilization 54%, outline fixed at RTL freeze (die 4,083.36 x 1,039.50 um) | 54.31% on the routed layout (own check); die_area_um2 4,244,653 within the locked goal | 1d135a4, `make utilization`; whole `signoff run` (goals) |
| testbench: twelve runs pass, on RTL and on both netlists | 12 of 12; gatesim passes on the synthesized and the routed netlist | 1d135a4, whole `signoff run` |
| RTL assertions that the design review counts on | they act in every RTL run of sign-off's bench and coverage (CI); each of nine spoiled RTL lines fails its run with its check's message (own check, CI), among them findings P9 (LINE1 line separation) and R2 (column schedule) | e20a4fe to 2793086, Bench holes of release 1.1; `make review-assertions-bad` |
| coverage: 90% of lines and branches | lines 99.727%, branches 99.154% | 1d135a4, whole `signoff run` |
| LANES 3 to 6 all within the refresh limit | 11,072, 8,270, 6,736 and 5,712 cycles, with release 1.2's heights case | `make lanes` at commit 8052661, Bench holes of release 1.1 |
| mutants: 85% of the main draw, 70% of the control draw | 26 of 30 (86.7%), 17 of 20 (85%); four and three survivors listed as misses | 1d135a4, whole `signoff run`; Mutants |
| equivalence of the synthesized and routed netlists with the RTL | equiv and rtl pass; the equivalence checker proves the placed netlist (CI) and the final netlist (`make equivalence-final`) equal to the RTL | 1d135a4, whole `signoff run`; CI; `make equivalence-final` |
| clock domain crossings and netlist structure | crossings and structure pass | 1d135a4, whole `signoff run` |
| physical ECO on release 1.1: other cells in place, supply grid and ports held, changes bounded by the plan | frozen passes (ports, logic, pins, pin order, outline; TopMetal1, TopMetal2, TopVia1, TopVia2); cells added 980 (bound 1,200), removed 5 (5), resized 375 (1,114), moved 918 of which 543 not resized (870); 14 masks changed, the grid's top layers not | 1d135a4, whole `signoff run`; `make mask-changes`, Release 1.2 slew ECO |
| memory BIST on the final netlist, injected faults detected | March C- on two backgrounds in three groups passes on every macro; a stuck bit in GRID5 and one in LINE0 are each reported alone | 1d135a4, `make bist-routed bist-routed-faults` |
| scan shift through every chain (own check) | 8 chains (1,083, 1,082, 158 flops) shift exactly their lengths on the routed netlist; spoiled chains fail on the placed one | 1d135a4, `make scan-shift-routed scan-shift-bad` |
| scan capture timing (own analysis, not a target) | +1.145 ns setup at the slow corner, +0.061 ns hold at the fast corner, no failing endpoint | 1d135a4, `make capture-timing` |
| no control output unknown after reset (own four-state check) | none unknown on the routed netlist; a spoiled RTL fails | 1d135a4, `make reset-x-routed reset-x-bad` |
| power, the worse of the two workload windows, at peak | refresh window 59.1 mW at fast_1p32V_m40C (39.1 mW of it in the macros, an estimate on the kit's -55 C SRAM view); streaming window 31.1 mW with the macros counted, the refresh window 1.90 times that | 1d135a4, whole `signoff run`; `make stream-window` |
| static IR drop at most 1.6% (limit ir_drop_pct); grid margin half of it | 0.638% (8.4 mV) | 1d135a4, whole `signoff run` |
| every supply wire and via under 60% of the LEF's DC limit at 1.25 x peak power (own check); grid margin 70% of that | worst share 63.6% (a Metal5 strap at the VDD tap at x = 3,460 um); Metal1 56.1%, Metal4 51.8%, TopVia1 42.7%, TopMetal1 35.8%, the others under 27%; fails on its spoiled inputs | 1d135a4, `make grid-em own-checks-bad` |
| every macro supply pin joined to the grid (own check) | 2,000 of 2,000 Metal4 supply pin shapes hold a Via4 array (2,176 VDD arrays, 1,904 VSS); a spoiled copy fails with 64 bare | 1d135a4, `make grid-em own-checks-bad` |
| supply taps that the chip can reach, TopVia2 under 60% of the LEF's limit at 1.25 x peak power (own check) | 4.00 x 4.00 um pins with a 2 x 2 TopVia2 array; busiest tap 12.9 mA, three cuts needed, 53.7% of the array's derated limit; 2 um taps fail | 1d135a4, `make tap-currents own-checks-bad` |
| clock trunk current under the same limit (own check) | 0.039 mA at most on the three trunk nets at 1.32 V, against 0.24 mA | 1d135a4, `make clock-trunk` |
| clock trees: trunk with double width and spacing, one branch a macro, skew bounded | clk latency 1.86 ns, skew 0.28 ns, largest clock slew 84 ps; apb_pclk a tree of its own | 1d135a4, whole `signoff run` |
| routing: no overflow, signals on Metal1 to Metal5 | fresh global route of the finished layout: 2 tracks over the adjusted capacity in two gcell edges at GRID5's north-east corner (1 Metal3, 1 Metal5, each with free tracks), **not met** (release 1.1 routed afresh: 0); detailed route 0 violations; routing and antenna pass; 4.78 m of wire | 1d135a4, `make route-overflow route-overflow-1v1`, whole `signoff run` |
| DRC and LVS | DRC passes on the kit's main decks, no marker (its extra decks left out, as at a release above 10,000 cells; density not checked); LVS passes | 1d135a4, whole `signoff run` |
| every sign-off configuration on its own layout | releases 1.0 and 1.1 rebuilt, their configurations (each comparing its own committed views) give SIGNOFF PASS in whole runs: 31 and 32 passed | dc4a6e4, whole `signoff run` of `signoff/bauxite_ltm.toml` and `signoff/bauxite_ltm_supply_eco.toml`, Release 1.2 slew ECO |
| release: `make signoff` from a clean checkout, with the release bars | SIGNOFF PASS with `--release` (31 passed: frozen 9 of 9 against release 1.1, goals 8 of 8, record 22 of 22 within 2%); releases 1.0 and 1.1 rebuilt with their recorded checksums, the ECO equal to its record byte for byte; 24 of 24 steps, own checks and their spoiled inputs included; 86 min 30 s | 7b228b0, Release 1.2 |
| CI in a clean clone with an empty HOME | 8 of 8 steps in 8 min 26 s | 7b228b0, `.ci/run` |
| hand-off views | abstract LEF and timing models of each mode and corner committed in `views/`, equal to the rebuilt ones (sign-off's rebuilt check); releases 1.0 and 1.1 keep theirs in `views/release_1v0/` and `views/release_1v1/`; the abstract agrees with the routed DEF; an LVS netlist with every device of the GDS and a timing netlist whose instance pins are the SPEF's (164,008 at each corner) (own checks); each mode's SDC stands alone and reads clean on the hand-off netlist, SPEF and Liberty, with slack within 1.1 ps of sign-off's (own check) | 1d135a4, whole `signoff run`; `make check-abstract check-handoff-netlists check-handoff-sdc` and their `-bad` runs |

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
| `bash .ci/run` | the test command: sign-off of the lock, the design description, the testbench, coverage and mutants (release 1.2's configuration), the review assertions on spoiled RTL, the flow through placement with its checks, equivalence, early sign-off and the floorplan target check; installs the Debian packages it calls when they are missing |
| `make signoff` | release 1.0 from synthesis to its eco stage and the check of its checksums, the ECO of release 1.1 and the check of its checksums, the ECO of release 1.2, the hand-off views, the whole `signoff run` of release 1.2's configuration, and every own check below on its layout and on spoiled inputs; fails if any fails (`SIGNOFF_ARGS=--release` adds the release bars) |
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
| `make release-1.1-check slew-eco` | the checksums of release 1.1's DEF and netlist (`eco/release_1v1.sha256`), and the physical ECO of release 1.2 on that database (`eco/slew_eco_move.tcl`, then two rounds of `eco/slew_eco_repair.tcl`, each on sign-off's extraction of the layout before it) |
| `make mask-changes mask-changes-bad mask-changes-1v1` | the drawn layers that differ between release 1.1's and release 1.2's GDS with the supply grid's top layers held, its run with Metal2 held too, and the same comparison of releases 1.0 and 1.1 with only Metal5 and Via4 allowed |
| `make path-classes path-classes-1v1 path-classes-bad` | the worst setup slack of each path class and the slews of the data nets at the slow corner, on release 1.2's layout with its sign-off run's parasitics and on release 1.1's with the extraction that the ECO starts from, and its runs on spoiled inputs |
| `make route-overflow route-overflow-1v1` | a fresh global route of release 1.2's and release 1.1's finished layouts, signal wires taken off in the session, for the overflow that an incremental route may hide |
| `make views views-commit` | the hand-off views of the release's layout into `build/views/`, with the check of both netlists against the DEF, the kit's CDL and the SPEFs, and the copy of its abstract and timing models to `views/` |
| `make views-1v0 views-1v1 views-commit-1v0 views-commit-1v1` | the same for releases 1.0 and 1.1, into `build/views_1v0/` and `build/views_1v1/`, and their copies to `views/release_1v0/` and `views/release_1v1/` |
| `make check-handoff-netlists check-handoff-netlists-bad` | the LVS and timing netlists against the DEF, the kit's CDL and every corner's SPEF, and its runs on spoiled copies |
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
| `signoff run signoff/bauxite_ltm_slew_eco.toml` | the whole sign-off of release 1.2, after `make slew-eco views`, into `build/signoff/bauxite_ltm_slew_eco/`; with `--record` it writes its rows of `runs/signoff.csv`. `signoff/bauxite_ltm_supply_eco.toml` is release 1.1's configuration (after `make supply-eco views-1v1`) and `signoff/bauxite_ltm.toml` release 1.0's (after `make eco views-1v0`) |
| `python3 -m unittest` | the reference model's own checks |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` from the model |

`build/` is a link or a folder that the build fills; nothing in it is
committed.

