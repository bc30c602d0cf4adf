Bauxite-LTM build and check commands
====================================

Every command runs from the top of the checkout, with the kit, the flow, the
design tools and the sign-off command that the README lists under Building
and testing. ``build/`` is a link or a folder that the build fills; nothing
in it is committed. Each target builds what it needs from the stages before
it.

Releases 1.0 to 1.3
-------------------

Releases 1.0 to 1.3 are built in ``build/flow/``, ``build/route/`` and the
views' folders, and ``make signoff`` rebuilds all of them from a clean
checkout. Their figures are in the README's table and the releases' run
records.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``bash .ci/run``
     - the test command: release 1.3's patched RTL copy, sign-off of the lock, the design description, the testbench, coverage and mutants (release 1.3's configuration), the 135 MHz grade's design description and constraints and sign-off of its lock, design description and testbench at 7.407 ns, the frame time-out runs and their spoiled case, the review assertions on spoiled RTL, the flow through placement with its checks, equivalence, early sign-off and the floorplan target check; installs the Debian packages it calls when they are missing
   * - ``make signoff``
     - release 1.0 from synthesis to its eco stage and the check of its checksums, the ECOs of releases 1.1 and 1.2 and the checks of their checksums, the ECO of release 1.3, the hand-off views, the whole ``signoff run`` of release 1.3's configuration, and every own check below on its layout and on spoiled inputs; fails if any fails (``SIGNOFF_ARGS=--release`` adds the release bars)
   * - ``make place``
     - synthesis, floorplan, scan, placement and placement timing repair, into ``build/flow/``
   * - ``make timing``
     - placed timing of each mode at both corners
   * - ``make equivalence``
     - equivalence of the placed netlist with the RTL
   * - ``make early``
     - ``signoff run --early`` on the placed DEF
   * - ``make check-floorplan``
     - the floorplan and scan target check, and its test on a spoiled input
   * - ``make lanes``
     - the testbench's workload and grid-heights runs at LANES 3, 4, 5 and 6, with the refresh cycles of each
   * - ``make bench-period BENCH_PERIOD_NS=7.407``
     - the twelve runs of the testbench on the RTL at a given core period (default the design description's), three at a time
   * - ``make scan-shift scan-shift-bad``
     - the scan shift simulation through every chain of the placed netlist, and its run on spoiled chains
   * - ``make reset-x reset-x-placed reset-x-routed reset-x-bad``
     - the four-state reset simulation of the RTL and the placed and routed netlists, and its run on a spoiled RTL
   * - ``make final``
     - clock trees, global and detailed routing, fill, final reports and GDS, into ``build/route/``
   * - ``make eco``
     - release 1.0's last repair stage on the routed design (port buffers, setup by sizing, hold delay cells) on sign-off's extraction, with its own final reports and GDS
   * - ``make release-1.0-check supply-eco``
     - the checksums of release 1.0's eco-stage DEF and netlist, and the metal-only ECO of release 1.1 on that database (``eco/supply_eco.tcl``), the layout that sign-off reads
   * - ``make release-1.1-check slew-eco``
     - the checksums of release 1.1's DEF and netlist (``eco/release_1v1.sha256``), and the physical ECO of release 1.2 on that database (``eco/slew_eco_move.tcl``, then two rounds of ``eco/slew_eco_repair.tcl``, each on sign-off's extraction of the layout before it)
   * - ``make release-1.2-check commit-eco``
     - the checksums of release 1.2's DEF and netlist (``eco/release_1v2.sha256``), and the functional ECO of release 1.3 on that database: ``eco/commit_eco.patch`` applied to a copy of the RTL (``make commit-eco-rtl``), its synthesis, and ``eco/commit_eco.tcl``
   * - ``make equivalence-commit-eco equivalence-commit-eco-bad``
     - equivalence of release 1.3's final netlist with the patched RTL, and the same netlist not proven equal to the released RTL
   * - ``make mask-changes mask-changes-bad mask-changes-1v2 mask-changes-1v1``
     - the drawn layers that differ between release 1.2's and release 1.3's GDS with the supply grid's top layers held, its run with Metal2 held too, the same for releases 1.1 and 1.2, and releases 1.0 and 1.1 with only Metal5 and Via4 allowed
   * - ``make path-classes path-classes-1v2 path-classes-1v1 path-classes-bad``
     - the worst setup slack of each path class, its endpoints under 0 and +0.15 ns, and the slews of the data nets at the slow corner, on the release's layout with its sign-off run's parasitics, on releases 1.2 and 1.1 with the extraction that the next ECO starts from, and its runs on spoiled inputs
   * - ``make path-classes-7407``
     - the same on release 1.2's layout and sign-off run with ``clk`` at 7.407 ns in checked copies of the func and bist constraints, beside the same sessions at 8.474 ns, into ``runs/path_classes_7407.rpt`` and ``runs/grade_paths_7407.rpt``
   * - ``make grade-synthesis-trial``
     - the released RTL synthesized against 7.407 ns, and the classes of both netlists at that period with ideal clocks and no wires
   * - ``make grade-power``
     - the power of both windows with the bench and func constraints at 7.407 ns on the release's layout, and the supply, tap and clock trunk checks at that power
   * - ``make route-overflow route-overflow-1v2 route-overflow-1v1``
     - a fresh global route of the finished layouts of releases 1.3, 1.2 and 1.1, signal wires taken off in the session, for the overflow that an incremental route may hide
   * - ``make views views-commit``
     - the hand-off views of the release's layout into ``build/views/``, with the check of both netlists against the DEF, the kit's CDL and the SPEFs, and the copy of its abstract and timing models to ``views/``
   * - ``make views-1v0 views-1v1 views-1v2 views-commit-1v0 views-commit-1v1 views-commit-1v2``
     - the same for releases 1.0 to 1.2, into ``build/views_1v0/`` to ``build/views_1v2/``, and their copies to ``views/release_1v0/`` to ``views/release_1v2/``
   * - ``make check-handoff-netlists check-handoff-netlists-bad``
     - the LVS and timing netlists against the DEF, the kit's CDL and every corner's SPEF, and its runs on spoiled copies
   * - ``make equivalence-final``
     - equivalence of the final netlist with the released RTL (for releases 1.0 to 1.2)
   * - ``make bist-routed bist-routed-faults bist-routed-bad``
     - the memory BIST on the routed netlist, clean and with stuck bits, and its runs on bad inputs
   * - ``make route-picture drop-map worst-paths pin-table``
     - the layout picture, the drop map, the worst paths and the integration notes' pin table, from the layout and the sign-off run
   * - ``make scan-shift-routed``
     - the scan shift simulation on the routed netlist, its clock buffers taken out
   * - ``make utilization check-floorplan-routed check-abstract``
     - utilization, the floorplan targets and the abstract against the routed layout
   * - ``make grid-em tap-currents clock-trunk macro-power``
     - supply current of every power wire and via and a Via4 array on every macro supply pin, each tap's current against its TopVia2 array, clock trunk current and the macros' power from their access counts, at the sign-off run's power corner
   * - ``make stream-window``
     - a power and IR run of the streaming window (the workload's frame scaled by the TONE tables) on the release's layout at the power corner, and the macros' count for it
   * - ``make check-handoff-sdc check-handoff-sdc-bad``
     - each mode's hand-off SDC read alone on the hand-off netlist, SPEF and Liberty at the slow and fast corners, and its runs on spoiled copies
   * - ``make capture-timing capture-timing-bad``
     - scan capture timing on the routed layout at the slow and fast corners, and its runs on spoiled constraints
   * - ``make review-assertions-bad``
     - the design review's RTL assertions, each failing its bench run on a spoiled RTL line
   * - ``make own-checks-bad check-abstract-bad check-gds-macros-bad pin-table-bad``
     - the own checks on spoiled inputs
   * - ``signoff run signoff/bauxite_ltm_commit_eco.toml``
     - the whole sign-off of release 1.3, after ``make commit-eco views``, into ``build/signoff/bauxite_ltm_commit_eco/``; with ``--record`` it writes its rows of ``runs/signoff.csv``. ``signoff/bauxite_ltm_slew_eco.toml`` is release 1.2's configuration (after ``make slew-eco views-1v2``), ``signoff/bauxite_ltm_supply_eco.toml`` release 1.1's (after ``make supply-eco views-1v1``) and ``signoff/bauxite_ltm.toml`` release 1.0's (after ``make eco views-1v0``); with this commit's testbench they fail the items that ``signoff/pending`` lists
   * - ``python3 -m unittest``
     - the reference model's own checks
   * - ``python3 model/gen_cases.py``
     - regenerates the test cases in ``tests/cases/`` from the model

135 MHz speed grade
-------------------

The 135 MHz grade (release 2.0) is a flow variant of its own in
``build/grade/``, so that releases 1.0 to 1.3 still rebuild from their own
files. Its RTL is release 1.3's patched copy (``make commit-eco-rtl``), and
its design description and the func, bist and flow constraints are copies
with ``clk`` at 7.407 ns (``GRADE_PERIOD_NS``), each checked to differ from
the release's in that period alone. The shift constraints are the release's.
Its layout steps run on the cores of ``GRADE_CPUS`` (0 to 7 unless set).
The plan behind each step is the Bauxite-LTM 135 MHz speed grade plan.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make grade-design``
     - release 1.3's design description with the period and target of ``clk`` at 7.407 ns, into ``build/grade/design.json``, so that sign-off runs the bench at that period
   * - ``make grade-sdc``
     - the func, bist and flow constraints with ``clk`` at 7.407 ns, into ``build/grade/sdc/``; the flow copy also carries the 1.0 ns maximum transition of ``constraints/slew.sdc``
   * - ``make grade-synth``
     - synthesis of release 1.3's patched RTL against the grade's flow constraints, with the release's script, settings and lane count, into ``build/grade/flow/synth/``
   * - ``make grade-place``
     - floorplan, macros, supply grid with the taps and macro supply joints of release 1.1's supply ECO, scan flops, placement with each BIST collar's region beside its read data registers and soft blockages at the inner corners of the grid macro rows ahead of the scan stitch, and placement repair, into ``build/grade/flow/``
   * - ``make grade-clock-tree``
     - the clock tree with the macros' clock pins set aside and joined ahead of their read gates once it is built, capture clock offsets on registers still under +0.30 ns (at most 0.45 ns each, keeping +0.15 ns on their paths out), and the release's tree repair and trunk rule, into ``build/grade/route/``
   * - ``make grade-global-route``
     - global routing of the grade's tree database
   * - ``make grade-route``
     - detailed routing and fill
   * - ``make grade-final``
     - final reports, netlist and GDS of the grade's routed layout, and every stage before them from synthesis
   * - ``make grade-eco``
     - release 1.0's last repair stage (port buffers, setup by sizing, hold delay cells) on sign-off's extraction of the grade's routed layout at each corner, with its own final reports, netlist and GDS in the eco variant, the layout that the grade's sign-off reads
   * - ``make grade-tree-check``
     - on the tree database: every one of the 20 macro clock pins on an ungated branch, each macro's lead over its read data registers at least 0.21 ns at the slow corner with derates, every capture offset keeping +0.15 ns on its register's paths out, and the gated branches, before the offsets, within 0.148 ns (2% of the period) of the registers' mean arrival
   * - ``make grade-tree-bad``
     - the tree's rule on a tree with GRID3's ``A_CLK`` moved behind its read gate, and the check on spoiled copies of the reports (a lead under the least, a macro left out, a line cut short, an offset that takes more than its register's paths out can give, a gated branch 0.3 ns late); each must fail
   * - ``make grade-path-classes-placed``
     - the worst setup slack of each path class at 7.407 ns on the grade's placed layout, with the placement estimate and ideal clocks, into ``runs/grade_path_classes_placed.rpt``
   * - ``make grade-path-classes-tree``
     - the same after the tree, with the placement estimate and the built tree, into ``runs/grade_path_classes_tree.rpt``
   * - ``make grade-path-classes``
     - the same on the grade's final layout with the parasitics of its sign-off run, whose worst slack of each mode it must match, into ``runs/grade_path_classes.rpt``
   * - ``make grade-macro-power``
     - a power run of a copy of the grade's configuration without its macro additions, and the macros' power at 135 MHz from their access counts on the grade's layout; each addition of the configuration must equal the measured one within 0.01 mW
   * - ``make grade-goal-bad``
     - the grade's configuration with the release's design description and func and bist constraints (``clk`` at 8.474 ns), timed on the grade's layout, which must fail the goal on the core period
   * - ``make release-1.3-check``
     - release 1.3's DEF and netlist against the checksums of ``eco/release_1v3.sha256``
   * - ``make signoff-grade``
     - releases 1.0 to 1.3 rebuilt with their checksums, the grade from synthesis to its ECO stage and views, the whole ``signoff run`` of the grade's configuration, and every own check on the grade's layout and on spoiled inputs (``scripts/signoff_grade.sh``); fails if any fails (``SIGNOFF_ARGS=--release`` adds the release bars). It is release 2.0's release run
   * - ``make grade-views``
     - the hand-off views of the grade's layout (the eco variant unless ``GRADE_FINAL`` names another) into ``build/grade/views/``, from the grade's constraints and design description, with the checks of ``make views``
   * - ``make grade-views-commit``
     - the same, and the copy of its abstract and timing models to ``views/grade/``, which the grade's sign-off compares with the rebuilt ones
   * - ``make grade-own-checks``
     - the release's own checks that ``GRADE_TARGETS`` names (by default ``grid-em tap-currents clock-trunk utilization check-floorplan-routed``) on the grade's layout, with its sign-off configuration and run folder (``build/signoff/bauxite_ltm_grade/``), views, constraints and design description, and the clock trunk at 7.407 ns
   * - ``make grade-netlist-checks``
     - the release's netlist simulations that ``GRADE_NETLIST_TARGETS`` names (by default ``scan-shift-routed scan-shift-bad reset-x-routed bist-routed bist-routed-faults capture-timing``) on the grade's netlists at 7.407 ns, with the chains traced from the grade's placed netlist and its stitch log
   * - ``make grade-equivalence``
     - equivalence of the grade's final netlist with release 1.3's patched RTL, with the stage hints of the grade's synthesis
   * - ``make grade-route-overflow``
     - a fresh global route of the grade's finished layout, as ``make route-overflow`` does for release 1.3, with its overflow table and tightest area
   * - ``make grade-route-trial``
     - a placement trial on the grade's finished layout against a fresh global route: the cells that ``TRIAL_COLUMN`` (x0 x1 y0 y1 shift, in um) holds move sideways out of it, those of ``TRIAL_MOVES`` (name:dy) north or south, only they are legalized, and the layout is not written back
   * - ``make collar-distances``
     - the distance of each BIST collar's placed cells (compare cone, stage registers and fail bit) from the centre of its 64 read data registers on the grade's final DEF; fails if a cell lies over 300 um away or if the DEF does not hold the ten collar groups
   * - ``make collar-distances-bad``
     - the same on a copy with the fail bit of GRID5's collar moved to x = 3,000 um, and on release 1.3's layout, which has no collar regions; each must fail
   * - ``make frame-timeout``
     - the frame time-out on release 1.3's patched RTL with 1080p30 line timing at 7.407 ns (lines of 1,920 pixels and 2,080 blanking cycles, frames of 1920 x 8): with FRAME_TIMEOUT at its reset value the frame ends in the blanking after line 0, and at 2,704 it passes whole; each run must end with its PASS line
   * - ``make frame-timeout-bad``
     - the programmed case without its FRAME_TIMEOUT write, which must fail: ``px_in_ready`` falls 2,048 idle cycles after line 0, ``irq`` rises, FRAME_TIMEOUT is set in IRQ_STATUS, and only line 0 comes out
   * - ``signoff run signoff/bauxite_ltm_grade.toml``
     - the whole sign-off of release 2.0, after ``make grade-eco grade-views-commit``, into ``build/signoff/bauxite_ltm_grade/``. It includes the locked limits unchanged, bounds the core period by a goal (``period_ns`` at most 7.407), and holds the ports, pins, pin order, outline and the grid's top layers (TopMetal1, TopVia1, TopMetal2, TopVia2) against release 1.3's layout, which ``make commit-eco`` builds. CI runs its lock, design and bench checks alone (``--only lock,design,bench``) into ``build/signoff/bauxite_ltm_grade_bench/``

Release 2.1
-----------

Release 2.1 is built by the grade's rules in ``build/v21`` (``tools/v21.mk``):
``make v21 V21_TARGETS="..."`` runs any grade target above on it, with its
RTL (release 1.3's with ``eco/2v1_*.patch``), configuration, records
(``runs/2v1_*``) and views (``views/2v1/``).

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make v21-rtl``
     - release 1.3's patched RTL with the five patches of release 2.1 in order, into ``build/v21/rtl/``
   * - ``make v21 V21_TARGETS=grade-slew``
     - synthesis, layout and ECO stage of release 2.1 with release 2.0's settings and tree hooks (offsets asked only by setup paths into data pins, and within the 0.45 ns limit), then the slew repair on sign-off's extraction of the ECO stage's layout (variant ``eco_slew``), the layout that its sign-off reads
   * - ``make v21-l1``
     - release 2.1 with the power plan's tree settings L1, in ``build/v21_l1`` with a copy of its configuration, for the comparison that decided against them
   * - ``make v21-exact-equivalence``
     - release 1.3's RTL with R1 and R2 alone, synthesized, proven equal to release 1.3's patched RTL
   * - ``make v21-exact-equivalence-bad``
     - the same proof on a copy whose collar gate ignores its select bit, and on one whose clear gate ignores ``clear_start``; the checker must find a difference in each
   * - ``make v21-gate-assertions-bad``
     - each of release 2.1's six new gate enables held open (the RGB slots written on bubbles too), each in an RTL copy of its own; the bench's RTL runs must fail on that gate's assertion
   * - ``make v21-frame-timeout``
     - ``make frame-timeout frame-timeout-bad`` on release 2.1's RTL
   * - ``make v21-route-trials``
     - release 2.1's three placement trials against the two Metal3 edges of its fresh global route (repeaters of eight nets 30 um north, the strap column at x = 1,352 to 1,362 um cleared by 10 um, and both)
   * - ``make weight-reset``
     - the weight table's reset on release 2.1's RTL (``tests/weight_reset``): WEIGHT[5] committed as 0, an ``rst_n`` pulse with ``scan_mode`` high and no ``clk`` edge inside it, then a whole 1920 x 1080 frame with a gamma table committed during it and 16 scaled lines, which must show weight 5 back at its reset value of 45; about 2.1 million cycles, 60 to 80 s
   * - ``make weight-reset-bad``
     - the same run on a copy whose active value of weight entry 5 has no reset (the main draw's survivor 2 on release 2.1's RTL, made by ``tests/cases/weight_reset_bad/ltm_regs.sed``), which must fail on the scaled lines
   * - ``make v21 V21_TARGETS=grade-idle-window``
     - the idle window (the workload's last 128 cycles but 20, after its last register access) in a power and IR run of its own, as ``make stream-window`` runs the streaming window
   * - ``make v21 V21_TARGETS=grade-power-breakdown``
     - the breakdown of the refresh, streaming and idle windows by group and by unit (``scripts/power_breakdown.py``), and the idle check failing on the streaming window
   * - ``make v21 V21_TARGETS=power-bounds``, ``power-bounds-bad``
     - the streaming and idle windows against 29.0 and 8.0 mW; release 2.0's windows must fail them
   * - ``make v21-power-goal-bad``
     - release 2.1's configuration on release 2.0's layout, which must fail the goal on ``power_mw``
   * - ``make power-tables``
     - the breakdown's tables for a run record, before and after, and each clock gate's duty in each window
   * - ``make signoff-2v1``
     - releases 1.0 to 2.0 rebuilt with their checksums beside release 2.1's build, the whole ``signoff run`` of release 2.1's configuration beside the checks that do not read it, and the checks on its runs (``scripts/signoff_2v1.sh``); fails if any of its 17 steps fails (``SIGNOFF_ARGS=--release`` adds the release bars). It is release 2.1's release run
   * - ``signoff run signoff/bauxite_ltm_2v1.toml``
     - the whole sign-off of release 2.1, after ``make v21 V21_TARGETS="grade-slew grade-views-commit"``, into ``build/signoff/bauxite_ltm_2v1/``; CI runs its lock, design and bench checks alone

Release 2.2
-----------

Release 2.2 is built by the grade's rules in ``build/v22`` (``tools/v22.mk``):
``make v22 V22_TARGETS="..."`` runs any grade target above on it, with its
RTL (release 2.1's with ``eco/2v2_bist_status.patch`` and
``eco/2v2_bist_mode.patch``), its func and bist constraints
(``eco/2v2_func_sdc.patch``, ``eco/2v2_bist_sdc.patch``), its tree hook
(``flow/v22_cts.tcl``), configuration, records (``runs/2v2_*``) and views
(``views/2v2/``).

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make v22-rtl``
     - release 2.1's RTL with release 2.2's two patches, into ``build/v22/rtl/``
   * - ``make v22 V22_TARGETS=grade-slew``
     - synthesis, layout, ECO stage and slew repair of release 2.2, as for release 2.1, with the trunk rule on every clock's trunk after the tree
   * - ``make release-2.2-check``
     - release 2.2's final DEF and netlist against ``eco/release_2v2.sha256``
   * - ``make status-pair``
     - the register bus domain alone (``tests/status_pair``) with ``bist_done`` and ``bist_fail`` reaching its synchronizer on either side of an ``apb_pclk`` edge, over 324 arrival settings on the rising and the falling side; every STATUS read that shows BIST_DONE 1 must show the run's BIST_FAIL, within five ``apb_pclk`` cycles, and BIST_RESULT the run's bits
   * - ``make status-pair-bad``
     - the same bench on release 2.1's register bus logic, which must fail with a read of BIST_DONE 1 and BIST_FAIL 0
   * - ``make check-port-arcs``
     - a setup and a hold arc to a clock on every data input, and a clock-to-output arc on every data output, of the func and bist hand-off models (clocks, resets, scan ports and the register map's unused ports aside)
   * - ``make v22-port-arcs-bad``
     - the same check on release 2.1's committed models, which must fail on ``bist_en`` in all six
   * - ``make v22-trunk-bad``
     - the clock trunk check on release 2.1's layout and sign-off's extraction of it, which must fail on the trunk of ``apb_pclk`` without the rule
   * - ``make v22-frame-timeout``, ``make v22-weight-reset``
     - the frame time-out and weight table reset benches, with their spoiled cases, on release 2.2's RTL
   * - ``make v22-gate-assertions-bad``
     - release 2.1's six gate spoils on release 2.2's RTL, and a seventh whose A_BIST_EN follows the ``bist_en`` register four cycles late, which must fail on the idle cycle assertion
   * - ``make signoff-2v2``
     - releases 1.0 to 2.1 rebuilt with their checksums beside release 2.2's build, the whole ``signoff run`` of release 2.2's configuration beside the checks that do not read it, and the checks on its runs (``scripts/signoff_2v2.sh``); fails if any of its 20 steps fails (``SIGNOFF_ARGS=--release`` adds the release bars). It is release 2.2's release run
   * - ``signoff run signoff/bauxite_ltm_2v2.toml``
     - the whole sign-off of release 2.2, after ``make v22 V22_TARGETS="grade-slew grade-views-commit"``, into ``build/signoff/bauxite_ltm_2v2/``; CI runs its lock, design and bench checks alone

The clock trunk check (``make clock-trunk``) traces the trunk of ``clk`` and
``apb_pclk`` from their ports on every release's layout, at
``CLOCK_TRUNK_CLOCKS`` (``clk`` at ``CLOCK_TRUNK_PERIOD``, ``apb_pclk`` at
20.0 ns), and fails on a trunk net without the rule, so releases 1.0 to 2.1,
which rule only the trunk of ``clk``, fail it. The hand-off constraints check (``make check-handoff-sdc``) also
requires a setup and a hold path at every data port in the func and bist
modes. Releases 1.0 to 2.1 hold ``bist_en`` by case analysis, as its spoiled
case ``bist_held`` does, so their hand-off SDCs fail it on ``bist_en``; it was
not run on their views. ``make v22-trunk-bad`` runs the trunk check on release
2.1's layout alone.
