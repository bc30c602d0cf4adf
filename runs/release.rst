Release 1.0
===========

Release 1.0 of ``bauxite_ltm`` is commit 2b82375. It is the layout of
run record "Supply grid at peak power", rebuilt from a clean checkout: every
stage from synthesis to the hand-off views ran into an empty build folder,
the whole sign-off with its release bars ran on the result, and every own
check of the project ran after it. Later commits change only documents and
run records.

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
   * - 4039be1
     - ``make signoff``
     - SIGNOFF PASS from the sign-off command; the steps failed (15 passed,
       1 failed), see below
     - 61 min (build 16.7 min, sign-off 38 min)
   * - 2b82375
     - ``make signoff SIGNOFF_ARGS=--release``
     - SIGNOFF PASS with the release bars; steps 16 passed, 0 failed
     - 55 min 34 s (build 15.9 min, sign-off 34.5 min)
   * - a432c4a
     - ``.ci/run`` with ``HOME`` an empty folder
     - 7 passed, 0 failed
     - 8 min 55 s

The first run failed one step of its own making. Its sign-off step ran
``signoff run signoff/bauxite_ltm.toml``, which ended with::

   SIGNOFF PASS bauxite_ltm: 30 passed; not applicable: lock, frozen, levels, faults

but the step compared that whole line with the bare words ``SIGNOFF PASS``
and so failed it. The step now reads the line by its prefix and also
requires the command's exit status 0 (commit 2b82375). Every other step
passed, and every sign-off figure equalled the recorded run's
(``record`` passed, 21 of 21 items): setup +0.608 ns, hold +0.051 ns,
59.05 mW, 0.639% drop, 54.03% utilization and 4.51 m of wire. The netlist of
the eco stage had the same checksum (md5 cff164dd) as the one that the run
record "Supply grid at peak power" signed off, and the views rebuilt equal
to the committed ones (``rebuilt``, 10 of 10 items).

The second run passed ``--release`` to the sign-off step, so the one run is
both ``make signoff`` and ``signoff run signoff/bauxite_ltm.toml --release``
on the same clean build:

::

   PASS build (954 s)
   SIGNOFF PASS bauxite_ltm: 30 passed; not applicable: lock, frozen, levels, faults
   PASS sign-off (2069 s)
   PASS equivalence of the final netlist with the RTL (16 s)
   PASS scan shift through every chain of the routed netlist (7 s)
   PASS scan shift on spoiled chains (7 s)
   PASS four-state reset on the routed netlist (2 s)
   PASS four-state reset on a spoiled RTL (1 s)
   PASS memory BIST on the routed netlist (5 s)
   PASS memory BIST with injected faults (8 s)
   PASS supply current of every power wire and via (33 s)
   PASS clock trunk current (7 s)
   PASS macro power from access counts (6 s)
   PASS utilization (2 s)
   PASS floorplan and scan targets on the routed layout (18 s)
   PASS abstract against the routed layout (5 s)
   PASS floorplan and scan targets on the placed layout, and on a spoiled one (8 s)
   PASS own checks on spoiled inputs (185 s)
   16 passed, 0 failed in 3333 s
   SIGNOFF STEPS PASSED

The sign-off's report gives ``release: true`` and notes that the kit's extra
rules were not run in a release of over 10,000 cells. It read the same eco
DEF (sha256 7e1b0d8c) as the recorded run, every figure lay within its 2%
(``record``, 21 of 21 items), and the committed views equalled the rebuilt
ones (``rebuilt``, 10 of 10 items).

What the release holds
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - layout (``build/route``, eco variant) and its GDS
     - signed off by the release run above
   * - hand-off views
     - ``views/bauxite_ltm.lef`` and the nine timing models committed, equal
       to the rebuilt ones; GDS, netlists, SPEF and mode constraints built by
       ``make views``
   * - own checks
     - equivalence of the final netlist, scan shift, four-state reset,
       memory BIST with faults, supply and trunk current, macro power,
       utilization, floorplan targets, abstract, and each on its spoiled input
   * - documents
     - integration notes, power-integrity report, specification, physical
       design, design review

Open at the release
-------------------

- The global route of the layout flow leaves 2 tracks of overflow on Metal5
  in two gcells; the detailed router closes them with no violation (run
  record "Supply grid at peak power").
- The kit's extra DRC decks and its density rules were not run; the release
  leaves the extra decks out above 10,000 cells.
- The macros' power is partly an estimate: sign-off's power step counts a
  third of the SRAMs' reads, and the counted figure added in ``[power]``
  rests on the kit's -55 C fast SRAM view.
- Sign-off's rtl check rests 362 of 26,106 compare points on 20,000 random
  cycles rather than a proof.
- The lock check had nothing to compare in a clone outside the project's
  own folder (not applicable).
