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

![Routed layout: grid macros along the long edges, line SRAMs at the west end, logic and wires in the middle band](runs/2v1_route.png)

The routed layout of release 2.1, 4,063.20 x 1,016.82 um core, north up
(`make route-picture` on its final layout, run record "Release 2.1");
release 2.0's is `runs/grade_route.png` and release 1.3's
`runs/route_final.png`.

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
power counted from their accesses. Release 2.0's figures come from the whole
`signoff run` with `--record` of commit 31d6f6a's files ("31d6f6a" below),
its own checks on that layout and its release run (run records "Release 2.0"
and "Layout of the 135 MHz grade"). Release 2.1's come from the release run
of commit c14363c ("c14363c" below, run record "Release 2.1"), which the
release run of commit 10e8851 repeated. Figures of
releases 1.0 to 1.3 stay in their run records and in the release history.

| Target (specification) | Release 2.0, 135 MHz | Release 2.1, 135 MHz | Runs |
|---|---|---|---|
| core clock in func and bist, setup at slow_1p08V_125C | 7.407 ns: WNS +0.209 ns (func; bist +0.461), TNS 0; period goal of 7.407 ns, which fails at 8.474 ns | 7.407 ns: WNS +0.392 (func and bist; shift +1.167) ns, TNS 0; the same goal, and its failure at 8.474 ns | 31d6f6a; c14363c; `make grade-goal-bad` |
| setup of each path class, +0.15 ns after the tree at 7.407 ns | after the tree +0.216 ns worst (lane control); at sign-off +0.209 (pixel input) | after the tree +0.363 ns worst (lane control); at sign-off +0.393 ns worst (other core logic); pixel input +0.586 | `runs/grade_path_classes*.rpt`, `runs/2v1_path_classes*.rpt` |
| APB 50 MHz and crossings within 8.0 ns; scan shift 20 MHz | pass | pass | 31d6f6a; c14363c |
| hold at fast_1p32V_m40C in every mode, 0.05 ns uncertainty | WNS +0.054 ns | WNS +0.0748 ns | 31d6f6a; c14363c |
| port budgets and port register skew (0.5 ns with macros) | pass; 0.316 ns | pass; 0.258 ns | 31d6f6a; c14363c |
| clock offsets of the grade's tree (own check) | macro leads 0.433 to 0.521 ns; 33 capture offsets of 0.12 to 0.53 ns | macro leads 0.410 to 0.530 ns; 8 capture offsets of 0.115 to 0.216 ns; 184 gated branches within 0.148 ns | `make grade-tree-check`, `make v21 V21_TARGETS=grade-tree-check` |
| data slew at most 1.0 ns, capacitance, fanout, port buffers | pass | pass after the slew ECO (five pins at 1.046 ns before it) | 31d6f6a; c14363c |
| size: about 31,000 cells, bar 62,000 | 32,206 (synthesis) | 32,834 (synthesis); synth_cells 34,892 | 31d6f6a; c14363c |
| die area, outline, pins and grid held for the chip | frozen 8 of 8 against release 1.3; utilization 54.63% | frozen 8 of 8 against release 1.3; utilization 54.56% | 31d6f6a; c14363c |
| full-grid refresh at most 14,000 cycles, no input stall | 11,073 cycles, 0 stall | 11,073 cycles, 0 stall | 31d6f6a; c14363c |
| testbench: twelve runs on RTL and both netlists | 12 of 12; gatesim 24 of 24 | 12 of 12; gatesim passes on both netlists from three random starts and all ones | 31d6f6a; c14363c |
| coverage: 90% of lines and branches | 99.454%, 99.154% | 99.462%, 99.160% | 31d6f6a; c14363c |
| mutants: 85% of the main draw, 70% of the control draw | 26 of 30, 18 of 20 | 26 of 30 with the weight table's reset bench, 17 of 20; at a release, where only the locked bench counts, 25 of 30 (open) | 31d6f6a; Release 2.1 |
| equivalence of the synthesized and routed netlists with the RTL | pass; final netlist proven equal to the RTL | pass; final netlist proven equal to its RTL; R1 and R2 proven equal to release 1.3's RTL, and the proof fails on spoiled enables | 31d6f6a; c14363c |
| clock domain crossings and netlist structure | pass | pass | 31d6f6a; c14363c |
| memory BIST on the final netlist, injected faults | all pass at 135 MHz; GRID5 and LINE0 faults reported alone | 25,607 cycles, all pass at 135 MHz; GRID5 and LINE0 faults reported alone | `make grade-netlist-checks`; c14363c |
| scan shift through every chain; four-state reset | 8 chains shift; no control output unknown | 8 chains (1,087 to 158 flops) shift their lengths; no control output unknown (1,408 edges) | `make grade-netlist-checks`; c14363c |
| each collar's compare beside its read data registers (own check) | farthest 76.4 um | median 27.0 um, farthest 87.1 um | `make collar-distances` |
| power: refresh window (goal at most 65.5 mW in 2.1), streaming window (at most 30.19 mW), idle window | 66.99 mW; streaming 33.54 mW; idle 10.45 mW | 64.15 mW; streaming 25.45 mW (-24.1%); idle 6.15 mW (-41.1%); the goal fails on release 2.0's layout | 31d6f6a; c14363c; `make v21-power-goal-bad power-bounds-bad` |
| static IR drop at most 1.6% (1.0 x), 2% at 1.25 x | 0.695% (VDD), 0.868% at 1.25 x | 0.702% (VSS), 0.878% at 1.25 x; rail 48.6 mA, 60.75 mA at 1.25 x | 31d6f6a; c14363c |
| supply wires and vias under 60% of the LEF's limit at 1.25 x; grid margin 70% | worst 64.6% (a cell pin on Metal1) | grid at most 49.5% (Metal5, TopVia1); a cell's Metal1 supply pin 72.9%, over the 70% margin (open; the analysis gathers its neighbours' current there) | `make grade-own-checks` (grid-em) |
| taps and clock trunk at 1.25 x | busiest tap 14.9 mA (62.2%); rail 63.4 mA; trunk 0.051 mA | busiest tap 14.1 mA (58.9%); trunk 0.053 mA | `make grade-own-checks` (tap-currents, clock-trunk) |
| routing: 0 DRC and antenna; fresh global route with no edge over capacity | pass; 0 over, tightest 107% | pass; fresh route 2 gcell edges on Metal3 over the adjusted capacity by one track each, tracks still free (open), tightest 105% | 31d6f6a; c14363c |
| DRC and LVS | pass (main decks) | pass (main decks) | 31d6f6a; c14363c |
| frame time-out at 1080p30 line timing (own bench) | reset value ends each frame after line 0; 2,704 passes | the same on release 2.1's RTL | `make frame-timeout`, `make v21-frame-timeout` |
| hand-off views | `views/grade/`, equal to the rebuilt ones | `views/2v1/`, equal to the rebuilt ones | 31d6f6a; c14363c |
| whole sign-off without the release bars | SIGNOFF PASS (31) | SIGNOFF PASS (31), the weight table's reset bench counted | 31d6f6a; 10e8851, `runs/2v1_signoff_10e8851.txt` |
| release run from a clean checkout with the release bars | SIGNOFF PASS (31); 13 of 14 steps | SIGNOFF FAIL (30 passed; mutants, where only the locked bench counts); 16 of 17 steps, every own check passing; byte-identical rebuild | Release 2.0; 10e8851, Release 2.1 |
| CI in a clean clone with an empty HOME | 12 of 12 in 7 min 59 s | 17 of 17 in 19 min 28 s (clean clone, empty HOME) | 6946cae; d32f045 |

## Open

Release 2.1's main draw of mutants catches 26 of 30 with the weight table's
reset bench, which answers survivor 2, but only 25 of 30 under the release
bars, where the locked bench alone counts: `bist_we` stuck at 1 and a collar
gate that ignores `bist_clear` cannot be caught from the ports with the
macro models as locked. Its release run therefore fails on that item. Its
control draw catches 17 of 20, under release 2.0's 18. Routed afresh,
release 2.1 has two gcell edges on Metal3 over the adjusted capacity by one
track each, in the column of a TopMetal1 strap's via stacks above GRID5,
against none in releases 1.3 and 2.0; three placement trials left one edge
at best. One cell's Metal1 supply pin in release 2.1 reads 72.9% of its
derated limit at 1.25 times the power, over the 70% that the grid keeps in
hand, where the IR analysis gathers the current of 27 neighbouring cells;
the grid's own elements stay under 50%. These three are listed in
`signoff/pending` and in run record "Release 2.1".
Finding P9's priority is exercised by no run. Release 2.0's tree has 13
capture offsets above its hook's own 0.45 ns limit (up to 0.527 ns), each
within its register's paths out. Releases 1.0 to 1.2 fail the commit run's
new check, which is their fault, listed in `signoff/pending`. The kit's extra
DRC decks and the density rules are not run.

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Python 3, Verilator, the four design tools that the
[tool notes](tools/README.rst) list with their versions, and the
machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: release 1.3's patched RTL copy, sign-off of the lock, the design description, the testbench, coverage and mutants (release 1.3's configuration), the 135 MHz grade's design description and constraints and sign-off of its lock, design description and testbench at 7.407 ns, the frame time-out runs and their spoiled case, release 2.1's RTL, design description and constraints with sign-off of its lock, design description and testbench, its frame time-out runs, the weight table's reset run and its spoiled case, and the proof of its changes R1 and R2 against release 1.3's RTL, the review assertions on spoiled RTL, the flow through placement with its checks, equivalence, early sign-off and the floorplan target check; installs the Debian packages it calls when they are missing |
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

The other commands, among them the releases' own checks, the earlier
releases' configurations and the 135 MHz grade's steps and checks, are listed
in [Bauxite-LTM build and check commands](doc/commands.rst). `build/` is a link
or a folder that the build fills; nothing in it is committed.
