# Bauxite-LTM

Bauxite-LTM is a Retinex local tone-mapping block for an automotive camera
processor. It estimates the scene illumination of a 1080p30 stream on a grid
of 16 x 16 pixel cells, smooths the grid with a recursive rational filter in
four passes during vertical blanking, and scales every pixel of the next frame
by an illumination gain and a detail gain. It is one flat level in IHP SG13G2
at 118 MHz, with ten SRAM macros and about 31,000 standard cells, taken from
RTL to GDS. The RTL and the outline are frozen (RTL at commit fb848eb, with
one assertion added in 2793086 that changes no gate; core 4,063.20 x
1,016.82 um at 54% utilization), and release 1.3 changes one line of the RTL
as an ECO patch (`eco/commit_eco.patch`).

**Release 1.3 is commit 3cd5d1a**, a functional ECO on the layout of
release 1.2 (commit 7b228b0). It mends a fault of the input stage that a new
check of the testbench found: when the grid clear after a core reset or
after BIST ended with a COMMIT pending, `px_in_ready` rose for one cycle, and
a `px_in_sof` pixel offered then started the first frame at the old size and
tables, against the specification's Frame control table. The ECO copies the
83-cell cone of the `px_in_ready` register from the netlist of the patched
RTL into release 1.2's database, removes 3 cells that then drive nothing and
adds 5 fanout buffers; no other cell moves or changes (run record "Release
1.3 COMMIT ECO"). The whole `signoff run` of its configuration with
`--record` gave SIGNOFF PASS, 31 passed (run record "Release 1.3").
A first `make signoff SIGNOFF_ARGS=--release` from a clean checkout into an
empty build folder (commit 0963bda) rebuilt releases 1.0 to 1.2 with their
checksums and the ECO byte for byte, and stopped at the views, because the
build did not write the patched RTL's design description. After that fix,
the same command from a clean checkout of 3cd5d1a, in that build folder, gave
SIGNOFF PASS with the release bars (31 passed) and passed 23 of its 24
steps; the fresh overflow route of release 1.3 failed on an empty make
prerequisite and passed alone once the rule was mended (commit 541bcc7; run
record "Release 1.3").

What changed since release 1.2 (commits dfc76ce to 3cd5d1a), and why:

- The testbench was made ready to be held fixed for the 135 MHz speed grade.
  Every clock period comes from a plusarg with the release's figure as its
  default, the twelve runs pass at `+period_ns=7.407`, and every cycle count
  and latency that the bench checks is listed with the specification's
  section that states it (run record "Bench clock periods and checked
  counts"). The control draw's survivors 105, 107 and 112 and the main draw's
  active weight entry were probed over all twelve runs, each with the reason
  that no legal input shows it, and the resets run gained a core reset with
  the output stalled and accesses from the first cycle after each reset
  (run record "Bench holes of release 1.2"). The commit run checks a COMMIT
  written during the grid clear, which found the fault above (run record
  "COMMIT waiting at the end of the grid clear").
- The workload case scales a full-rate frame by the TONE tables, so the
  streaming window's power is that of a tone-mapped frame: 31.62 mW against
  31.13 mW at unity gain on release 1.2's layout (run record "Workload with
  tone-mapping tables, and power at 135 MHz"). The refresh window still draws
  the most, 59.13 mW. Its COMMIT at the end of the first refresh adds a cycle
  to the measured refresh, 11,073 cycles at LANES 3.
- The [plan of the 135 MHz speed grade](doc/speed_grade.rst), reviewed before
  any design work (design review, findings G1 to G6). Release 1.2's layout
  timed at 7.407 ns fails three classes (macro read -0.135 ns, lane control
  -0.181 ns, the pixel path's gain product -0.167 ns) and leaves the pixel
  input at +0.031 ns (run record "Release 1.2 timed at 7.407 ns"). The plan
  fixes them by synthesis at the grade's period, useful skew on the macro
  clocks and at the input stage's control, and capture-side balance of the
  gated branches, with no RTL change; at 135 MHz the refresh window would
  draw about 67.5 mW, within every limit of the present grid, though its
  worst Metal5 strap (72.6% of the derated limit) is over the grid's own 70%
  margin.

Open: routed afresh, the layout has no gcell edge over the router's adjusted
capacity, but its tightest area, at GRID5's north-east corner, stands at
107%, where release 1.2 had 2 tracks over. Finding P9's priority is exercised by no run, since no legal frame
makes the two parts meet. Four mutants of the main draw and two of the
control draw survive, each with its argument in the run record "Mutants". The
releases 1.0 to 1.2 fail the commit run's new check, which is their fault,
listed in `signoff/pending`. The kit's extra DRC decks and the density rules
are not run.

![Routed layout: grid macros along the long edges, line SRAMs at the west end, logic and wires in the middle band](runs/route_final.png)

The routed layout of release 1.3, 4,063.20 x 1,016.82 um core, north up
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

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Python 3, Verilator, the four design tools that the
[tool notes](tools/README.rst) list with their versions, and the
machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: release 1.3's patched RTL copy, sign-off of the lock, the design description, the testbench, coverage and mutants (release 1.3's configuration), the review assertions on spoiled RTL, the flow through placement with its checks, equivalence, early sign-off and the floorplan target check; installs the Debian packages it calls when they are missing |
| `make signoff` | release 1.0 from synthesis to its eco stage and the check of its checksums, the ECOs of releases 1.1 and 1.2 and the checks of their checksums, the ECO of release 1.3, the hand-off views, the whole `signoff run` of release 1.3's configuration, and every own check below on its layout and on spoiled inputs; fails if any fails (`SIGNOFF_ARGS=--release` adds the release bars) |
| `make place` | synthesis, floorplan, scan, placement and placement timing repair, into `build/flow/` |
| `make timing` | placed timing of each mode at both corners |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make early` | `signoff run --early` on the placed DEF |
| `make check-floorplan` | the floorplan and scan target check, and its test on a spoiled input |
| `make lanes` | the testbench's workload and grid-heights runs at LANES 3, 4, 5 and 6, with the refresh cycles of each |
| `make bench-period BENCH_PERIOD_NS=7.407` | the twelve runs of the testbench on the RTL at a given core period (default the design description's), three at a time |
| `make scan-shift scan-shift-bad` | the scan shift simulation through every chain of the placed netlist, and its run on spoiled chains |
| `make reset-x reset-x-placed reset-x-routed reset-x-bad` | the four-state reset simulation of the RTL and the placed and routed netlists, and its run on a spoiled RTL |
| `make final` | clock trees, global and detailed routing, fill, final reports and GDS, into `build/route/` |
| `make eco` | release 1.0's last repair stage on the routed design (port buffers, setup by sizing, hold delay cells) on sign-off's extraction, with its own final reports and GDS |
| `make release-1.0-check supply-eco` | the checksums of release 1.0's eco-stage DEF and netlist, and the metal-only ECO of release 1.1 on that database (`eco/supply_eco.tcl`), the layout that sign-off reads |
| `make release-1.1-check slew-eco` | the checksums of release 1.1's DEF and netlist (`eco/release_1v1.sha256`), and the physical ECO of release 1.2 on that database (`eco/slew_eco_move.tcl`, then two rounds of `eco/slew_eco_repair.tcl`, each on sign-off's extraction of the layout before it) |
| `make release-1.2-check commit-eco` | the checksums of release 1.2's DEF and netlist (`eco/release_1v2.sha256`), and the functional ECO of release 1.3 on that database: `eco/commit_eco.patch` applied to a copy of the RTL (`make commit-eco-rtl`), its synthesis, and `eco/commit_eco.tcl` |
| `make equivalence-commit-eco equivalence-commit-eco-bad` | equivalence of release 1.3's final netlist with the patched RTL, and the same netlist not proven equal to the released RTL |
| `make mask-changes mask-changes-bad mask-changes-1v2 mask-changes-1v1` | the drawn layers that differ between release 1.2's and release 1.3's GDS with the supply grid's top layers held, its run with Metal2 held too, the same for releases 1.1 and 1.2, and releases 1.0 and 1.1 with only Metal5 and Via4 allowed |
| `make path-classes path-classes-1v2 path-classes-1v1 path-classes-bad` | the worst setup slack of each path class, its endpoints under 0 and +0.15 ns, and the slews of the data nets at the slow corner, on the release's layout with its sign-off run's parasitics, on releases 1.2 and 1.1 with the extraction that the next ECO starts from, and its runs on spoiled inputs |
| `make path-classes-7407` | the same on release 1.2's layout and sign-off run with `clk` at 7.407 ns in checked copies of the func and bist constraints, beside the same sessions at 8.474 ns, into `runs/path_classes_7407.rpt` and `runs/grade_paths_7407.rpt` |
| `make grade-synthesis-trial` | the released RTL synthesized against 7.407 ns, and the classes of both netlists at that period with ideal clocks and no wires |
| `make grade-power` | the power of both windows with the bench and func constraints at 7.407 ns on the release's layout, and the supply, tap and clock trunk checks at that power |
| `make route-overflow route-overflow-1v2 route-overflow-1v1` | a fresh global route of the finished layouts of releases 1.3, 1.2 and 1.1, signal wires taken off in the session, for the overflow that an incremental route may hide |
| `make views views-commit` | the hand-off views of the release's layout into `build/views/`, with the check of both netlists against the DEF, the kit's CDL and the SPEFs, and the copy of its abstract and timing models to `views/` |
| `make views-1v0 views-1v1 views-1v2 views-commit-1v0 views-commit-1v1 views-commit-1v2` | the same for releases 1.0 to 1.2, into `build/views_1v0/` to `build/views_1v2/`, and their copies to `views/release_1v0/` to `views/release_1v2/` |
| `make check-handoff-netlists check-handoff-netlists-bad` | the LVS and timing netlists against the DEF, the kit's CDL and every corner's SPEF, and its runs on spoiled copies |
| `make equivalence-final` | equivalence of the final netlist with the released RTL (for releases 1.0 to 1.2) |
| `make bist-routed bist-routed-faults bist-routed-bad` | the memory BIST on the routed netlist, clean and with stuck bits, and its runs on bad inputs |
| `make route-picture drop-map worst-paths pin-table` | the layout picture, the drop map, the worst paths and the integration notes' pin table, from the layout and the sign-off run |
| `make scan-shift-routed` | the scan shift simulation on the routed netlist, its clock buffers taken out |
| `make utilization check-floorplan-routed check-abstract` | utilization, the floorplan targets and the abstract against the routed layout |
| `make grid-em tap-currents clock-trunk macro-power` | supply current of every power wire and via and a Via4 array on every macro supply pin, each tap's current against its TopVia2 array, clock trunk current and the macros' power from their access counts, at the sign-off run's power corner |
| `make stream-window` | a power and IR run of the streaming window (the workload's frame scaled by the TONE tables) on the release's layout at the power corner, and the macros' count for it |
| `make check-handoff-sdc check-handoff-sdc-bad` | each mode's hand-off SDC read alone on the hand-off netlist, SPEF and Liberty at the slow and fast corners, and its runs on spoiled copies |
| `make capture-timing capture-timing-bad` | scan capture timing on the routed layout at the slow and fast corners, and its runs on spoiled constraints |
| `make review-assertions-bad` | the design review's RTL assertions, each failing its bench run on a spoiled RTL line |
| `make own-checks-bad check-abstract-bad check-gds-macros-bad pin-table-bad` | the own checks on spoiled inputs |
| `signoff run signoff/bauxite_ltm_commit_eco.toml` | the whole sign-off of release 1.3, after `make commit-eco views`, into `build/signoff/bauxite_ltm_commit_eco/`; with `--record` it writes its rows of `runs/signoff.csv`. `signoff/bauxite_ltm_slew_eco.toml` is release 1.2's configuration (after `make slew-eco views-1v2`), `signoff/bauxite_ltm_supply_eco.toml` release 1.1's (after `make supply-eco views-1v1`) and `signoff/bauxite_ltm.toml` release 1.0's (after `make eco views-1v0`); with this commit's testbench they fail the items that `signoff/pending` lists |
| `python3 -m unittest` | the reference model's own checks |
| `python3 model/gen_cases.py` | regenerates the test cases in `tests/cases/` from the model |

`build/` is a link or a folder that the build fills; nothing in it is
committed.

