Release 1.3 COMMIT ECO
======================

Release 1.3 is a functional ECO on the routed database of release 1.2. It
changes the next state of one register, ``u_pixel_in.px_in_ready``, and
nothing else. Release 1.2's RTL, flow scripts and constraints are as they
were, and ``make`` rebuilds its database and compares its DEF and netlist
with ``eco/release_1v2.sha256`` before the ECO starts from it.

Fault
-----

When the frame controller leaves CLEAR for WAIT_SOF (after a core reset or
after BIST) while a COMMIT is pending, ``px_in_ready`` rose for one cycle.
A ``px_in_sof`` pixel offered in that cycle was accepted ahead of the
COMMIT, and the first frame was taken at the old size and tables. The
specification (section Frame control) has ``px_in_ready`` high in WAIT_SOF
only while no COMMIT waits. The RTL raised it whenever the next state was
WAIT_SOF or STREAM in the idle phase.

Patch
-----

``eco/commit_eco.patch`` changes one line of ``rtl/ltm_pixel_in.sv``:

::

   -  assign ready_next = ((state_next == WAIT_SOF) | (state_next == STREAM)) & (phase_next == PHASE_IDLE);
   +  assign ready_next = (((state_next == WAIT_SOF) & ~commit_pending) | (state_next == STREAM)) & (phase_next == PHASE_IDLE);

``make commit-eco-rtl`` copies the RTL to ``build/commit_eco/rtl``, applies
the patch there and writes ``build/commit_eco/design.json``, the design
description with the copy's paths, which release 1.3's sign-off reads. All
twelve testbench runs pass on the patched RTL at 8.474 ns (sign-off's bench
check below). The directed case that fails on the released RTL is not part
of this record.

Changed cone
------------

``make commit-eco-synth`` synthesizes the copy with the release's script and
lane count (3). The resynthesis is not local: the cells of every unit move
(33,898 cells before, 34,041 after, of them ``u_pixel_path`` 11,067 and
11,189, ``u_regs`` 4,619 and 4,611), although only one register's next state
changed. The released RTL through the same script gives the released netlist
byte for byte, so the differences come from the patch. The ECO therefore
takes only the changed cone, and every other register keeps the logic of
release 1.2.

The cone is the fan-in of the data pin of ``px_in_ready`` in the new
netlist, cut where the database has the same signal under a register's name:
at register outputs, at ports, and at the data pins of registers whose next
state the patch leaves as it was (``state[2]`` and ``state[4]``, ``phase[2]``
and ``phase[3]``, ``frame_end``, ``status_level[1]`` to ``[3]``). It holds 83
cells (77 of ``u_pixel_in``, 2 inverters of ``u_pixel_path`` and the 4
buffers and inverters of ``bist_en``) and reads 33 nets of release 1.2:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - ``inv_1``, ``inv_4``
     - 16, 1
   * - ``nor2_1``, ``nor2b_1``, ``nor3_1``, ``nor4_1``
     - 10, 5, 3, 1
   * - ``nand2_1``, ``nand2b_1``, ``nand3_1``, ``nand3b_1``, ``nand4_1``
     - 8, 3, 9, 1, 3
   * - ``o21ai_1``, ``a21oi_1``, ``a221oi_1``
     - 7, 4, 3
   * - ``and2_1``, ``and4_1``, ``or2_1``, ``or3_1``, ``buf_1``
     - 2, 1, 3, 1, 2

The same cut in the released netlist holds 58 cells, and in release 1.2's
layout, whose repair rounds restructured it, 8 cells, 3 of which feed only
``px_in_ready``.

ECO steps
---------

``make commit-eco`` runs ``eco/commit_eco.tcl`` on release 1.2's database as
the flow variant ``commit_eco``, with sign-off's own extraction of release
1.2 at the slow and fast corners (``signoff run --only parasitics``, checked
to have read release 1.2's DEF):

- The script reads the new netlist, finds the cone as above and maps each of
  its 33 inputs to a net of the database by register or port name. A port is
  taken after its input buffer, and a data pin back through buffers and
  delay cells to its gate.
- It creates the 83 cells under new names (``commit_eco_cell_0`` to ``82``)
  with 83 new nets, moves the register's data pin to the copy's output and
  removes the cells of the old cone that drive nothing then, with their
  nets.
- Five nets of the database would drive 9 to 13 pins with the copy's loads.
  A ``sg13g2_buf_2`` takes the copy's loads on each.
- The new cells start at the centre of the database cells that they connect
  and are legalized with every other cell locked.
- Each new cell on the worst setup path into the data pin takes the gate's
  double drive where the library has one. The hold slack of the data pin is
  checked against the margin of 0.06 ns.
- The nets whose pins changed are routed again (incremental global route,
  detailed route), the antenna check runs with repair rounds if it finds
  anything, fill is placed again, and the flow's own final reports, netlist
  and GDS merge follow.

::

   [INFO FLW-0963] The changed cone holds 83 cells and reads 33 nets of the database.
   [INFO FLW-0966] 83 cells added, and u_pixel_in.px_in_ready$_DFF_PN0_/D moves from u_pixel_in._0876_ to commit_eco_net_0.
   [INFO FLW-0967] 3 cells of the old cone drive nothing and are removed: remap15367 (sg13g2_and2_1), remap15366 (sg13g2_nor4_1), u_pixel_in._1783_ (sg13g2_o21ai_1).
   [INFO FLW-0973] u_pixel_in._0001_ would drive 13 pins, and a buffer takes the copy's 6.
   [INFO FLW-0974] Round 0: setup slack 0.263 ns before, 5 cells of the path take a stronger drive.
   [INFO FLW-0974] Round 1: setup slack 0.664 ns before, 0 cells of the path take a stronger drive.
   [INFO FLW-0975] 5 new cells take a stronger drive: commit_eco_cell_64, commit_eco_cell_51, commit_eco_cell_29, commit_eco_cell_14, commit_eco_cell_0.
   [INFO FLW-0970] 125 nets are routed again.

The five sized cells are ``nor4_2``, ``a21oi_2``, two ``nand2_2`` and
``nor2b_2``. The slack figures of the script are its own estimate of the new
nets from placement. The hold slack of the data pin was 0.39 ns there, so
no delay cell was added. The detailed route ended with 0 violations, and
the antenna check found 0 net and 0 pin violations, so no repair round ran
and no diode was added. The ECO takes under a minute on 4 threads.

Trials
~~~~~~

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Change for the next
   * - the copy hung on the port nets
     - setup -0.39 ns in the script's estimate, through 1.7 mm of the ``px_in_valid`` port net from its pin
     - ports taken after their input buffer
   * - no fanout buffers, no sizing
     - Sign-off's electrical check failed with 5 pins over the fanout limit of 8 (``phase[0]`` 13, ``phase[1]`` to ``[3]`` 10, one gate 9). Setup was +0.686 ns at ``px_in_ready``, the worst of the layout (release 1.2: +0.886 ns elsewhere).
     - a buffer for the copy's loads on each such net
   * - fanout buffers, no sizing
     - All ten layout checks passed. Setup was +0.545 ns at ``px_in_ready``, from ``px_in_valid`` through eight gates of the smallest drive, the last a ``nor4_1`` with 0.55 ns of slew.
     - the sizing step
   * - the resizer's setup repair with every other cell held
     - no gain on the path, and it inserted 2 hold buffers at other endpoints
     - replaced by the explicit sizing step of the committed script

Before and after
----------------

.. list-table:: Sign-off figures (``--only`` runs of release 1.3, release 1.2's whole run)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup, worst of all modes (slow)
     - +0.886 ns
     - +0.886 ns (the same filter engine path)
   * - setup at ``px_in_ready`` (func, slow)
     - +1.330 ns
     - +0.939 ns
   * - hold, worst of all modes (fast)
     - +0.0614 ns
     - +0.0614 ns (the same path)
   * - hold at ``px_in_ready`` (func, fast)
     - +0.426 ns
     - +0.364 ns
   * - placed instances
     - 45,076
     - 45,161
   * - cell area
     - 856,751 um2
     - 857,491 um2
   * - wire length
     - 4.775 m
     - 4.781 m
   * - largest data slew (slow)
     - 0.961 ns
     - 0.961 ns (the same net)

Frozen table and goals
----------------------

``signoff/bauxite_ltm_commit_eco.toml`` is release 1.2's configuration with
the patched design description, the new synthesis as ``files.synth`` and
the ``commit_eco`` variant's layout. Its ``[frozen]`` start is release 1.2's
DEF. It keeps ports, pins, pin order and outline, and holds TopMetal1,
TopVia1, TopMetal2 and TopVia2. The logic is left out, because one
register's next state changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Reason
     - Measured
   * - cells_added
     - 95
     - the cone's 83 cells, 5 fanout buffers, a hold delay cell and 6 antenna diodes
     - 88 (83 copied, 5 buffers)
   * - cells_removed
     - 8
     - the old cone in release 1.2's layout
     - 3
   * - cells_resized
     - 0
     - no cell of release 1.2 is sized
     - 0
   * - cells_moved
     - 0
     - every cell of release 1.2 is locked
     - 0

nets_rerouted is 153.

Equivalence
-----------

``make equivalence-commit-eco`` proves the ECO's final netlist equal to the
patched RTL with the job of ``equivalence-final`` (71 s on 2 threads):

::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free
   (not paired one to one), assuming inputs held at constants: scan_en=0; ...

``make equivalence-commit-eco-bad`` runs the same job with the released RTL
as the reference. It does not pass, but it ends without an answer rather
than with a trace (exit 2 after 21 minutes on 2 threads). The two designs
differ only when a COMMIT waits as the grid clear ends, more than 1,020
cycles after reset, which the checker's search from reset does not reach in
its budget. Its diagnosis names the data of ``px_in_ready`` as the one point
that differs and cells of the copied cone as the suspects, and the target
checks both:

::

   diagnosis: points that differ, with registers paired by name or behaviour (1): _5633_[0]:data
   diagnosis: suspect: commit_eco_cell_36 (sg13g2_inv_1) net commit_eco_net_36, should be 1; a change here can mend all
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1277 s; ...

Sign-off's equiv check (the final netlist against the patched synthesis)
and rtl check (against the patched RTL) pass. As for release 1.2, the rtl
check rests 362 of 26,106 compare points on random runs (release 1.2: 364).

Sign-off runs
-------------

Sign-off ran in three ``--only`` runs of release 1.3's configuration on the
layout above (DEF sha256 1bee2caa..., netlist d321eaed...). A second run of
``make commit-eco`` from the same files gave both files again byte for byte.
Its GDS differed from the first run's, and the cause was not traced.

.. list-table::
   :header-rows: 1

   * - Checks
     - Verdict
     - Time
   * - parasitics, slack, electrical, clocks, sdc, constrained, routing, antenna, placement, grid
     - PARTIAL. All 10 passed.
     - 26 min (2 cores)
   * - design, bench, coverage, gatesim, equiv, rtl, frozen, goals
     - FAIL. The other 7 checks passed, and goals errs on ``die_area_um2``, which only the placement check measures.
     - 19 min (2 cores)
   * - placement, frozen, goals
     - FAIL. Placement and frozen passed, and goals errs on the two bench figures, which only the bench check measures.
     - 4 min (2 cores)

Between the two runs with goals every goal item passed. Not run here: the
whole sign-off (lock, mutants, size, structure, crossings, macros, power,
ir, drc, lvs, corners, exceptions, rebuilt, levels, faults, record), the
hand-off views of release 1.3 (``[[rebuilt]]`` still compares release 1.2's
committed views), and the project's own checks on the new layout (routed
scan shift, four-state reset, memory BIST on the routed netlist, path
classes, mask changes, fresh global route). No directed case for the fault
was run here.
