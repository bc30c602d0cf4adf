Release 1.2
===========

Release 1.2 of ``bauxite_ltm`` is commit 7b228b0. It is the physical ECO of
run record "Release 1.2 slew ECO" on the layout of release 1.1, with the
testbench of run record "Bench holes of release 1.1", rebuilt from a clean
checkout: release 1.0 from synthesis to its eco stage and the check of its
checksums, release 1.1's supply ECO and the check of its checksums, the
slew ECO, the hand-off views, the whole sign-off of the ECO's configuration
with its release bars, and every own check of the project on the ECO's
layout. Later commits change only documents and run records.

Runs from a clean checkout
--------------------------

Each run cloned the repository into a new folder and linked ``build/`` to
an empty build folder of its own (CI's run kept its build in
the clone), so that no result of an earlier build was read.

.. list-table::
   :header-rows: 1

   * - Commit
     - Command
     - Verdict
     - Time
   * - 7b228b0
     - ``make signoff SIGNOFF_ARGS=--release``
     - SIGNOFF PASS with the release bars (31 passed); steps 24 passed, 0 failed
     - 86 min 30 s (build 22.5 min, sign-off 23.8 min, own checks 40.2 min)
   * - 7b228b0
     - ``.ci/run`` with ``HOME`` an empty folder, on 7 cores
     - 8 passed, 0 failed
     - 8 min 26 s

The build rebuilt releases 1.0 and 1.1 and compared each with its record
before the next ECO started from it, and the slew ECO came out with the DEF
and netlist of the record run of commit 1d135a4, byte for byte (sha256
74d5b141... and 50032802..., now in ``eco/release_1v2.sha256`` for a later
release to start from):

::

   cd .../build/route/orfs/results/ihp-sg13g2/bauxite_ltm/eco && sha256sum --check --strict .../eco/release_1v0.sha256
   6_final.def: OK
   6_final.v: OK
   cd .../build/route/orfs/results/ihp-sg13g2/bauxite_ltm/supply_eco && sha256sum --check --strict .../eco/release_1v1.sha256
   6_final.def: OK
   6_final.v: OK
   [INFO FLW-0985] 828 cells move, 753 compare inputs take their register's own net, 10 clock leaf buffers are added and 5 removed.

The run's verdict lines:

::

   PASS build (1351 s)
   SIGNOFF PASS bauxite_ltm_slew_eco: 31 passed; not applicable: lock, levels, faults
   PASS sign-off (1425 s)
   PASS equivalence of the final netlist with the RTL (14 s)
   PASS scan shift through every chain of the routed netlist (6 s)
   PASS scan shift on spoiled chains (5 s)
   PASS four-state reset on the routed netlist (1 s)
   PASS four-state reset on a spoiled RTL (2 s)
   PASS memory BIST on the routed netlist (4 s)
   PASS memory BIST with injected faults (6 s)
   PASS review assertions on spoiled RTL (13 s)
   PASS supply current of every power wire and via, and a Via4 array on every macro supply pin (24 s)
   PASS supply tap currents and their TopVia2 arrays (3 s)
   PASS clock trunk current (6 s)
   PASS macro power from access counts (4 s)
   PASS utilization (2 s)
   PASS floorplan and scan targets on the routed layout (13 s)
   PASS abstract against the routed layout (4 s)
   PASS hand-off constraints read alone on the hand-off netlist (14 s)
   PASS scan capture timing (6 s)
   PASS setup slack by path class and data slews, on releases 1.1 and 1.2 (97 s)
   PASS drawn layers changed by the ECO (615 s)
   PASS global route overflow of releases 1.1 and 1.2 routed afresh (6 s)
   SIGNOFF PARTIAL bauxite_ltm_stream (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   PASS streaming window at the power corner (533 s)
   PASS floorplan and scan targets on the placed layout, and on a spoiled one (6 s)
   PASS own checks on spoiled inputs (1029 s)
   24 passed, 0 failed in 5189 s
   SIGNOFF STEPS PASSED

Sign-off's frozen check passed 9 of 9 items against release 1.1's database,
its goals 8 of 8 (the four cell bounds of the plan and the locked goals),
its record 22 of 22 (every main figure within 2% of the rows that commit
1d135a4 recorded), and its rebuilt check 10 of 10 (the committed abstract
and timing models equal the rebuilt ones). The streaming window's power and
IR run inside the own checks (its PARTIAL line above is that ``--only``
run's) gave 29.638 mW, as in the power integrity report.

Not run
-------

- The whole sign-off runs of releases 1.0's and 1.1's configurations were
  made in the working checkout at commit dc4a6e4's files (SIGNOFF PASS, 31
  and 32 passed), not in the release run, which signs off release 1.2 alone.
- The lock check is not applicable in a clone without a lock folder beside
  it, as in the earlier releases' runs and in CI.
