Release 2.0
===========

Release 2.0 of ``bauxite_ltm`` is the 135 MHz speed grade: release 1.3's RTL
(release 1.2's files with ``eco/commit_eco.patch`` on a copy) laid out afresh
from synthesis with ``clk`` at 7.407 ns, as the flow variant of
``tools/grade.mk`` (run record "Layout of the 135 MHz grade"), with the
testbench and test inputs held fixed. Its sign-off configuration is
``signoff/bauxite_ltm_grade.toml``: the locked limits unchanged, the grade's
design description and func and bist constraints, a goal that bounds the
core period at 7.407 ns, [frozen] against release 1.3's layout, and the
refresh window's macro additions at 135 MHz.

Whole sign-off with the record
------------------------------

``signoff run signoff/bauxite_ltm_grade.toml --record`` on the layout of
``make grade-eco``, with the files of commit 31d6f6a, wrote the
configuration's 19 rows of ``runs/signoff.csv``:

::

   PASS  frozen       8 of 8 items passed, 422 s
   PASS  mutants      2 of 2 items passed, 624 s
   PASS  lvs          11 of 11 items passed, 1590 s
   PASS  drc          3 of 3 items passed, 1679 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bauxite_ltm_grade: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (commit a93082e)
     - Release 2.0 (commit 31d6f6a)
   * - core period
     - 8.474 ns
     - 7.407 ns (goal at most 7.407)
   * - setup, worst of every mode at the slow corner
     - +0.886 ns
     - +0.209 ns (func; bist +0.461, shift +0.551)
   * - hold, worst of every mode at the fast corner
     - +0.0614 ns
     - +0.0538 ns
   * - power, refresh window at the fast corner, macros counted
     - 59.14 mW
     - 66.99 mW
   * - static drop
     - 0.638%
     - 0.695% (VDD; VSS 0.691%)
   * - clock latency, skew, largest clock slew, port register skew
     - 1.86 ns, 0.28 ns, 84 ps, 0.153 ns
     - 1.88 ns, 0.65 ns (the macro leads and capture offsets are part of it), 65 ps, 0.316 ns
   * - placed cells, cell area
     - 45,161, 857,491 um2
     - 46,816, 869,722 um2
   * - wire
     - 4.78 m
     - 4.51 m
   * - refresh cycles at LANES 3 (workload run)
     - 11,073
     - 11,073
   * - mutants, main and control draw
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - lines and branches
     - 99.727%, 99.323%
     - 99.454%, 99.154%

Coverage is counted over the patched RTL's runs at 7.407 ns; the lines and
branches that no run reaches are those of run record "Bench holes of release
1.2" (no legal input reaches them) and the register bus's error branch at
``ltm_apb_if.sv`` lines 267 to 270. The mutants' survivors are release 1.3's
(main 3, 14, 17, 25; control 105, 107), each with its argument in run record
"Mutants". Sign-off set aside main mutants 8 and 13 and control mutants 95
and 112 by its rule (each changes only a RAM's idle pins, unused reads or the
order of words, or scan mode) and drew others in their place. Its rtl check
proved 7,367 of 7,731 registers' next states and took the rest over 64
random runs of 20,000 cycles with no difference.

Own checks on the signed-off layout
-----------------------------------

Each ran on the record run's files and layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make grade-tree-check grade-tree-bad``
     - 20 macro clock pins ahead of their read gates; leads 0.433 to 0.521 ns; 33 capture offsets within their registers' outgoing slack less 0.15 ns; gated branches within 0.060 ns of the mean; the spoiled tree and the spoiled reports fail
   * - ``make grade-path-classes``
     - every class at least +0.209 ns (pixel input); matches sign-off's worst slack of each mode within 5 ps
   * - ``make grade-netlist-checks`` (capture-timing)
     - scan capture at 50 ns: setup +0.550 ns (the register bus crossing's 8.0 ns bound), hold +0.045 ns
   * - ``make grade-own-checks`` (grid-em, tap-currents, clock-trunk)
     - worst supply element 64.6% of the derated limit (a Metal1 cell pin), Metal5 53.1%, TopVia1 52.2%, TopMetal1 41.5%; busiest tap 14.93 mA, 62.2% of its TopVia2 array; rail 50.75 mA at 1.0 x; trunk 0.051 mA of 0.24; all 2,000 macro supply pin shapes hold a Via4 array
   * - ``make grade-own-checks`` (utilization, check-floorplan-routed, check-abstract, check-handoff-netlists, check-handoff-sdc)
     - utilization 54.63%; floorplan and scan targets 8 of 8; 190 pins of the abstract agree with the DEF; the LVS and timing netlists match the DEF and each corner's SPEF (167,589 instance pins); each mode's hand-off SDC read alone within 12.4 ps of sign-off's slack
   * - ``make grade-macro-power``
     - the macros' additions at 135 MHz on the grade's layout are 3.26 and 0.02 mW, the configuration's
   * - ``make grade-own-checks`` (stream-window)
     - the streaming window (the workload's last frame, 1920 x 16 scaled with a valid grid, 30,719 cycles at 7.407 ns) draws 33.54 mW as the power step sees it, its macros' accesses 1.55 mW at the fast view; the refresh window stays the worse one
   * - ``make grade-netlist-checks`` (scan-shift-routed, reset-x-routed, bist-routed, bist-routed-faults) and ``make grade-equivalence``
     - 8 chains (1,083 to 158 flops) shift exactly their lengths on the routed netlist; no control output unknown after either reset (1,408 edges checked at 7.407 ns); March C- passes on all ten macros in 25,607 cycles at 135 MHz, and stuck bits in GRID5 and LINE0 are each reported alone; the final netlist is equivalent to the patched RTL
   * - ``make collar-distances collar-distances-bad``
     - 845 collar cells, median 29.7 um and farthest 76.4 um from their read data registers' centre; a fail bit moved to x = 3,000 um and release 1.3's layout fail
   * - ``make grade-route-overflow``
     - no gcell edge over capacity; tightest area 107% at GRID5's north-east corner, the same as release 1.3's
   * - ``make frame-timeout frame-timeout-bad``
     - with FRAME_TIMEOUT at its reset value each 1920 x 8 frame of 4,000-cycle lines times out 2,048 idle cycles after line 0, its other lines are dropped with NO_SOF and 3,840 of the two frames' pixels come out (line 0 of each); programmed to 2,704, one frame passes whole (15,360 pixels, no time-out); the programmed case without its write fails for the expected reason
   * - ``make grade-goal-bad``
     - the configuration with ``clk`` at 8.474 ns fails the goal: "period_ns: 8.474 (at most 7.407)"

Weaknesses of the frame time-out bench
--------------------------------------

``tests/frame_timeout/frame_timeout_tb.sv`` stands outside the held-fixed
testbench and checks finding G1 only as far as these allow:

- Its frames are 1920 x 8, one cell row, because FRAME_SIZE takes heights in
  multiples of 8, so the refreshes last 602 to 666 cycles. A time-out followed
  by a full-grid refresh against the 14,000-cycle limit is not run.
- Its pixel source waits while ``px_in_ready`` is low, where a camera would
  not. After the first time-out, line 1 started about 570 cycles late, so the
  count of dropped pixels (13,440) depends on that.
- Every frame starts with the grid invalid, so only unity-gain output is
  checked, with ``px_out_ready`` always high, at LANES 3, on the RTL only.
- Its bound on the interrupt (8 clk and 5 apb_pclk cycles) is its own reading
  of the interface specification. STATUS lags by up to four apb_pclk cycles,
  so REFRESH_BUSY is printed after a time-out but not checked.
- It models the frame from its ports and is not the project's reference
  model.

Release run
-----------

``make signoff-grade SIGNOFF_ARGS=--release`` ran from a clean clone of
commit 31d6f6a into an empty build folder, in 99 min 45 s on this machine
(cores 0 to 7 for the layout steps), beside the project's other work. The
build (2,235 s) rebuilt releases 1.0 to 1.3 from synthesis and checked each
against its recorded checksums (``eco/release_1v0.sha256`` to
``release_1v3.sha256``: every DEF and netlist OK), then built the grade from
synthesis through its ECO stage and views. The grade's DEF and netlist came
out byte for byte as those of the record run (now ``eco/release_2v0.sha256``:
DEF a7b43c04..., netlist 7ac9102f...), and so did its path class report.

::

   PASS  frozen       8 of 8 items passed, 407 s
   PASS  drc          3 of 3 items passed, 1610 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bauxite_ltm_grade: 31 passed; not applicable: lock, levels, faults

The sign-off with the release bars passed: 31 checks, frozen 8 of 8 against
release 1.3's layout, goals 5 of 5, and record 21 of 21 (every figure within
its bar of the record run's). Its lock check had nothing to compare in the
clone's folder and is not applicable there; the record run in the project's
own folder passed it (2 of 2).

13 of the 14 steps passed. The step of the supply, tap, clock trunk, macro
power, utilization, floorplan, abstract and hand-off checks failed at its
fourth target: the macro power check's own test (``scripts/test_macro_power.sh``)
ran the unspoiled case against ``design.json`` (8.474 ns) with the grade's
bench log at 7.407 ns, and the script refused the mismatch, as it should.
Commit 198887f passes the grade's design description to that test. With it,
the whole step passed alone in the same build folder (1 min 30 s), on the
release run's layout and sign-off files. So the clean-from-empty run and
the passing run of that step are not one run.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - build: releases 1.0 to 1.3 with their checksums, the grade and its views
     - pass
     - 2,235 s
   * - sign-off of the grade, with the release bars
     - SIGNOFF PASS, 31 passed
     - 1,622 s
   * - the grade's tree checks
     - pass
     - 6 s
   * - equivalence of the final netlist with the patched RTL
     - EQUIVALENT
     - 16 s
   * - scan shift, four-state reset, memory BIST with injected faults, scan capture timing
     - pass (8 chains; 1,408 edges; 25,607 cycles; GRID5 and LINE0 reported alone)
     - 35 s
   * - supply, taps, clock trunk, macro power, utilization, floorplan, abstract, hand-off checks
     - failed at the macro power check's own test; passed alone after commit 198887f
     - 44 s, then 90 s
   * - the configuration's macro additions against the macros' power at 135 MHz
     - pass (3.26 and 0.02 mW)
     - 321 s
   * - path classes at 7.407 ns
     - pass, the same report as the record run's
     - 100 s
   * - collar distances
     - pass
     - 21 s
   * - fresh global route
     - 0 edges over capacity, tightest 107%
     - 7 s
   * - streaming window at 135 MHz
     - pass
     - 661 s
   * - frame time-out at 1080p30 lines
     - pass
     - 6 s
   * - own checks on spoiled inputs and the period goal at 8.474 ns
     - each fails as expected
     - 546 s
   * - the release's own and netlist checks on spoiled inputs, on the grade
     - each fails as expected
     - 314 s and 48 s

CI (``.ci/run`` in a clean clone with an empty HOME) passed 12 of 12 steps in
10 min 39 s at commit 59fbe02, on cores 8 to 14 beside the release run, and
in 7 min 59 s at commit 6946cae, with the grade's design description through
the held-fixed bench at 7.407 ns.
