# Bauxite-LTM

Bauxite-LTM is a Retinex local tone-mapping block for an automotive camera
processor. It estimates the scene illumination of a 1080p30 stream on a grid
of 16 x 16 pixel cells, smooths the grid with a recursive rational filter in
four passes during vertical blanking, and scales every pixel of the next frame
by an illumination gain and a detail gain. It is one flat level in IHP SG13G2,
with ten SRAM macros and about 31,000 standard cells, taken from RTL to GDS
in two speed grades: release 1.3 runs its core clock at 118 MHz, and release
2.0, which is in progress, at 135 MHz. The RTL and the outline are frozen (RTL
at commit fb848eb, with one assertion added in 2793086 that changes no gate;
core 4,063.20 x 1,016.82 um at 54% utilization), and release 1.3 changes one
line of the RTL as an ECO patch (`eco/commit_eco.patch`). Release 2.0 lays
out release 1.3's RTL afresh from synthesis with the core clock at 7.407 ns,
within the same outline and with the same pins and supply grid.

![Routed layout: grid macros along the long edges, line SRAMs at the west end, logic and wires in the middle band](runs/route_final.png)

The routed layout of release 1.3, 4,063.20 x 1,016.82 um core, north up
(`make route-picture`).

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

Figures are the measured ones, with the commit and the run record (in
`runs/`) or sign-off run that gave each. Timing, power and drop are
sign-off's, on parasitics that it extracts from the routed layout of release
1.3, in each mode at the slow, typical and fast corners; power, drop and
current are at the fast corner, which draws the most supply current, in the
refresh window, with the macros' power counted from their accesses. The whole
`signoff run` of the table was made with `--record` on the layout of release
1.3 with the files of commit a93082e, which wrote its rows of
`runs/signoff.csv` (committed in 0963bda), the figures that later runs are
held to; "a93082e, whole `signoff run`" below is that run. Own checks were
run in the release run of commit 3cd5d1a ("3cd5d1a, Release 1.3"). Figures
of releases 1.0 to 1.2 stay in their run records.

| Target (specification) | Measured | Commit, run |
|---|---|---|
| core clock 118 MHz (8.474 ns), func setup at slow_1p08V_125C | WNS +0.886 ns, TNS 0 (the filter engine's pass register into lane 2's term, as in release 1.2); the ECO's `px_in_ready` register +0.939 ns | a93082e, whole `signoff run`; Release 1.3 COMMIT ECO |
| memory BIST at 118 MHz, bist setup | WNS +0.886 ns; the BIST compare class +2.323 ns | a93082e, whole `signoff run`; 3cd5d1a, Release 1.3 (`make path-classes`) |
| APB 50 MHz (20 ns) and crossings within 8.0 ns | slack and constrained pass in func and bist | a93082e, whole `signoff run` |
| scan shift 20 MHz (50 ns) | slack passes in shift | a93082e, whole `signoff run` |
| hold at fast_1p32V_m40C, 0.05 ns uncertainty | WNS +0.061 ns in every mode | a93082e, whole `signoff run` |
| worst path of each mode | setup and hold paths in `runs/worst_paths.rpt`; worst setup slack of each path class, its endpoints and the data slews in `runs/path_classes.rpt` (release 1.3) and `runs/path_classes_1v2.rpt` (release 1.2), and at 7.407 ns in `runs/path_classes_7407.rpt` (release 1.2) and `runs/path_classes_1v3_7407.rpt` (release 1.3) | a93082e, whole `signoff run`; 3cd5d1a, Release 1.3 (`make worst-paths path-classes path-classes-1v2`); `make path-classes-7407`, Release 1.2 timed at 7.407 ns |
| port budgets and skew at port registers | clocks, constrained and sdc pass; port register skew 0.153 ns | a93082e, whole `signoff run` |
| slew, capacitance, fanout and port buffers; data slews at most 1.0 ns (release 1.2's maximum transition, `max_slew_ns`) | electrical passes | a93082e, whole `signoff run` |
| full-grid refresh at most 14,000 cycles (bench_refresh_cycles) | 11,073 cycles at LANES 3 (with the workload case's COMMIT copy at the end of the refresh) | a93082e, whole `signoff run` |
| no input stall at full rate (bench_stall_cycles 0) | 0 | a93082e, whole `signoff run` |
| size: about 31,000 cells, bar 62,000 (cells 41,333) | 31,924 at LANES 3 (buffers and ties aside); sign-off's size check passes, synth_cells 34,031 for the patched RTL's netlist | caead5f, First synthesis and the lane count; a93082e, whole `signoff run` |
| utilization 54%, outline fixed at RTL freeze (die 4,083.36 x 1,039.50 um) | 54.33% on the routed layout (own check); die_area_um2 4,244,653 within the locked goal | 3cd5d1a, Release 1.3 (`make utilization`); a93082e, whole `signoff run` (goals) |
| testbench: twelve runs pass, on RTL and on both netlists | 12 of 12 on the patched RTL; gatesim passes on its synthesized netlist and on the routed netlist (24 of 24); all twelve runs also pass at `+period_ns=7.407` | a93082e, whole `signoff run`; `make bench-period BENCH_PERIOD_NS=7.407`, Bench clock periods and checked counts |
| every checked count and latency stated by the specification | listed with its section, 67 counts equal at 8.474 and 7.407 ns | eb16165, Bench clock periods and checked counts |
| RTL assertions that the design review counts on | they act in every RTL run of sign-off's bench and coverage (CI); each of nine spoiled RTL lines fails its run with its check's message (own check, CI) | 3cd5d1a, Release 1.3; `make review-assertions-bad` |
| coverage: 90% of lines and branches | lines 99.727%, branches 99.323%; the four branches that no run reaches have no legal input, as the specification states | a93082e, whole `signoff run`; Bench holes of release 1.2 |
| LANES 3 to 6 all within the refresh limit | 11,073, 8,271, 6,737 and 5,713 cycles | `make lanes` at commit cd29426 |
| mutants: 85% of the main draw, 70% of the control draw | 26 of 30 (86.7%), 18 of 20 (90%); four and two survivors, each with its argument, and control mutant 112 set aside by sign-off's rule | a93082e, whole `signoff run`; Mutants, Bench holes of release 1.2 |
| equivalence of the synthesized and routed netlists with the RTL | equiv and rtl pass; the equivalence checker proves the ECO's final netlist equal to the patched RTL, and does not prove it equal to the released RTL | a93082e, whole `signoff run`; 3cd5d1a, Release 1.3 (`make equivalence-commit-eco`); Release 1.3 COMMIT ECO |
| clock domain crossings and netlist structure | crossings and structure pass | a93082e, whole `signoff run` |
| functional ECO on release 1.2: other cells in place, supply grid and ports held, changes bounded by the plan | frozen passes (ports, pins, pin order, outline; TopMetal1, TopMetal2, TopVia1, TopVia2); cells added 88 (bound 95), removed 3 (8), resized 0, moved 0; 12 masks changed (the cells' front-end layers Activ, GatPoly and Cont, and every signal layer to Metal5), none of the grid's top layers | a93082e, whole `signoff run`; 3cd5d1a, Release 1.3 (`make mask-changes`), Release 1.3 COMMIT ECO |
| memory BIST on the final netlist, injected faults detected | March C- on two backgrounds in three groups passes on every macro in 25,607 cycles; a stuck bit in GRID5 and one in LINE0 are each reported alone | 3cd5d1a, Release 1.3 (`make bist-routed bist-routed-faults`) |
| scan shift through every chain (own check) | 8 chains (1,083, 1,082, 158 flops) shift exactly their lengths on the routed netlist; spoiled chains fail on the placed one | 3cd5d1a, Release 1.3 (`make scan-shift-routed scan-shift-bad`) |
| scan capture timing (own analysis, not a target) | +1.145 ns setup at the slow corner, +0.061 ns hold at the fast corner, no failing endpoint | 3cd5d1a, Release 1.3 (`make capture-timing`) |
| no control output unknown after reset (own four-state check) | none unknown on the routed netlist (1,458 edges checked at 8.474 ns); a spoiled RTL fails | 3cd5d1a, Release 1.3 (`make reset-x-routed reset-x-bad`) |
| power, the worse of the two workload windows, at peak | refresh window 59.1 mW at fast_1p32V_m40C (39.1 mW of it in the macros, an estimate on the kit's -55 C SRAM view); streaming window 31.6 mW (30.44 mW as the power step sees it, the macros counted from their accesses), the refresh window 1.87 times that with the macros counted, a frame scaled by the TONE tables | a93082e, whole `signoff run`; 3cd5d1a, Release 1.3 (`make stream-window`) |
| static IR drop at most 1.6% (limit ir_drop_pct); grid margin half of it | 0.638% (8.4 mV) | a93082e, whole `signoff run` |
| every supply wire and via under 60% of the LEF's DC limit at 1.25 x peak power (own check); grid margin 70% of that | worst share 63.6% (a Metal5 strap at the VDD tap at x = 3,460 um); Metal1 56.1%, Metal4 51.8%, TopVia1 42.7%, TopMetal1 35.8%, the others under 27%; fails on its spoiled inputs | 3cd5d1a, Release 1.3 (`make grid-em own-checks-bad`) |
| every macro supply pin joined to the grid (own check) | 2,000 of 2,000 Metal4 supply pin shapes hold a Via4 array (2,176 VDD arrays, 1,904 VSS); a spoiled copy fails | 3cd5d1a, Release 1.3 (`make grid-em own-checks-bad`) |
| supply taps that the chip can reach, TopVia2 under 60% of the LEF's limit at 1.25 x peak power (own check) | 4.00 x 4.00 um pins with a 2 x 2 TopVia2 array; busiest tap 12.9 mA, three cuts needed, 53.6% of the array's derated limit; 2 um taps fail | 3cd5d1a, Release 1.3 (`make tap-currents own-checks-bad`) |
| clock trunk current under the same limit (own check) | 0.039 mA at most on the three trunk nets at 1.32 V, against 0.24 mA | 3cd5d1a, Release 1.3 (`make clock-trunk`) |
| clock trees: trunk with double width and spacing, one branch a macro, skew bounded | clk latency 1.86 ns, skew 0.28 ns, largest clock slew 84 ps; apb_pclk a tree of its own | a93082e, whole `signoff run` |
| routing: no overflow, signals on Metal1 to Metal5 | fresh global route of the finished layout: no gcell edge over the adjusted capacity, the tightest area (GRID5's north-east corner) at 107% of what detailed routing can fill (release 1.2 routed afresh: 2 tracks over, at the same corner); detailed route 0 violations; routing and antenna pass; 4.78 m of wire | 3cd5d1a, Release 1.3 (`make route-overflow route-overflow-1v2`); a93082e, whole `signoff run` |
| DRC and LVS | DRC passes on the kit's main decks, no marker (its extra decks left out, as at a release above 10,000 cells; density not checked); LVS passes | a93082e, whole `signoff run` |
| every sign-off configuration on its own layout | releases 1.0, 1.1 and 1.2 gave SIGNOFF PASS on their own layouts with their own commits' files (31, 32 and 31 passed); with this commit's bench their bench, coverage, gatesim, mutants and record items fail, as `signoff/pending` lists | dc4a6e4 and 1d135a4, whole `signoff run`s, Release 1.2 slew ECO |
| release: `make signoff` from a clean checkout, with the release bars | SIGNOFF PASS with `--release` (31 passed: frozen 8 of 8 against release 1.2, goals 8 of 8, record 21 of 21 within 2%); releases 1.0 to 1.2 rebuilt with their recorded checksums, the ECO's DEF and netlist equal to those of the record run byte for byte; 23 of 24 steps in 63 min 52 s, the failed one the fresh overflow route of release 1.3, whose make rule had an empty prerequisite; after the fix (commit 541bcc7) it passed alone in the same build folder. The run continued the build folder of a first clean run of commit 0963bda, which built releases 1.0 to 1.3 from empty (30 min 36 s) and stopped at the views | 3cd5d1a, Release 1.3 |
| CI in a clean clone with an empty HOME | 9 of 9 steps in 7 min 10 s (and in 11 min 18 s on 7 cores beside the release run, at 0963bda) | 58b5ec5, `.ci/run` |
| hand-off views | abstract LEF and timing models of each mode and corner committed in `views/`, equal to the rebuilt ones (sign-off's rebuilt check); releases 1.0 to 1.2 keep theirs in `views/release_1v0/` to `views/release_1v2/`; the abstract agrees with the routed DEF; an LVS netlist with every device of the GDS and a timing netlist whose instance pins are the SPEF's (164,280 at each corner) (own checks); each mode's SDC stands alone and reads clean on the hand-off netlist, SPEF and Liberty, with slack within 1.2 ps of sign-off's (own check) | a93082e, whole `signoff run`; 3cd5d1a, Release 1.3 (`make check-abstract check-handoff-netlists check-handoff-sdc` and their `-bad` runs) |

Flat timing across a hierarchy, which the requirements ask for at a level
with hardened partitions, has nothing to judge here: the block is one flat
level.

## Open

Routed afresh, release 1.3's layout has no gcell edge over the router's
adjusted capacity, but its tightest area, at GRID5's north-east corner,
stands at 107%, where release 1.2 had 2 tracks over. Finding P9's priority is
exercised by no run, since no legal frame makes the two parts meet. Four
mutants of the main draw and two of the control draw survive, each with its
argument in the run record "Mutants". Releases 1.0 to 1.2 fail the commit
run's new check, which is their fault, listed in `signoff/pending`. The
kit's extra DRC decks and the density rules are not run.

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Python 3, Verilator, the four design tools that the
[tool notes](tools/README.rst) list with their versions, and the
machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: release 1.3's patched RTL copy, sign-off of the lock, the design description, the testbench, coverage and mutants (release 1.3's configuration), the 135 MHz grade's design description and constraints and sign-off of its lock, design description and testbench at 7.407 ns, the frame time-out runs and their spoiled case, the review assertions on spoiled RTL, the flow through placement with its checks, equivalence, early sign-off and the floorplan target check; installs the Debian packages it calls when they are missing |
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
