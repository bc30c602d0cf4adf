# Bauxite-LTM

Bauxite-LTM is a Retinex local tone-mapping block for an automotive camera
processor. It estimates the scene illumination of a 1080p30 stream on a grid
of 16 x 16 pixel cells, smooths the grid with a recursive rational filter in
four passes during vertical blanking, and scales every pixel of the next frame
by an illumination gain and a detail gain. It is one flat level in IHP SG13G2,
with ten SRAM macros and about 31,000 standard cells, taken from RTL to GDS
in two speed grades: release 1.3 runs its core clock at 118 MHz, and release
2.0 at 135 MHz. The RTL and the outline are frozen (RTL
at commit fb848eb, with one assertion added in 2793086 that changes no gate;
core 4,063.20 x 1,016.82 um at 54% utilization), and release 1.3 changes one
line of the RTL as an ECO patch (`eco/commit_eco.patch`). Release 2.0 (layout and
configuration of commit 31d6f6a, checksums in `eco/release_2v0.sha256`) lays
out release 1.3's RTL afresh from synthesis with the core clock at 7.407 ns,
within the same outline, pins, taps and top supply layers; its grid's Metal5
straps are wider beside the taps. Release 2.1 is the 135 MHz grade with lower
power: release 1.3's RTL with five further patches (`eco/2v1_*.patch`: clock
gates for the BIST controller and collars, the grid clear counter and the
crossbar's read return, the pixel path's RGB delay line as a queue, and an
input register that loads only accepted pixels), laid out afresh in the same
place, with a last slew repair (checksums in `eco/release_2v1.sha256`).
Release 2.2 is release 2.1 with three faults mended in one new layout run:
STATUS shows BIST_DONE and BIST_FAIL as a consistent pair
(`eco/2v2_bist_status.patch`), every unit takes `bist_en` from one register
(`eco/2v2_bist_mode.patch`) and the func and bist constraints time the pin
(`eco/2v2_func_sdc.patch`, `eco/2v2_bist_sdc.patch`), and the trunk of
`apb_pclk` carries the trunk rule as that of `clk` does (`flow/clock_trunks.tcl`;
checksums in `eco/release_2v2.sha256`).

![Routed layout: grid macros along the long edges, line SRAMs at the west end, logic and wires in the middle band](runs/2v2_route.png)

The routed layout of release 2.2, 4,063.20 x 1,016.82 um core, north up
(`make route-picture` on its final layout, run record "Release 2.2");
release 2.1's is `runs/2v1_route.png`, release 2.0's `runs/grade_route.png`
and release 1.3's `runs/route_final.png`.

The design is described in the [Bauxite-LTM specification](doc/specification.rst),
its ports and registers in the [Bauxite-LTM interface specification](doc/interface.rst),
its layout in [Bauxite-LTM physical design](doc/physical.rst), its supply in the
[Bauxite-LTM power integrity](doc/power_integrity.rst) report, its hand-off in the
[Bauxite-LTM integration notes](doc/integration.rst), and the reviews of the plan in the
[Bauxite-LTM design review](doc/design_review.rst). The 135 MHz grade is planned in the
[Bauxite-LTM 135 MHz speed grade plan](doc/speed_grade.rst), and release 2.1's power
recovery in the [Bauxite-LTM 135 MHz grade power plan](doc/power_plan.rst). The
[Bauxite-LTM release history](doc/releases.rst) describes each release, and
[Bauxite-LTM build and check commands](doc/commands.rst) lists every command. The
[table of runs](runs/runs.rst) lists the run records.

## Targets and results

Figures are the measured ones. Timing, power and drop are sign-off's, on
parasitics that it extracts from the routed layout, in each mode at the slow,
typical and fast corners; power, drop and current are at the fast corner,
which draws the most supply current, in the refresh window, with the macros'
power counted from their accesses. Release 2.1's figures come from the
release run of commit 10e8851 and the whole sign-off in the same clone (run
record "Release 2.1"). Release 2.2's come from the release run of commit
e44b887 ("e44b887" below) and the whole `signoff run` with `--record` of commit
56d1b68's files (run record "Release 2.2"). Figures of releases 1.0 to 2.0
stay in their run records and in the release history.

| Target (specification) | Release 2.1, 135 MHz | Release 2.2, 135 MHz | Runs |
|---|---|---|---|
| core clock in func and bist, setup at slow_1p08V_125C | 7.407 ns: WNS +0.392 (func and bist; shift +1.167) ns, TNS 0; period goal of 7.407 ns, which fails at 8.474 ns | 7.407 ns: WNS +0.446 (func and bist; shift +1.211) ns, TNS 0; the same goal, and its failure at 8.474 ns | 10e8851; e44b887; `make grade-goal-bad` |
| setup of each path class, +0.15 ns after the tree at 7.407 ns | after the tree +0.363 ns worst (lane control); at sign-off +0.393 ns worst (other core logic) | after the tree +0.261 ns worst (pixel input); at sign-off +0.446 ns worst (pixel input) | `runs/2v1_path_classes*.rpt`, `runs/2v2_path_classes*.rpt` |
| APB 50 MHz and crossings within 8.0 ns; scan shift 20 MHz | pass | pass; the crossing entry says how BIST_DONE and BIST_FAIL stay a pair | 10e8851; e44b887 |
| hold at fast_1p32V_m40C in every mode, 0.05 ns uncertainty | WNS +0.0748 ns | WNS +0.0729 ns | 10e8851; e44b887 |
| port budgets and port register skew (0.5 ns with macros) | pass, `bist_en` timed in no mode; 0.258 ns | pass, `bist_en` timed at 3.8 ns with hold in func and bist; 0.135 ns | 10e8851; e44b887 |
| every data port timed in func and bist, with arcs in the hand-off models (own checks) | fails: `bist_en` has no path and no arc, `px_out_ready` no arc in the bist models | pass: setup and hold paths at both corners, 162 ports with arcs in each of six models | `make check-handoff-sdc check-port-arcs`, `make v22-port-arcs-bad` |
| STATUS shows BIST_DONE with the run's BIST_FAIL (own bench) | fails: 48 of 19,440 reads, BIST_DONE 1 with BIST_FAIL 0 when an `apb_pclk` edge splits the pair | pass: 0 of 19,440 reads over 324 arrival settings | `make status-pair status-pair-bad` |
| clock offsets of the grade's tree (own check) | macro leads 0.410 to 0.530 ns; 8 capture offsets of 0.115 to 0.216 ns; 184 gated branches within 0.148 ns | macro leads 0.442 to 0.527 ns; 15 capture offsets of 0.125 to 0.431 ns; 184 gated branches within 0.058 ns | `make v22 V22_TARGETS=grade-tree-check` |
| data slew at most 1.0 ns, capacitance, fanout, port buffers | pass after the slew ECO | pass after the slew ECO | 10e8851; e44b887 |
| size: about 31,000 cells, bar 62,000 | 32,834 (synthesis); synth_cells 34,892 | 32,639 (synthesis); synth_cells 34,709 | 10e8851; e44b887 |
| die area, outline, pins and grid held for the chip | frozen 8 of 8 against release 1.3; utilization 54.56% | frozen 8 of 8 against release 1.3; utilization 54.57% | 10e8851; e44b887 |
| full-grid refresh at most 14,000 cycles, no input stall | 11,073 cycles, 0 stall | 11,073 cycles, 0 stall | 10e8851; e44b887 |
| testbench: twelve runs on RTL and both netlists | 12 of 12; gatesim passes on both netlists from three random starts and all ones | the same | 10e8851; e44b887 |
| coverage: 90% of lines and branches | 99.462%, 99.160% | 99.463%, 99.162% | 10e8851; e44b887 |
| mutants: 85% of the main draw, 70% of the control draw | 26 of 30 with the weight table's reset bench, 17 of 20; at a release, where only the locked bench counts, 25 of 30 (open) | 26 of 30 with the weight table's reset bench, 18 of 20; at a release 25 of 30 (open) | 56d1b68; e44b887 |
| equivalence of the synthesized and routed netlists with the RTL | pass; final netlist proven equal to its RTL | pass; final netlist proven equal to its RTL; R1 and R2 proven equal to release 1.3's RTL, and the proof fails on spoiled enables | e44b887 |
| clock domain crossings and netlist structure | pass | pass | 10e8851; e44b887 |
| memory BIST on the final netlist, injected faults | 25,607 cycles, all pass at 135 MHz; GRID5 and LINE0 faults reported alone | the same | `make v22 V22_TARGETS=grade-netlist-checks` |
| scan shift through every chain; four-state reset | 8 chains shift their lengths; no control output unknown (1,408 edges) | 8 chains (1,087 to 160 flops) shift their lengths; no control output unknown | `make v22 V22_TARGETS=grade-netlist-checks` |
| each collar's compare beside its read data registers (own check) | median 27.0 um, farthest 87.1 um | median 28.5 um, farthest 85.5 um | `make v22 V22_TARGETS=collar-distances` |
| power: refresh window (goal at most 65.5 mW), streaming window (at most 30.19 mW), idle window | 64.15 mW; streaming 25.45 mW; idle 6.15 mW | 64.06 mW; streaming 25.11 mW; idle 6.43 mW | 10e8851; e44b887 |
| static IR drop at most 1.6% (1.0 x), 2% at 1.25 x | 0.702% (VSS), 0.878% at 1.25 x; rail 48.6 mA, 60.75 mA at 1.25 x | 0.716% (VSS), 0.895% at 1.25 x; rail 48.5 mA, 60.7 mA at 1.25 x | 10e8851; e44b887 |
| supply wires and vias under 60% of the LEF's limit at 1.25 x; grid margin 70% | grid at most 49.5%; a cell's Metal1 supply pin 72.9%, over the 70% margin | grid at most 50.4% (TopVia1); worst element a cell's Metal1 supply pin, 61.4% | `make v22 V22_TARGETS=grade-own-checks` (grid-em) |
| taps and clock trunks at 1.25 x, double width and spacing from the root to the first buffer level | busiest tap 14.1 mA (58.9%); trunk of `clk` 0.053 mA; `apb_pclk`'s trunk without the rule and unchecked (fails the check) | busiest tap 14.4 mA (60.1%); trunk of `clk` at most 0.035 mA, of `apb_pclk` 0.0035 mA, all four nets with the rule (limit 0.24 mA) | `make v22 V22_TARGETS=grade-own-checks` (tap-currents, clock-trunk); `make v22-trunk-bad` |
| routing: 0 DRC and antenna; fresh global route with no edge over capacity | pass; fresh route 2 gcell edges on Metal3 over the adjusted capacity by one track each (open) | pass; fresh route 0 edges over, tightest 103% | 10e8851; e44b887 |
| DRC and LVS | pass (main decks) | pass (main decks) | 10e8851; e44b887 |
| frame time-out at 1080p30 line timing (own bench) | reset value ends each frame after line 0; 2,704 passes | the same on release 2.2's RTL | `make v22-frame-timeout` |
| hand-off views | `views/2v1/`, equal to the rebuilt ones | `views/2v2/`, equal to the rebuilt ones, with arcs on `bist_en` | e44b887 |
| whole sign-off without the release bars | SIGNOFF PASS (31), the weight table's reset bench counted | SIGNOFF PASS (31), the weight table's reset bench counted | 10e8851; 56d1b68, `runs/2v2_signoff_56d1b68.txt` |
| release run from a clean checkout with the release bars | SIGNOFF FAIL (30 passed; mutants); 16 of 17 steps; byte-identical rebuild | SIGNOFF FAIL (30 passed; mutants, where only the locked bench counts); 19 of 20 steps, every own check passing; byte-identical rebuild | 10e8851; e44b887, run record "Release 2.2" |
| CI in a clean clone with an empty HOME | 17 of 17 in 19 min 28 s | 22 of 22 in 5 min 50 s (clean clone, empty HOME) | d32f045; 004ce4e |

## Open

Release 2.2's main draw of mutants catches 26 of 30 with the weight table's
reset bench, but only 25 of 30 under the release bars, where the locked bench
alone counts. Survivor 2 needs that bench, `bist_we` stuck at 1 cannot be
caught from the ports with the macro models as locked, and LINE1's write
enable stuck high, an interpolator bit on a branch that only grids one cell
wide take, and a crossbar request flop never reset change no output of any
legal run (run record "Mutants"). Its release run therefore fails on that
item, as release 2.1's did. Its control draw catches 18 of 20. The item is
listed in `signoff/pending` and in run record "Release 2.2". Release 2.1's route overflow and its cell
supply pin at 72.9% are gone in release 2.2's layout (0 edges over, worst
element 61.4%), and stay listed for release 2.1. Release 2.1's placement
trials against its overflow (`make v21-route-trials`, `flow/route_trial.tcl`)
are not needed by release 2.2's layout; they stay in the tree, outside the
build and CI, and run on release 2.1 at commit 1f3410d as recorded (run record
"Release 2.1"). Releases 1.0 to 2.1 rule only the trunk of `clk`, so they
fail the trunk check (run on release 2.1), and time no path from `bist_en`;
release 2.2 mends both. No check measures the trunks' double spacing: the
trunk check reads their widths, and sign-off's routing check holds them to the
LEF's spacing. Finding P9's priority is exercised by no run. Release
2.0's tree has 13 capture offsets above its hook's own 0.45 ns limit (up to
0.527 ns), each within its register's paths out. Releases 1.0 to 1.2 fail
the commit run's new check, which is their fault, listed in
`signoff/pending`. The kit's extra DRC decks and the density rules are not
run.

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Python 3, Verilator, the four design tools that the
[tool notes](tools/README.rst) list with their versions, and the
machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: release 1.3's patched RTL copy, sign-off of the lock, the design description, the testbench, coverage and mutants (release 1.3's configuration), the 135 MHz grade's design description and constraints and sign-off of its lock, design description and testbench at 7.407 ns, the frame time-out runs and their spoiled case, release 2.1's RTL, design description and constraints with sign-off of its lock, design description and testbench, its frame time-out runs, the weight table's reset run and its spoiled case, and the proof of its changes R1 and R2 against release 1.3's RTL, release 2.2's RTL, design description and constraints with sign-off of its lock, design description and testbench, its frame time-out and weight table reset runs, the BIST status pair bench on releases 2.2 and 2.1 and the port arc check on release 2.1's models, the review assertions on spoiled RTL, the flow through placement with its checks, equivalence, early sign-off and the floorplan target check; installs the Debian packages it calls when they are missing |
| `make signoff` | release 1.0 from synthesis to its eco stage and the check of its checksums, the ECOs of releases 1.1 and 1.2 and the checks of their checksums, the ECO of release 1.3, the hand-off views, the whole `signoff run` of release 1.3's configuration, and every own check on its layout and on spoiled inputs; fails if any fails (`SIGNOFF_ARGS=--release` adds the release bars) |
| `make place` | synthesis, floorplan, scan, placement and placement timing repair, into `build/flow/` |
| `make final` | clock trees, global and detailed routing, fill, final reports and GDS, into `build/route/` |
| `make grade-final` | the 135 MHz grade from synthesis at 7.407 ns through placement, clock tree and routing to its final reports and GDS, into `build/grade/` |
| `make grade-eco` | the grade's last repair stage (port buffers, setup by sizing, hold delay cells) on sign-off's extraction of its routed layout, with its own final reports and GDS, the layout that its sign-off reads |
| `signoff run signoff/bauxite_ltm_commit_eco.toml` | the whole sign-off of release 1.3, after `make commit-eco views`, into `build/signoff/bauxite_ltm_commit_eco/`; with `--record` it writes its rows of `runs/signoff.csv` |
| `signoff run signoff/bauxite_ltm_grade.toml` | the whole sign-off of release 2.0, after `make grade-eco grade-views-commit`, into `build/signoff/bauxite_ltm_grade/`, with the outline, pins and the grid's top layers held against release 1.3's layout and the core period bounded at 7.407 ns |
| `make v21 V21_TARGETS=grade-slew` | release 2.1 from release 1.3's RTL with `eco/2v1_*.patch` through synthesis, layout, ECO stage and slew repair, in `build/v21` (any grade target runs on it the same way) |
| `signoff run signoff/bauxite_ltm_2v1.toml` | the whole sign-off of release 2.1 into `build/signoff/bauxite_ltm_2v1/` |
| `make signoff-2v1 SIGNOFF_ARGS=--release` | release 2.1's release run: releases 1.0 to 2.0 rebuilt with their checksums, release 2.1 built, its whole sign-off and every own check |
| `make v22 V22_TARGETS=grade-slew` | release 2.2 from release 2.1's RTL with `eco/2v2_bist_status.patch` and `eco/2v2_bist_mode.patch`, its func and bist constraints with `bist_en` timed, through synthesis, layout with the trunk rule on every clock, ECO stage and slew repair, in `build/v22` |
| `signoff run signoff/bauxite_ltm_2v2.toml` | the whole sign-off of release 2.2 into `build/signoff/bauxite_ltm_2v2/` |
| `make signoff-2v2 SIGNOFF_ARGS=--release` | release 2.2's release run: releases 1.0 to 2.1 rebuilt with their checksums, release 2.2 built, its whole sign-off and every own check (20 steps) |

The other commands, among them the releases' own checks, the earlier
releases' configurations and the 135 MHz grade's steps and checks, are listed
in [Bauxite-LTM build and check commands](doc/commands.rst). `build/` is a link
or a folder that the build fills; nothing in it is committed.
