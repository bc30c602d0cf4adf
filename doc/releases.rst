Bauxite-LTM release history
===========================

Every release of Bauxite-LTM is built from the RTL frozen at commit fb848eb
(with one assertion added in 2793086 that changes no gate) and within the
outline frozen with it. Releases 1.0 to 1.3 run the core clock at 118 MHz.
Release 1.0 was laid out from synthesis, and each later 1.x release is an ECO
on the routed database of the release before it, so ``make signoff``
rebuilds them in order and checks each database against its recorded
checksums before the next ECO starts from it. Release 2.0, the 135 MHz speed
grade, lays out release 1.3's RTL afresh from synthesis.

Each 1.x release was signed off by ``make signoff SIGNOFF_ARGS=--release``
from a clean checkout, which runs the whole sign-off with the release bars
and every own check of the project. The verdicts and steps below are those
of each release's run record, and the slack figures those of the release
runs in the table of runs (run record "Runs").

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Change
     - Release run
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - 2.2
     - e44b887
     - release 2.1 with the BIST status pair, the ``bist_en`` register and the trunk rule on every clock, layout from synthesis
     - SIGNOFF FAIL (30 passed; the main draw by the locked bench), 19 of 20 steps; SIGNOFF PASS (31 passed) without the release bars
     - +0.446
     - +0.073
   * - 2.1
     - 10e8851
     - power recovery at 135 MHz, layout from synthesis
     - SIGNOFF FAIL (30 passed; the main draw by the locked bench), 16 of 17 steps; SIGNOFF PASS (31 passed) without the release bars
     - +0.392
     - +0.075
   * - 2.0
     - 31d6f6a
     - 135 MHz grade, layout from synthesis
     - SIGNOFF PASS (31 passed), 13 of 14 steps
     - +0.209
     - +0.054
   * - 1.3
     - 3cd5d1a
     - functional ECO on release 1.2
     - SIGNOFF PASS (31 passed), 23 of 24 steps
     - +0.886
     - +0.061
   * - 1.2
     - 7b228b0
     - physical ECO on release 1.1
     - SIGNOFF PASS (31 passed), 24 of 24 steps
     - +0.886
     - +0.061
   * - 1.1
     - f681973
     - metal-only ECO on release 1.0
     - SIGNOFF PASS (31 passed), 22 of 22 steps
     - +0.608
     - +0.051
   * - 1.0
     - 2b82375
     - layout from synthesis
     - SIGNOFF PASS (30 passed), 16 of 16 steps
     - +0.608
     - +0.051

Release 2.2 (135 MHz, repairs)
------------------------------

Release 2.2 is release 2.1 with three faults mended in one new layout run.
STATUS could show BIST_DONE 1 with BIST_FAIL 0 after a failing run, because
the two bits passed independent synchronizer flops; a third stage on both
now keeps them a pair (``eco/2v2_bist_status.patch``). ``bist_en`` was read
by several units directly and timed by no sign-off mode; every unit now
takes one pin register (``eco/2v2_bist_mode.patch``), and the func and bist
modes time the pin at 3.8 ns with hold (``eco/2v2_func_sdc.patch``,
``eco/2v2_bist_sdc.patch``). The trunk of ``apb_pclk`` had neither the trunk
rule nor a current check; the tree hook now rules every clock's trunk
(``flow/clock_trunks.tcl``), and the check traces each from its port. Each
fault has a check that fails on release 2.1 and passes on release 2.2 (run
record "Release 2.2"). At the power corner the block draws 64.06 mW in the
refresh window, 25.11 mW while streaming and 6.43 mW idle, with setup
+0.446 ns and hold +0.0729 ns at 7.407 ns. The fresh global route has no
edge over capacity, and every supply element is under the grid's 70% margin.
The main draw of mutants catches 25 of 30 with the locked bench and 26 of 30
with the weight table's reset bench, so the whole sign-off without the
release bars gives SIGNOFF PASS (31 passed) and the release bars fail on that draw alone.
The release run from a clean clone into an empty build folder (``make
signoff-2v2 SIGNOFF_ARGS=--release``) of commit e44b887 rebuilt releases 1.0
to 2.1 against their checksums, built release 2.2 byte for byte, and passed
19 of its 20 steps in 2,016 s; only the sign-off failed, on that draw. The run
of commit ed9b9ff before it passed 18 of 20: its record had no row yet, and
one spoiled input of the trunk check changed nothing.

Release 2.1 (135 MHz, lower power)
----------------------------------

Release 2.1 is the 135 MHz grade with the changes of the Bauxite-LTM 135 MHz
grade power plan: release 1.3's RTL with five patches (``eco/2v1_*.patch``),
which add clock gates to the BIST controller and collars, the grid clear
counter and the crossbar's read return, turn the pixel path's RGB delay
line into a queue, and load the input register only with accepted pixels.
It is laid out afresh from synthesis by the grade's rules in ``build/v21``
(``make v21``), in release 1.3's outline, pins and top supply layers, with a
last slew repair on the routed layout. At the power corner it draws 64.15 mW
in the refresh window (release 2.0: 66.99), 25.45 mW while streaming
(33.54) and 6.15 mW idle (10.45), with setup +0.392 ns and hold +0.0748 ns at
7.407 ns (run record "Release 2.1"). The main draw of mutants on its RTL
caught 25 of 30 with the locked bench, under the specification's 85%. The
weight table's reset bench answers survivor 2 as an extra bench, and with it
the whole sign-off of commit 10e8851 gives SIGNOFF PASS. A release counts
the locked bench alone, so the release bars fail on the main draw. The
release run from a clean clone into an empty build folder (``make
signoff-2v1 SIGNOFF_ARGS=--release``) of commit 10e8851 passed 16 of its 17
steps, and failed only in the sign-off, on that draw; the run of commit
49ffcb8 before it passed 15 of 16 in the same way. Two gcell edges of a
fresh global route and one cell's supply pin figure stay open, with their
causes in the run record. An earlier release run, of commit c14363c,
passed 13 of its 16 steps. The sign-off failed on the open mutants, and two
steps failed on the order of the script (the netlist checks ran before the
sign-off had extracted the layout, and the power bounds' spoiled case read
release 2.0's runs); both steps passed alone in the same clone after the
script was mended.

Release 2.0 (135 MHz speed grade)
---------------------------------

Release 2.0 is the 135 MHz speed grade of the same RTL: release 1.3's RTL
(release 1.2's files with ``eco/commit_eco.patch`` on a copy) laid out afresh
from synthesis with ``clk`` at 7.407 ns in the func and bist modes, within
release 1.3's outline, pins, pin order, TopMetal1 and TopMetal2 layers and
taps, with the testbench held fixed (Bauxite-LTM 135 MHz speed grade plan).
Its flow variant builds in ``build/grade`` (``make grade-eco``), so that
releases 1.0 to 1.3 still rebuild from their own files and checksums. The
whole sign-off of ``signoff/bauxite_ltm_grade.toml`` with ``--record`` on the
files of commit 31d6f6a gave SIGNOFF PASS, 31 passed: setup +0.209 ns and
hold +0.054 ns at 7.407 ns, 66.99 mW in the refresh window, static drop
0.695%, frozen 8 of 8 against release 1.3 (run record "Release 2.0"). The
layout, its three versions and each stage's slack are in run record "Layout
of the 135 MHz grade". The chip's changes for the grade are in the
Bauxite-LTM integration notes, section The 135 MHz grade (release 2.0). The
release run from a clean clone into an empty build folder (``make
signoff-grade SIGNOFF_ARGS=--release``, 99 min 45 s) rebuilt releases 1.0 to
1.3 with their checksums and the grade byte for byte, and gave SIGNOFF PASS
with the release bars; 13 of its 14 own steps passed, and the failed one
passed alone once its macro power test took the grade's design description
(commit 198887f).

Release 1.3
-----------

Release 1.3 is commit 3cd5d1a, a functional ECO on the layout of release 1.2
(commit 7b228b0). It mends a fault of the input stage that a new check of
the testbench found. When the grid clear after a core reset or after BIST
ended with a COMMIT pending, ``px_in_ready`` rose for one cycle, and a
``px_in_sof`` pixel offered then started the first frame at the old size and
tables, against the specification's Frame control table. The fix changes one
line of the RTL, which is applied as an ECO patch (``eco/commit_eco.patch``)
to a copy. The ECO copies the 83-cell cone of the ``px_in_ready`` register
from the netlist of the patched RTL into release 1.2's database, removes 3
cells that then drive nothing and adds 5 fanout buffers. No other cell moves
or changes (run record "Release 1.3 COMMIT ECO").

The whole ``signoff run`` of its configuration with ``--record``, on the
files of commit a93082e, gave SIGNOFF PASS with 31 passed. A first
``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit
0963bda into an empty build folder rebuilt releases 1.0 to 1.2 with their
checksums and the ECO byte for byte, and stopped at the views, because the
build did not write the patched RTL's design description. After that fix,
the same command from a clean checkout of 3cd5d1a, in that build folder,
gave SIGNOFF PASS with the release bars (31 passed) and passed 23 of its 24
steps. The failed step was the fresh overflow route of release 1.3, whose
make rule had an empty prerequisite. It passed alone once the rule was
mended in commit 541bcc7 (run record "Release 1.3").

The commits from dfc76ce to 3cd5d1a changed the following, besides the ECO:

- The testbench was made ready to be held fixed for the 135 MHz speed grade.
  Every clock period comes from a plusarg with the release's figure as its
  default, the twelve runs pass at ``+period_ns=7.407``, and every cycle
  count and latency that the bench checks is listed with the specification's
  section that states it (run record "Bench clock periods and checked
  counts"). The control draw's survivors 105, 107 and 112 and the main
  draw's active weight entry were probed over all twelve runs, each with the
  reason that no legal input shows it. The resets run gained a core reset
  with the output stalled and accesses from the first cycle after each reset
  (run record "Bench holes of release 1.2"). The commit run checks a COMMIT
  written during the grid clear, which found the fault above (run record
  "COMMIT waiting at the end of the grid clear").
- The workload case scales a full-rate frame by the TONE tables, so the
  streaming window's power is that of a tone-mapped frame. On release 1.2's
  layout it draws 31.62 mW, against 31.13 mW at unity gain (run record
  "Workload with tone-mapping tables, and power at 135 MHz"). The refresh
  window still draws the most, 59.13 mW in the same record. The case's
  COMMIT at the end of the first refresh adds a cycle to the measured
  refresh, which takes 11,073 cycles at LANES 3.
- The `Bauxite-LTM 135 MHz speed grade plan <speed_grade.rst>`_ was written
  and reviewed before any design work (Bauxite-LTM design review, findings
  G1 to G6). Release 1.2's layout timed at 7.407 ns fails three classes
  (macro read -0.135 ns, lane control -0.181 ns, the pixel path's gain
  product -0.167 ns) and leaves the pixel input at +0.031 ns (run record
  "Release 1.2 timed at 7.407 ns"). The plan fixes them by synthesis at the
  grade's period, useful skew on the macro clocks and at the input stage's
  control, and capture-side balance of the gated branches, with no RTL
  change. At 135 MHz the refresh window would draw about 67.5 mW, within
  every limit of the present grid, but its worst Metal5 strap (72.6% of the
  derated limit) is over the grid's own 70% margin (run record "Workload
  with tone-mapping tables, and power at 135 MHz").

Release 1.2
-----------

Release 1.2 is commit 7b228b0, a physical ECO on the routed database of
release 1.1. It moves each BIST collar's compare beside its macro and bounds
every data slew at the slow corner to 1.0 ns. The RTL's function, the
floorplan, the ports, the pins and the supply grid do not change (run record
"Release 1.2 slew ECO"). It carries the testbench of run record "Bench holes
of release 1.1".

Its release run rebuilt releases 1.0 and 1.1, checked each against its
checksums, and made the slew ECO, which came out with the DEF and netlist of
the record run of commit 1d135a4 byte for byte. It gave SIGNOFF PASS with
the release bars and passed its 24 steps in 86 min 30 s. The whole sign-off
runs of releases 1.0's and 1.1's configurations were made in the working
checkout with the files of commit dc4a6e4 (SIGNOFF PASS, 31 and 32 passed),
not in the release run (run record "Release 1.2").

Release 1.1
-----------

Release 1.1 is commit f681973, a metal-only ECO on the eco-stage database of
release 1.0. It changes the supply wiring and the supply tap pins and
nothing else. Each of the twelve tap pins becomes 4.00 x 4.00 um, which a
2 x 2 TopVia2 array fits in, and Via4 arrays are added on the 64 short VDD!
pins of LINE1, which the grid build had missed (run record "Release 1.1
supply ECO").

Its release run rebuilt release 1.0, checked it against its checksums and
made the ECO. It gave SIGNOFF PASS with the release bars and passed its 22
steps in 78 min 32 s. Sign-off's frozen check passed 16 of 16 items against
release 1.0's database (run record "Release 1.1").

Release 1.0
-----------

Release 1.0 is commit 2b82375, the layout of run record "Supply grid at peak
power" rebuilt from a clean checkout. Every stage from synthesis to the
hand-off views ran into an empty build folder, and the whole sign-off and
every own check of the project ran on the result.

The first such run, of commit 4039be1, printed SIGNOFF PASS but failed one
step of the project's own, which compared the sign-off's whole verdict line
with the bare words SIGNOFF PASS. The step now reads the line by its prefix
and also requires exit status 0. Every sign-off figure of that run equalled
the recorded run's: setup +0.608 ns, hold +0.051 ns, 59.05 mW, 0.639% drop,
54.03% utilization and 4.51 m of wire. The second run, of 2b82375 with
``--release``, gave SIGNOFF PASS with the release bars and passed its 16
steps in 55 min 34 s (run record "Release 1.0").
