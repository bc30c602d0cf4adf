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
straps are wider beside the taps.

![Routed layout: grid macros along the long edges, line SRAMs at the west end, logic and wires in the middle band](runs/grade_route.png)

The routed layout of release 2.0, the 135 MHz grade, 4,063.20 x 1,016.82 um
core, north up (`make grade-own-checks GRADE_TARGETS="route-picture
ROUTE_PICTURE=runs/grade_route.png"`); release 1.3's is `runs/route_final.png`.

The design is described in the [Bauxite-LTM specification](doc/specification.rst),
its ports and registers in the [Bauxite-LTM interface specification](doc/interface.rst),
its layout in [Bauxite-LTM physical design](doc/physical.rst), its supply in the
[Bauxite-LTM power integrity](doc/power_integrity.rst) report, its hand-off in the
[Bauxite-LTM integration notes](doc/integration.rst), and the reviews of the plan in the
[Bauxite-LTM design review](doc/design_review.rst). The 135 MHz grade is planned in the
[Bauxite-LTM 135 MHz speed grade plan](doc/speed_grade.rst). The
[Bauxite-LTM release history](doc/releases.rst) describes each release, and
[Bauxite-LTM build and check commands](doc/commands.rst) lists every command. The
[table of runs](runs/runs.rst) lists the run records.

## Targets and results

Figures are the measured ones. Timing, power and drop are sign-off's, on
parasitics that it extracts from the routed layout, in each mode at the slow,
typical and fast corners; power, drop and current are at the fast corner,
which draws the most supply current, in the refresh window, with the macros'
power counted from their accesses. Release 1.3's figures come from the whole
`signoff run` with `--record` of commit a93082e ("a93082e" below) and its
own checks from the release run of commit 3cd5d1a (run record "Release
1.3"). Release 2.0's come from the whole `signoff run` with `--record` of
commit 31d6f6a's files on the grade's layout ("31d6f6a" below), its own
checks on that layout (run records "Release 2.0" and "Layout of the 135 MHz
grade"), and the release run of that commit (run record "Release 2.0").
Figures of releases 1.0 to 1.2 stay in their run records.

| Target (specification) | Release 1.3, 118 MHz | Release 2.0, 135 MHz | Runs |
|---|---|---|---|
| core clock in func and bist, setup at slow_1p08V_125C | 8.474 ns: WNS +0.886 ns, TNS 0 | 7.407 ns: WNS +0.209 ns (func; bist +0.461), TNS 0; the period goal of 7.407 ns passes, and fails at 8.474 ns | a93082e; 31d6f6a; `make grade-goal-bad` |
| setup of each path class, +0.15 ns after the tree at 7.407 ns | +0.886 ns worst at 8.474 ns (`runs/path_classes.rpt`) | every class at least +0.15 ns: placed (ideal clocks) macro read -0.121, lane control +0.153, pixel input +0.168, the rest over +0.36; after the tree +0.216 worst (lane control); at sign-off +0.209 worst (pixel input); `runs/grade_path_classes_placed.rpt`, `_tree.rpt`, `runs/grade_path_classes.rpt` | 3cd5d1a, Release 1.3; `make grade-path-classes-placed grade-path-classes-tree grade-path-classes` |
| APB 50 MHz and crossings within 8.0 ns; scan shift 20 MHz | slack and constrained pass | slack and constrained pass | a93082e; 31d6f6a |
| hold at fast_1p32V_m40C in every mode, 0.05 ns uncertainty | WNS +0.061 ns | WNS +0.054 ns, with the macro and capture offsets in place; scan capture +0.045 ns hold, +0.550 ns setup (own analysis) | a93082e; 31d6f6a; `make grade-netlist-checks` (capture-timing) |
| port budgets and port register skew (0.5 ns with macros) | pass; port skew 0.153 ns | pass with the same budgets in ns; port skew 0.316 ns | a93082e; 31d6f6a |
| clock offsets of the grade's tree (own check) | | no macro clock pin behind a clock gate (20 of 20); macro leads 0.433 to 0.521 ns (at least 0.21); 33 capture offsets of 0.12 to 0.53 ns, each within its register's outgoing slack less 0.15 ns; gated branches within 0.060 ns of the mean (bound 0.148); a spoiled tree and spoiled reports fail | `make grade-tree-check grade-tree-bad`, Layout of the 135 MHz grade |
| data slew at most 1.0 ns (`max_slew_ns`), capacitance, fanout, port buffers | electrical passes | electrical passes; 1.0 ns from synthesis on | a93082e; 31d6f6a |
| size: about 31,000 cells, bar 62,000 | 31,924 (synthesis, buffers and ties aside); synth_cells 34,031 | 32,206 (synthesis), 32,196 in sign-off's size check; synth_cells 34,082 | First synthesis and the lane count; 31d6f6a |
| die area, outline, pins and grid held for the chip | die 4,083.36 x 1,039.50 um within the locked goal; utilization 54.33% | the same die; frozen 8 of 8 against release 1.3 (ports, pins, pin order, outline, TopMetal1, TopVia1, TopMetal2, TopVia2); utilization 54.63% | a93082e; 31d6f6a; `make grade-own-checks` (utilization) |
| full-grid refresh at most 14,000 cycles, no input stall | 11,073 cycles, 0 stall | 11,073 cycles, 0 stall (at 7.407 ns) | a93082e; 31d6f6a |
| testbench: twelve runs on RTL and both netlists | 12 of 12; gatesim 24 of 24 | 12 of 12 at 7.407 ns, held fixed; gatesim 24 of 24 at 7.407 ns | a93082e; 31d6f6a |
| coverage: 90% of lines and branches | 99.727%, 99.323% | 99.454%, 99.154% (the released RTL and bench, at 7.407 ns) | a93082e; 31d6f6a |
| mutants: 85% of the main draw, 70% of the control draw | 26 of 30, 18 of 20 | 26 of 30, 18 of 20, the same survivors (3, 14, 17, 25; 105, 107), each with its argument in run record "Mutants" | a93082e; 31d6f6a |
| equivalence of the synthesized and routed netlists with the RTL | equiv and rtl pass; the ECO's netlist proven equal to the patched RTL | equiv and rtl pass; the final netlist proven equal to the patched RTL | a93082e; 31d6f6a; `make grade-equivalence` |
| clock domain crossings and netlist structure | pass | pass | a93082e; 31d6f6a |
| memory BIST on the final netlist, injected faults | 25,607 cycles, all pass; GRID5 and LINE0 faults each reported alone | the same at 135 MHz | 3cd5d1a, Release 1.3; `make grade-netlist-checks` |
| scan shift through every chain; four-state reset | 8 chains shift their lengths; no control output unknown (1,458 edges) | 8 chains (1,083 to 158 flops) shift their lengths; no control output unknown (1,408 edges at 7.407 ns) | 3cd5d1a; `make grade-netlist-checks` |
| each collar's compare beside its read data registers (own check) | | median 29.7 um, farthest 76.4 um from the registers' centre, none over 300 um | `make collar-distances collar-distances-bad` |
| power, refresh window | 59.1 mW (streaming 31.6 mW) | 66.99 mW; macro additions 3.26 and 0.02 mW measured on the grade's layout; streaming window 33.5 mW as the power step sees it (its macros' accesses count 1.55 mW at the fast view) | a93082e; 31d6f6a; `make grade-macro-power`, `make grade-own-checks` (stream-window) |
| static IR drop at most 1.6% (1.0 x), 2% at 1.25 x | 0.638% (VSS) | 0.695% (VDD), 0.868% at 1.25 x | a93082e; 31d6f6a |
| supply wires and vias under 60% of the LEF's limit at 1.25 x; grid margin 70% of that | worst 63.6% (Metal5 at the tap at x = 3,460 um) | worst 64.6% (a cell pin on Metal1); Metal5 53.1% with the wider strap pieces beside the taps; TopVia1 52.2%, TopMetal1 41.5% | 3cd5d1a; `make grade-own-checks` (grid-em) |
| taps, TopVia2 under 60% of the LEF's limit at 1.25 x; clock trunk | busiest tap 12.9 mA (53.6%); trunk 0.039 mA | busiest tap 14.9 mA (62.2%); rail 63.4 mA at 1.25 x; trunk 0.051 mA of 0.24 | 3cd5d1a; `make grade-own-checks` (tap-currents, clock-trunk) |
| routing: Metal1 to Metal5, 0 DRC and antenna; fresh global route with no edge over capacity | routing and antenna pass; fresh route 0 over, tightest 107% | routing and antenna pass, 4.51 m of wire; fresh route 0 over, tightest 107%, the same as release 1.3, not below it (open) | a93082e; 31d6f6a; `make grade-route-overflow` |
| DRC and LVS | pass (main decks) | pass (main decks) | a93082e; 31d6f6a |
| frame time-out at 1080p30 line timing (finding G1, own bench) | | reset value: every frame ends 2,048 idle cycles after line 0; 2,704: the whole frame passes; a spoiled case fails | `make frame-timeout frame-timeout-bad` |
| hand-off views | in `views/`, equal to the rebuilt ones | in `views/grade/`, equal to the rebuilt ones; abstract, netlists and SDCs checked against the layout, the SDCs within 12.4 ps of sign-off's slack | a93082e; 31d6f6a; `make grade-own-checks` |
| release run from a clean checkout with the release bars | SIGNOFF PASS (31), 23 of 24 steps | `make signoff-grade SIGNOFF_ARGS=--release` from a clean clone of 31d6f6a into an empty build folder, 99 min 45 s: releases 1.0 to 1.3 rebuilt with their checksums, the grade's DEF and netlist equal to the record run's byte for byte; SIGNOFF PASS with the release bars (31 passed: frozen 8 of 8, goals 5 of 5, record 21 of 21); 13 of 14 steps, the failed one (the macro power check's own test read `design.json`'s period) passing alone after commit 198887f | 3cd5d1a; Release 2.0 |
| CI in a clean clone with an empty HOME | 9 of 9 in 7 min 10 s | 12 of 12 in 7 min 59 s (also 12 of 12 at 59fbe02, 10 min 39 s on 7 cores beside the release run), with the grade's design description through the held-fixed bench at 7.407 ns | 58b5ec5; 6946cae |

## Open

Routed afresh, both layouts have no gcell edge over capacity, but their
tightest area, at GRID5's north-east corner, stands at 107%; the grade's is
not below release 1.3's. Finding P9's priority is exercised by no run, since
no legal frame makes the two parts meet. Four mutants of the main draw and two
of the control draw survive, each with its argument in the run record
"Mutants". Releases 1.0 to 1.2 fail the commit run's new check, which is
their fault, listed in `signoff/pending`. The kit's extra DRC decks and the
density rules are not run.

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Python 3, Verilator, the four design tools that the
[tool notes](tools/README.rst) list with their versions, and the
machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: release 1.3's patched RTL copy, sign-off of the lock, the design description, the testbench, coverage and mutants (release 1.3's configuration), the 135 MHz grade's design description and constraints and sign-off of its lock, design description and testbench at 7.407 ns, the frame time-out runs and their spoiled case, release 2.1's RTL, design description and constraints with sign-off of its lock, design description and testbench, its frame time-out runs and the proof of its changes R1 and R2 against release 1.3's RTL, the review assertions on spoiled RTL, the flow through placement with its checks, equivalence, early sign-off and the floorplan target check; installs the Debian packages it calls when they are missing |
| `make signoff` | release 1.0 from synthesis to its eco stage and the check of its checksums, the ECOs of releases 1.1 and 1.2 and the checks of their checksums, the ECO of release 1.3, the hand-off views, the whole `signoff run` of release 1.3's configuration, and every own check on its layout and on spoiled inputs; fails if any fails (`SIGNOFF_ARGS=--release` adds the release bars) |
| `make place` | synthesis, floorplan, scan, placement and placement timing repair, into `build/flow/` |
| `make final` | clock trees, global and detailed routing, fill, final reports and GDS, into `build/route/` |
| `make grade-final` | the 135 MHz grade from synthesis at 7.407 ns through placement, clock tree and routing to its final reports and GDS, into `build/grade/` |
| `make grade-eco` | the grade's last repair stage (port buffers, setup by sizing, hold delay cells) on sign-off's extraction of its routed layout, with its own final reports and GDS, the layout that its sign-off reads |
| `signoff run signoff/bauxite_ltm_commit_eco.toml` | the whole sign-off of release 1.3, after `make commit-eco views`, into `build/signoff/bauxite_ltm_commit_eco/`; with `--record` it writes its rows of `runs/signoff.csv` |
| `signoff run signoff/bauxite_ltm_grade.toml` | the whole sign-off of release 2.0, after `make grade-eco grade-views-commit`, into `build/signoff/bauxite_ltm_grade/`, with the outline, pins and the grid's top layers held against release 1.3's layout and the core period bounded at 7.407 ns |

The other commands, among them the releases' own checks, the earlier
releases' configurations and the 135 MHz grade's steps and checks, are listed
in [Bauxite-LTM build and check commands](doc/commands.rst). `build/` is a link
or a folder that the build fills; nothing in it is committed.
