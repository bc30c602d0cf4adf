Release 1.3
===========

Release 1.3 of ``bauxite_ltm`` is commit 3cd5d1a. It is the functional ECO
of run record "Release 1.3 COMMIT ECO" on the layout of release 1.2, which
mends the input stage's fault that the commit run's new check found (run
record "COMMIT waiting at the end of the grid clear"), with the testbench
and cases of run records "Bench clock periods and checked counts", "Bench
holes of release 1.2" and "Workload with tone-mapping tables, and power at
135 MHz". Later commits change only documents and run records.

Whole sign-off with the record
------------------------------

``signoff run signoff/bauxite_ltm_commit_eco.toml --record`` on the layout
of ``make commit-eco``, with the files of commit a93082e, wrote the
configuration's 19 rows of ``runs/signoff.csv`` (committed in 0963bda):

::

   PASS  frozen       8 of 8 items passed, 428 s
   PASS  mutants      2 of 2 items passed, 625 s
   PASS  drc          3 of 3 items passed, 1761 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bauxite_ltm_commit_eco: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (commit 1d135a4)
     - Release 1.3 (commit a93082e)
   * - setup, worst of every mode at the slow corner
     - +0.886 ns
     - +0.886 ns
   * - hold, worst of every mode at the fast corner
     - +0.0614 ns
     - +0.0614 ns
   * - power, refresh window at the fast corner, macros counted
     - 59.14 mW
     - 59.14 mW
   * - static drop
     - 0.638%
     - 0.638%
   * - clock latency, skew, largest clock slew
     - 1.86 ns, 0.28 ns, 84 ps
     - 1.86 ns, 0.28 ns, 84 ps
   * - placed cells, cell area
     - 45,076, 856,751 um2
     - 45,161, 857,491 um2
   * - refresh cycles at LANES 3 (workload run)
     - 11,072
     - 11,073 (the case now commits tables during that refresh)
   * - mutants, main and control draw
     - 26 of 30, 17 of 20
     - 26 of 30, 18 of 20
   * - lines and branches
     - 99.727%, 99.154%
     - 99.727%, 99.323%

The bench's window figures moved with the workload case (the streaming
window now starts at 11,172 ns, after the TONE tables are committed), so the
earlier releases' configurations would fail their record items with this
commit's bench, besides the commit run; ``signoff/pending`` lists both.

Runs from a clean checkout
--------------------------

Each run cloned the repository into a new folder and linked ``build/`` to a
build folder of its own.

.. list-table::
   :header-rows: 1

   * - Commit
     - Command
     - Verdict
     - Time
   * - 0963bda, into an empty build folder
     - ``make signoff SIGNOFF_ARGS=--release``
     - the build stopped at the views: the views' extraction reads the patched RTL's design description, which no target of the build wrote
     - 30 min 36 s
   * - 3cd5d1a (``make commit-eco`` writes the design description), in the build folder of the run above
     - ``make signoff SIGNOFF_ARGS=--release``
     - SIGNOFF PASS with the release bars (31 passed: frozen 8 of 8, goals 8 of 8, record 21 of 21 within 2%); steps 23 passed, 1 failed
     - 63 min 52 s (build 9 min, sign-off 29.9 min, own checks 24.9 min)
   * - 541bcc7, in the same build folder
     - ``make route-overflow-1v2 route-overflow``
     - passed: release 1.2 has 2 tracks over the adjusted capacity, release 1.3 none
     - 8 s
   * - 0963bda
     - ``.ci/run`` with ``HOME`` an empty folder, on 7 cores beside the release run
     - 9 passed, 0 failed
     - 11 min 18 s
   * - 9f71e1a
     - ``.ci/run`` with ``HOME`` an empty folder, on 7 cores beside the release run
     - 9 passed, 0 failed
     - 8 min 35 s
   * - 58b5ec5
     - ``.ci/run`` with ``HOME`` an empty folder
     - 9 passed, 0 failed
     - 7 min 10 s

The first run rebuilt releases 1.0, 1.1 and 1.2 from empty and compared each
with its record before the next ECO started from it, and the ECO of release
1.3 came out with the DEF and netlist of the record run, byte for byte
(sha256 1bee2caa... and d321eaed..., now in ``eco/release_1v3.sha256``). The
second run found those builds unchanged by their content digests, ran the
ECO again from the patched RTL's new copy, and reached the same DEF.

::

   (cd .../bauxite_ltm/slew_eco && sha256sum --check --strict .../eco/release_1v2.sha256)
   6_final.def: OK
   6_final.v: OK
   [INFO FLW-0966] 83 cells added, and u_pixel_in.px_in_ready$_DFF_PN0_/D moves from u_pixel_in._0876_ to commit_eco_net_0.
   SIGNOFF PASS bauxite_ltm_commit_eco: 31 passed; not applicable: lock, levels, faults
   PASS sign-off (1792 s)
   FAIL global route overflow of releases 1.2 and 1.3 routed afresh (5 s)
   23 passed, 1 failed in 3829 s

The failed step named release 1.3's layout folder in ``tools/slew_eco.mk``,
which make reads before ``tools/commit_eco.mk`` defines that folder, so its
prerequisite was ``/6_final.gds``. The rule now stands in
``tools/commit_eco.mk``, and the two routes passed alone in the same build
folder:

::

   Total          2888632        655955           22.71%             2 /  0 /  2    (release 1.2)
   Total          2888632        656692           22.73%             0 /  0 /  0    (release 1.3)
   [INFO GRT-9011] Tightest area (1555.2, 216.0) (1584.0, 244.8) um: 107% of what detailed routing can fill

Own checks of the second run, on release 1.3's layout and its sign-off files:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equivalence of the final netlist with the patched RTL
     - equivalent
   * - scan shift through every chain, routed netlist
     - 8 chains of 1,083, 1,082 and 158 flops shift their lengths
   * - four-state reset, routed netlist
     - no control output unknown, 1,458 edges
   * - memory BIST, routed netlist, with stuck bits
     - every macro passes in 25,607 cycles; GRID5's and LINE0's stuck bits reported alone
   * - supply current of every wire and via at 1.25 times the power
     - worst 63.6% of the derated limit (Metal5 at the VDD tap at x = 3,460 um)
   * - taps
     - busiest 12.9 mA, 53.6% of its TopVia2 array's derated limit
   * - clock trunk
     - 0.039 mA against 0.24 mA
   * - utilization
     - 54.33%
   * - hand-off SDCs read alone
     - within 1.2 ps of sign-off's slack in every mode and corner
   * - scan capture timing
     - +1.145 ns setup, +0.061 ns hold
   * - path classes
     - as release 1.2's but the pixel input class, whose worst path now ends at the ECO's ``px_in_ready`` register (+0.939 ns, release 1.2 +1.098 ns to ``phase_count[3]``), and macro write +4.020 ns
   * - masks changed against release 1.2
     - 12 (Activ, GatPoly, Cont and Metal1 to Metal5 with their vias), none of the grid's top layers
   * - streaming window
     - 30.44 mW as the power step sees it, 31.6 mW with the macros counted

Not run: the kit's extra DRC decks and its density rules, as in every
release.
