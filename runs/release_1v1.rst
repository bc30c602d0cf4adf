Release 1.1
===========

Release 1.1 of ``bauxite_ltm`` is commit f681973. It is the metal-only ECO
of run record "Release 1.1 supply ECO" on the layout of release 1.0, rebuilt
from a clean checkout: release 1.0 from synthesis to its eco stage, the check
of that database against release 1.0's checksums, the ECO, the hand-off
views, the whole sign-off of the ECO's configuration with its release bars,
and every own check of the project on the ECO's layout. Later commits change
only documents and run records.

Runs from a clean checkout
--------------------------

Each run cloned the repository into a new folder and linked ``build/`` to
an empty build folder of its own, so that no result of an
earlier build was read.

.. list-table::
   :header-rows: 1

   * - Commit
     - Command
     - Verdict
     - Time
   * - f681973
     - ``make signoff SIGNOFF_ARGS=--release``
     - SIGNOFF PASS with the release bars; steps 22 passed, 0 failed
     - 78 min 32 s (build 19.1 min, sign-off 37.2 min, own checks 22.2 min)
   * - b195fa0
     - ``.ci/run`` with ``HOME`` an empty folder
     - 8 passed, 0 failed
     - 7 min 48 s

The build rebuilt release 1.0 and compared it with its record before the ECO
started from it:

::

   cd .../build/route/orfs/results/ihp-sg13g2/bauxite_ltm/eco && sha256sum --check --strict .../eco/release_1v0.sha256
   6_final.def: OK
   6_final.v: OK
   [INFO FLW-0986] 64 of 2000 macro supply pins have no Via4 array.
   [INFO FLW-0990] VDD: 64 Via4 arrays added on the pins of u_line_sram\[1\].u_macro.
   [INFO FLW-0992] All 2000 macro supply pins hold a Via4 array.

The ECO's DEF came out with the same checksum (sha256 5b6d22a0...) as in the
record run of commit 164fee0, and its netlist equal to release 1.0's. The
run's verdict lines:

::

   PASS build (1145 s)
   SIGNOFF PASS bauxite_ltm_supply_eco: 31 passed; not applicable: lock, levels, faults
   PASS sign-off (2234 s)
   PASS equivalence of the final netlist with the RTL (17 s)
   PASS scan shift through every chain of the routed netlist (9 s)
   PASS scan shift on spoiled chains (7 s)
   PASS four-state reset on the routed netlist (3 s)
   PASS four-state reset on a spoiled RTL (2 s)
   PASS memory BIST on the routed netlist (7 s)
   PASS memory BIST with injected faults (8 s)
   PASS review assertions on spoiled RTL (14 s)
   PASS supply current of every power wire and via, and a Via4 array on every macro supply pin (40 s)
   PASS supply tap currents and their TopVia2 arrays (4 s)
   PASS clock trunk current (6 s)
   PASS macro power from access counts (6 s)
   PASS utilization (3 s)
   PASS floorplan and scan targets on the routed layout (18 s)
   PASS abstract against the routed layout (5 s)
   PASS hand-off constraints read alone on the hand-off netlist (22 s)
   PASS scan capture timing (8 s)
   PASS drawn layers changed by the ECO (67 s)
   PASS streaming window at the power corner (736 s)
   PASS floorplan and scan targets on the placed layout, and on a spoiled one (8 s)
   PASS own checks on spoiled inputs (341 s)
   22 passed, 0 failed in 4710 s
   SIGNOFF STEPS PASSED

Sign-off's frozen check passed 16 of 16 items against release 1.0's database,
its goals 8 of 8 (the four cell goals at 0 among them), its record 21 of 21
(every main figure within 2% of the rows that commit 164fee0 recorded), and
its rebuilt check 10 of 10 (the committed abstract and timing models equal
the rebuilt ones). The lock check is not applicable in a clone that
has no lock folder beside it, as in release 1.0's run; it passed in the
record run of commit 164fee0 in the working checkout, and is not applicable
in CI's clone either. The streaming window's power and IR
run inside the own checks gave 29.446 mW, as in the run that the power
integrity report quotes.

Release 1.0 is unchanged in the repository: its configuration
(``signoff/bauxite_ltm.toml``), flow and constraints are as at commit
2b82375. Its configuration's ``[[rebuilt]]`` check now compares release 1.1's
committed abstract, so a whole run of it would fail that one check; its other
figures stay in run record "Release 1.0".

Not run
-------

- A whole sign-off of release 1.0's configuration was not run again; the
  checksums of its DEF and netlist show that the rebuilt database is the
  released one.
- CI ran on commit b195fa0, whose code equals the release commit's (the two
  differ in documents only).
