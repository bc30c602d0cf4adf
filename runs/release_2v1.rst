Release 2.1
===========

Release 2.1 of ``bauxite_ltm`` is the 135 MHz grade with the changes of the
Bauxite-LTM 135 MHz grade power plan (release 2.1): release 1.3's patched RTL
with five further patches (``eco/2v1_*.patch``, applied in the plan's
order), laid out afresh from synthesis by the grade's rules in
``build/v21`` (``tools/v21.mk``), with release 2.0's clock, outline, pins and
top supply layers, and the testbench and its cases as they were. Its
sign-off configuration is ``signoff/bauxite_ltm_2v1.toml``: the locked limits,
the grade's period goal, a goal of at most 65.5 mW on the refresh window's
power, [frozen] against release 1.3's layout, and release 2.1's views.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Change
     - What
     - Checked by
   * - R1
     - a clock gate for the BIST controller (all but its three pin samples) and one for each collar, open while a register can change
     - every register keeps its value: proven equal to release 1.3's RTL (``make v21-exact-equivalence``), and the proof finds a difference on a collar gate without its select bit (at grid bank 3's BIST write enable); assertions: each gate closed at rest, open while selected or cleared, no operation both writes and reads
   * - R2
     - a clock gate for the grid clear's counter
     - proven with R1; the proof finds a difference on a gate without ``clear_start`` (at grid bank 3's write enable)
   * - R3
     - the pixel path's RGB delay line as a queue of 13 slots, written as a pixel enters stage 0 and read as it enters stage 13
     - the plan's argument; an assertion ties the pointers to the stage valid bits and one holds the slot gates to pixels entering stage 0; the locked bench compares every output pixel
   * - R4
     - a clock gate for the crossbar's read return pipeline
     - the plan's argument; an assertion holds the gate closed with no read in flight
   * - R5
     - the input register loads only an accepted pixel
     - the plan's argument; an assertion on its load enable; the frame time-out bench on release 2.1's RTL (``make v21-frame-timeout``: both cases as release 2.0's)
   * - tree hook
     - an offset's last buffer comes off when it takes more than the register's paths out can give; only setup paths into data pins ask for offsets
     - ``make grade-tree-check`` on release 2.1; release 2.0 rebuilt byte for byte with the changed hook (``make release-2.0-check``: DEF and netlist OK)
   * - slew ECO
     - a last repair of the data nets over 1.0 ns on the routed layout, with sign-off's extraction (``eco/2v1_slew.tcl``, variant ``eco_slew``)
     - sign-off's electrical check

Each new gate's enable held open in an RTL copy of its own fails the bench's
RTL runs on that gate's assertion (``make v21-gate-assertions-bad``: 6 of 6),
since an open gate alone changes no output.

Three things in the flow were met on the way and fixed:

- The first tree (with the plan's tree settings L1) built three capture
  offsets of 0.240 to 0.246 ns where the registers' paths out allowed 0.171
  to 0.200 ns; ``make grade-tree-check`` failed them. The hook's loop adds a
  buffer while the offset is short of its aim, and its last buffer can
  overshoot. It now takes that buffer off again.
- The second tree asked for offsets on 995 registers with 1,570 buffers on
  their clock pins (release 2.0's: 33). The layout constraints time
  ``scan_mode`` at the core clock, and its path through the core reset's
  multiplexer and buffer chain to the registers' reset pins missed recovery
  by up to 0.17 ns; sign-off's modes hold ``scan_mode`` by case analysis and
  do not time that path. Only setup paths into data pins now ask for an
  offset (``GRADE_OFFSET_PINS=D``): 11 registers asked and 8 were offset.
- Release 2.0's tree has 13 of its 33 offsets above the hook's own limit of
  0.45 ns, up to 0.527 ns, which no check read (the speed grade plan and
  run record "Release 2.0" give offsets of 0.12 to 0.53 ns). Trimming them
  would change release 2.0, so the limit is enforced for release 2.1 alone
  (``GRADE_OFFSET_STRICT``). Each of release 2.0's offsets stays within its
  register's paths out less 0.15 ns.

The tree settings L1
--------------------

Release 2.1 was laid out twice from the same placement, with and without
the plan's leaf drivers and slew aim (``make v21-l1`` builds the first),
and each layout's three windows were measured by sign-off's power step:

.. list-table::
   :header-rows: 1

   * - Window (mW)
     - with L1
     - without L1
     - L1's change
   * - refresh, macros counted
     - 63.96
     - 64.15
     - -0.19
   * - streaming
     - 25.30
     - 25.45
     - -0.14
   * - idle
     - 6.35
     - 6.15
     - +0.20

The plan keeps L1 only if all three fall, so release 2.1 keeps release 2.0's
tree settings. The plan's estimate of L1 (-0.8, -1.1, -0.5 mW) came from the
tree step's clock network alone; the slower edges raise the registers' clock
pin energy, which it left out (finding W6).

Power
-----

Sign-off's power step on release 2.1's final layout (variant ``eco_slew``)
with its extraction at fast_1p32V_m40C, in the three windows of run record
"Power breakdown of release 2.0", by the same commands on ``build/v21``
(``make v21`` with ``grade-macro-power``, ``grade-own-checks
GRADE_TARGETS=stream-window``, ``grade-idle-window``, ``grade-power-breakdown``
and ``power-bounds``):

::

   refresh  figures: power_mw=38.028   (macros as the power step sees them; additions 3.26 and 0.02 mW measured again)
   stream   figures: power_mw=25.447
   idle     figures: power_mw=6.1539
   streaming window: 25.447 mW, bound 29.0 mW: pass
   idle window: 6.154 mW, bound 8.0 mW: pass

.. list-table::
   :header-rows: 1

   * - Window
     - Release 2.0
     - Plan's estimate
     - Target
     - Release 2.1
     - Change
   * - refresh, macros counted (the configured window)
     - 66.99 mW
     - 64.0 mW
     - at most 65.5 mW (goal on ``power_mw``)
     - 64.15 mW
     - -2.84 mW (-4.2%)
   * - streaming
     - 33.54 mW
     - 26.2 mW
     - at most 29.0 mW (requirement 30.19 mW)
     - 25.45 mW
     - -8.09 mW (-24.1%)
   * - idle
     - 10.45 mW
     - 6.8 mW
     - at most 8.0 mW
     - 6.15 mW
     - -4.30 mW (-41.1%)

The macros' additions measured on release 2.1's layout equal the
configuration's (``make v21 V21_TARGETS=grade-macro-power``: 3.26 and
0.02 mW). By change, read from the units of the breakdown (the stage gates'
subtrees belong to the pixel path's stages, and the shared tree levels to no
change alone):

.. list-table::
   :header-rows: 1

   * - Change
     - Units
     - Refresh (mW)
     - Streaming (mW)
     - Idle (mW)
     - Plan (refresh, streaming, idle)
   * - R1
     - BIST collars and controller
     - -2.18
     - -2.17
     - -2.17
     - -2.15 each
   * - R3
     - pixel path: stages and control
     - -0.01
     - -4.79
     - -0.01
     - +0.05, -3.50, +0.05
   * - R2, R4
     - bank crossbar
     - +0.21
     - -0.48
     - -0.57
     - -0.08, -0.58, -0.58
   * - R5
     - input stage
     - -0.05
     - -0.01
     - -0.71
     - 0, 0, -0.50
   * - all
     - clock tree, shared levels
     - -0.84
     - -0.84
     - -0.84
     - not estimated
   * - all
     - clock gates' own power
     - +0.06
     - +0.06
     - +0.05
     - within each change

Each window is the power step's own figure; the group and unit split is
``scripts/power_breakdown.py``'s, with the register clock pins at the same
52.1 fJ a cycle (an estimate, run record "Power breakdown of release 2.0").
In the refresh window the crossbar draws 0.21 mW more: its read return gate
is open through nearly every cycle of the refresh, and the clear counter's
and the return pipeline's new gates add their own clock pins and a subtree
each. By group and by unit (generated by ``make power-tables
POWER_TABLES_FOLDERS="build/grade/breakdown build/v21/breakdown"``):

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - group
     - refresh, 2.0
     - refresh, 2.1
     - refresh, change
     - streaming, 2.0
     - streaming, 2.1
     - streaming, change
     - idle, 2.0
     - idle, 2.1
     - idle, change
   * - clock tree buffers and nets
     - 8.220
     - 7.297
     - -0.923
     - 11.593
     - 8.263
     - -3.329
     - 5.383
     - 3.818
     - -1.564
   * - clock gates and gated nets
     - 0.514
     - 0.575
     - +0.061
     - 0.505
     - 0.567
     - +0.062
     - 0.375
     - 0.428
     - +0.052
   * - register clock pins
     - 11.146
     - 9.190
     - -1.955
     - 14.368
     - 9.188
     - -5.179
     - 4.638
     - 1.851
     - -2.787
   * - register internal and data
     - 0.822
     - 0.822
     - -0.000
     - 3.155
     - 3.110
     - -0.045
     - 0.017
     - 0.017
     - +0.000
   * - combinational logic
     - 1.635
     - 1.610
     - -0.026
     - 3.695
     - 4.095
     - +0.400
     - 0.007
     - 0.007
     - -0.000
   * - SRAM macros
     - 44.621
     - 44.621
     - -0.000
     - 0.189
     - 0.189
     - +0.000
     - 0.000
     - 0.000
     - +0.000
   * - leakage
     - 0.033
     - 0.033
     - -0.000
     - 0.033
     - 0.033
     - -0.000
     - 0.033
     - 0.033
     - -0.000
   * - total
     - 66.991
     - 64.148
     - -2.843
     - 33.538
     - 25.447
     - -8.091
     - 10.453
     - 6.154
     - -4.299

.. list-table:: Power by unit (mW), each unit's clock tree, gates' own power in the row of the gates
   :header-rows: 1

   * - unit
     - refresh, 2.0
     - refresh, 2.1
     - refresh, change
     - streaming, 2.0
     - streaming, 2.1
     - streaming, change
     - idle, 2.0
     - idle, 2.1
     - idle, change
   * - SRAM macros
     - 44.675
     - 44.630
     - -0.045
     - 0.200
     - 0.198
     - -0.002
     - 0.008
     - 0.008
     - -0.000
   * - pixel path: stages and control
     - 0.347
     - 0.342
     - -0.005
     - 13.468
     - 8.676
     - -4.792
     - 0.347
     - 0.341
     - -0.006
   * - bank crossbar
     - 4.702
     - 4.911
     - +0.209
     - 0.858
     - 0.379
     - -0.479
     - 0.798
     - 0.231
     - -0.567
   * - filter engine, ports and control
     - 4.426
     - 4.491
     - +0.065
     - 0.016
     - 0.035
     - +0.019
     - 0.016
     - 0.035
     - +0.019
   * - input stage
     - 0.341
     - 0.290
     - -0.051
     - 3.863
     - 3.849
     - -0.014
     - 0.997
     - 0.288
     - -0.709
   * - clock tree, shared levels
     - 3.725
     - 2.884
     - -0.841
     - 3.725
     - 2.884
     - -0.841
     - 3.725
     - 2.884
     - -0.841
   * - pixel path: divider
     - 0.000
     - 0.001
     - +0.001
     - 1.969
     - 1.946
     - -0.023
     - 0.000
     - 0.000
     - -0.000
   * - output stage
     - 0.163
     - 0.150
     - -0.013
     - 1.862
     - 1.862
     - -0.000
     - 0.163
     - 0.149
     - -0.014
   * - BIST collars
     - 1.769
     - 0.021
     - -1.748
     - 1.760
     - 0.015
     - -1.746
     - 1.760
     - 0.014
     - -1.746
   * - SRAM wrappers
     - 1.364
     - 1.414
     - +0.050
     - 0.186
     - 0.200
     - +0.014
     - 0.072
     - 0.103
     - +0.031
   * - grid builder
     - 0.861
     - 0.712
     - -0.150
     - 1.319
     - 1.403
     - +0.085
     - 0.853
     - 0.703
     - -0.151
   * - filter engine lane 2
     - 0.870
     - 0.782
     - -0.089
     - 0.014
     - 0.000
     - -0.014
     - 0.014
     - 0.000
     - -0.014
   * - scale
     - 0.000
     - 0.000
     - -0.000
     - 0.869
     - 0.868
     - -0.001
     - 0.000
     - 0.000
     - -0.000
   * - filter engine lane 1
     - 0.820
     - 0.841
     - +0.022
     - 0.000
     - 0.000
     - +0.000
     - 0.000
     - 0.000
     - -0.000
   * - filter engine lane 0
     - 0.777
     - 0.812
     - +0.035
     - 0.003
     - 0.000
     - -0.003
     - 0.003
     - 0.000
     - -0.003
   * - pixel path: interpolation
     - 0.064
     - 0.068
     - +0.004
     - 0.617
     - 0.614
     - -0.003
     - 0.064
     - 0.064
     - +0.000
   * - clock gates
     - 0.514
     - 0.575
     - +0.061
     - 0.506
     - 0.567
     - +0.062
     - 0.376
     - 0.428
     - +0.052
   * - detail gain unit
     - 0.001
     - 0.000
     - -0.001
     - 0.487
     - 0.515
     - +0.028
     - 0.000
     - 0.000
     - +0.000
   * - registers and tables
     - 0.420
     - 0.466
     - +0.045
     - 0.444
     - 0.476
     - +0.032
     - 0.418
     - 0.462
     - +0.044
   * - BIST controller
     - 0.454
     - 0.021
     - -0.432
     - 0.451
     - 0.024
     - -0.426
     - 0.449
     - 0.021
     - -0.428
   * - gamma gain unit
     - 0.004
     - 0.000
     - -0.003
     - 0.422
     - 0.414
     - -0.009
     - 0.000
     - 0.000
     - -0.000
   * - register bus
     - 0.366
     - 0.407
     - +0.040
     - 0.366
     - 0.407
     - +0.040
     - 0.367
     - 0.408
     - +0.041
   * - top level: port buffers and ties
     - 0.306
     - 0.315
     - +0.009
     - 0.112
     - 0.099
     - -0.012
     - 0.001
     - 0.001
     - -0.000
   * - core reset synchronizer
     - 0.021
     - 0.014
     - -0.007
     - 0.021
     - 0.014
     - -0.007
     - 0.021
     - 0.014
     - -0.007

.. list-table:: Registers behind a clock gate, by unit
   :header-rows: 1

   * - unit
     - 2.0
     - 2.1
   * - pixel path: stages and control
     - 617 of 657
     - 643 of 683
   * - bank crossbar
     - 848 of 936
     - 920 of 936
   * - filter engine, ports and control
     - 409 of 411
     - 409 of 411
   * - input stage
     - 243 of 279
     - 243 of 279
   * - pixel path: divider
     - 235 of 235
     - 235 of 235
   * - output stage
     - 418 of 434
     - 418 of 434
   * - BIST collars
     - 0 of 208
     - 208 of 208
   * - SRAM wrappers
     - 640 of 650
     - 640 of 650
   * - grid builder
     - 160 of 230
     - 160 of 230
   * - filter engine lane 2
     - 86 of 86
     - 86 of 86
   * - scale
     - 100 of 100
     - 100 of 100
   * - filter engine lane 1
     - 86 of 86
     - 86 of 86
   * - filter engine lane 0
     - 86 of 86
     - 86 of 86
   * - pixel path: interpolation
     - 173 of 182
     - 173 of 182
   * - detail gain unit
     - 61 of 61
     - 61 of 61
   * - registers and tables
     - 2786 of 2813
     - 2786 of 2813
   * - BIST controller
     - 0 of 60
     - 57 of 60
   * - gamma gain unit
     - 61 of 61
     - 61 of 61
   * - register bus
     - 72 of 158
     - 72 of 158
   * - core reset synchronizer
     - 0 of 2
     - 0 of 2

Each clock gate's duty in each window is in ``runs/power_gates_2v1.rpt``
(generated); the duty of the gates that release 2.0 had is unchanged.

Release 1.3's refresh share (59.05 mW) is not reached: the macros draw
44.62 mW of release 2.1's 64.15 mW, as in release 2.0, and the logic 19.53 mW
against 22.37 mW. The unpaired lane's single-cell column walks (12.7 mW of
access energy in the window) are the largest part left; the plan leaves them
to a later release, since taking both cells of a word in one walk changes the
refresh schedule.

Timing
------

Synthesis against 7.407 ns gave 32,834 cells (buffers and ties aside,
against release 2.0's 32,206) and 7,841 registers (7,815), 0.47% more area,
and the same netlist for the RTL with and without the assertions added
later (compared byte for byte). The placed layout has 54.0% utilization.
The tree hook offset 8 registers, by 0.115 to 0.216 ns (release 2.0: 33, by
0.12 to 0.53 ns), each macro leads its read data registers by 0.410 to
0.530 ns, and the 184 gated branches (158 in release 2.0) lie within the
0.148 ns bound (``make v21 V21_TARGETS=grade-tree-check`` on the tree of
``build/v21_l0``, whose layout is release 2.1's byte for byte).

Worst setup slack by path class at 7.407 ns, slow corner, over func, bist
and shift (``runs/2v1_path_classes_placed.rpt``, ``_tree.rpt`` and
``runs/2v1_path_classes.rpt``):

.. list-table::
   :header-rows: 1

   * - Class
     - 2.0 placed
     - 2.0 after tree
     - 2.0 sign-off
     - 2.1 placed
     - 2.1 after tree
     - 2.1 sign-off
   * - macro read
     - -0.121
     - +0.354
     - +0.461
     - +0.025
     - +0.647
     - +0.636
   * - macro write
     - +3.521
     - +2.572
     - +2.773
     - +3.902
     - +3.314
     - +3.469
   * - BIST compare
     - +3.941
     - +4.016
     - +3.605
     - +4.137
     - +3.976
     - +3.794
   * - lane recurrence
     - +1.088
     - +0.973
     - +1.126
     - +1.041
     - +0.981
     - +1.001
   * - lane control
     - +0.153
     - +0.216
     - +0.676
     - +0.660
     - +0.363
     - +0.537
   * - pixel input
     - +0.168
     - +0.229
     - +0.209
     - +0.422
     - +0.680
     - +0.586
   * - pixel input registers out
     - +0.496
     - +0.281
     - +0.620
     - +0.887
     - +0.690
     - +0.808
   * - pixel output
     - +2.256
     - +2.207
     - +2.428
     - +2.252
     - +2.100
     - +2.511
   * - register bus
     - +1.189
     - +1.119
     - +0.551
     - +1.403
     - +1.388
     - +1.167
   * - scan
     - +27.408
     - +27.670
     - +27.440
     - +27.871
     - +27.323
     - +27.324
   * - RGB queue
     -
     -
     -
     - +3.719
     - +3.687
     - +3.692
   * - other core logic
     - +0.364
     - +0.262
     - +0.473
     - +0.324
     - +0.433
     - +0.393

Every class keeps +0.15 ns after the tree, the plan's target. The pixel input
class, release 2.0's tightest, has 0.45 ns more after the tree and 0.38 ns
more at sign-off; the worst class at sign-off is other core logic, +0.393 ns
(release 2.0: +0.209 ns).

Sign-off
--------

The first whole sign-off with ``--record``, on the ECO stage's layout with the
files of commit fde6267 (its rows are release 2.1's in ``runs/signoff.csv``),
gave SIGNOFF FAIL, 28 passed:

::

   FAIL  electrical   25 of 28 items passed
         fail slew/func/slow_1p08V_125C: 5 pins over; worst rebuffer5293/A 1.046 ns (at most 1), u_grid_bank[7]._254_/A 1.044 ns (at most 1)
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 2 set aside)
   ERROR rebuilt      0 of 1 items passed
         error run: rebuilt.committed: there is no file views/2v1/*.lef
   PASS  goals        5 of 5 items passed
   SIGNOFF FAIL bauxite_ltm_2v1 (not signed off): 28 passed; failed: mutants, electrical, rebuilt; not applicable: levels, faults, record

Setup was +0.392 ns (release 2.0: +0.209), hold +0.0748 ns (+0.0538), the
refresh window 64.15 mW, the drop 0.702%, the port register skew 0.258 ns
(0.316) and the wire 4.48 m (4.51 m); frozen 8 of 8 against release 1.3.

The slew ECO (``make v21 V21_TARGETS=grade-slew``) buffered the two nets
behind the five pins (``repair_design``: 2 slew violations, 2 buffers), and
rerouted them with no DRC or antenna violation. ``signoff run
signoff/bauxite_ltm_2v1.toml --only parasitics,electrical,slack`` on its
layout then passed electrical (28 of 28) and slack (60 of 60), with setup
and hold unchanged (+0.392489 and +0.07483 ns, the record's figures). The
views of that layout (``views/2v1``) pass the rebuilt check (10 of 10).

Release 2.0's configuration, on release 2.0 rebuilt at this commit (its DEF
and netlist equal to ``eco/release_2v0.sha256``), still passes: ``signoff run
signoff/bauxite_ltm_grade.toml`` gave SIGNOFF PASS, 32 passed.

Mutants and coverage
--------------------

Coverage on release 2.1's RTL: lines 99.462% (release 2.0: 99.454%),
branches 99.160% (99.154%).

Sign-off draws its mutants from the RTL, so release 2.1's RTL gets another
draw than release 2.0's. The main draw caught 25 of 30 (83.3%, at least 85%)
and the control draw 17 of 20 (85%), against release 2.0's 26 of 30 and 18
of 20. The survivors:

- 2 (``weight_entry[5].active_value`` never reset) and 26 (``g_bank[0].req_q``
  never reset): registers that every run writes before it reads them.
- 14 and 17, and 105 and 107 in the control draw: release 2.0's survivors,
  with their arguments in run record "Mutants".
- 22 (``u_bist.bist_we`` stuck at 1): a BIST read then also writes the word
  that it expects to read. On a healthy macro and on the kit model's stuck
  bit the March still reads what it expects, so no BIST run of the locked
  bench sees it; a transition or coupling fault could.
- 111 in the control draw (a collar gate that ignores ``bist_clear``): the
  collar's fail bit is cleared only by a later run's start, and no run of the
  locked bench makes a second BIST run after a fault.

Two attempts did not raise the score. The draw itself is the first. For the
second, R1 gained two assertions that catch both new survivors in the RTL
runs (no BIST operation both writes and reads; a collar gate open while its
collar is selected or cleared); the bench's RTL runs pass with them, but
sign-off runs its mutants on a netlist without assertions, and the draw and
its verdicts came out the same (``signoff run ... --only
design,bench,coverage,mutants``).

The third attempt is a better test for survivor 2, the weight table's reset
bench (``tests/weight_reset``, ``make weight-reset``), which the
configuration names as an extra bench. The active tables' gate is open in
reset, so every reset with ``clk`` edges reloads the shadow's reset value.
The bench commits WEIGHT[5] as 0, pulses ``rst_n`` inside one high phase of
``clk`` with ``scan_mode`` high (scan mode bypasses the reset synchronizer),
and keeps ``scan_mode`` high through the grid clear. It then sends a whole
1920 x 1080 frame and 16 scaled lines. The reasoning of run record
"Mutants", that a frame with no COMMIT would show the stale weight, has a
gap: after the pulse the gamma and detail tables are at their reset, whose
gain is 64 everywhere, so a scaled frame leaves as it came whatever the grid
holds. The bench therefore commits a gamma table with a gain of 1.5 from
illumination 640 up during the building frame, which the copy after that
frame's refresh applies while the weights stay as they are. Its image makes
every link of the lighter cells take weight 5 (45 at reset), and with the
mutant those cells keep luma 640 and their centre pixels leave at 240 in
place of 160. ``make weight-reset`` passes on release 2.1's RTL in 2,117,865
cycles, and ``make weight-reset-bad`` fails the run on a copy with the
mutant made by hand, first at pixel (88, 0) of the scaled lines. The run
takes 60 to 80 s, over the 40 s that sign-off asks of all bench runs
together, because only a whole frame makes the grid valid.

With the extra bench, ``signoff run`` of the configuration with ``--only
design,bench,coverage,mutants`` caught 26 of 30 in the main draw (survivor
2 caught; 14, 17, 22 and 26 survive) and 17 of 20 in the control draw, and
passed both items (86.667% and 85%). Coverage stayed at 99.462% of lines
and 99.160% of branches.
Sign-off notes that the design's own bench alone catches 83.3% of the main
draw, which is what binds at a release, where extra benches do not count::

   PASS  mutants      2 of 2 items passed, 949 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release

By reasoning, no bench that sees only the top's ports can catch 22 or 111
with the macro models as locked: a BIST read that also writes the word it
expects leaves a healthy macro and a stuck bit reading the same, and the
models' only fault is chosen for a whole run, so no run can clear a fault
between two BIST runs. A watch on the macro pins would reach inside the
design, which a bench must not do. Survivor 26 only adds a read of one grid
word that no output uses. Under the release bars the main draw therefore
stays at 25 of 30 by the locked bench, and the control draw at 17 of 20
under release 2.0's 18. Both stand as open items of the release
(``signoff/pending``), so release 2.1 cannot pass the release bars.

Supply at 1.25 x
----------------

From the release run's sign-off (refresh window, 64.15 mW, fast corner) and
``make v21 V21_TARGETS=grade-own-checks`` with ``grid-em tap-currents
clock-trunk`` on it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 2.0
     - Release 2.1
   * - rail current at 1.0 x and 1.25 x
     - 44.7, 55.9 mA
     - 50.75, 63.4 mA
     - 48.60, 60.75 mA
   * - static drop at 1.0 x (VDD, VSS)
     - 0.605%, 0.638%
     - 0.695%, 0.691%
     - 0.636%, 0.702%
   * - static drop at 1.25 x (VDD, VSS)
     - 0.756%, 0.798%
     - 0.868%, 0.864%
     - 0.795%, 0.878%
   * - busiest tap at 1.25 x (VDD, south, x = 3,460 um)
     - 12.9 mA
     - 14.93 mA, 62.2%
     - 14.13 mA, 58.9%
   * - worst grid element at 1.25 x
     - 63.6% (Metal5)
     - 53.1% (Metal5)
     - 49.5% (Metal5 and TopVia1)
   * - worst cell supply pin at 1.25 x (Metal1)
     - 56.1%
     - 64.6%
     - 72.9%
   * - clock trunk
     - 0.039 mA
     - 0.051 mA
     - 0.053 mA

The worst drop moved to a lane register of the filter engine (VSS,
x = 2,496 um) and is 0.01 points above release 2.0's at 1.25 x, although the
rail current is 4% lower. One cell's own Metal1 supply pin (an ``o21ai`` in
the filter engine at x = 2,141 um) reads 72.9% of its derated limit at
1.25 x: under the limit, but over the 70% that the grid keeps in hand. Every
element of the grid stays under 50%.

The pin's figure was traced on this machine's rebuild of the layout (DEF and
netlist equal to ``eco/release_2v1.sha256``), with ``signoff run
signoff/bauxite_ltm_2v1.toml --only parasitics,power,ir`` (64.148 mW, as in
the release run) and ``scripts/grid_em.py`` on its currents::

   Metal1  worst VDD (2140.74, 196.56)-(2140.82, 197.01) u_filter_engine._7990_ VDD:
           0.1138 mA on 0.26 um, 0.4376 mA/um against 0.6, share 72.9%, 0 over

The element is the 0.45 um step from the rail onto the cell's pin finger.
The analysis' current file sinks 91.0 uA at 1.0 x at the finger's node, fed
by 45.9 uA along the rail from the west and 45.2 uA down the via stack of
the TopMetal1 strap at x = 2,140.08 um. The power step gives the cell
itself 0.21 uW (about 0.16 uA), and the 27 cells placed within 20 um of it
(x = 2,120 to 2,160 um, y = 185 to 210 um) 103 uW together (78 uA), so the
node takes its neighbours' current. In the silicon each cell draws through
its own pin. The figure is therefore the model's, not a current that the
pin carries. No layout change was tried for it, because moving cells would
move the node where the analysis gathers the current and would tune the
layout to the model, and the check is kept as it reads. The item stays open
at 72.9%.

Fresh global route
------------------

``make v21 V21_TARGETS=grade-route-overflow`` in the release run routed the
final layout afresh: 21.32% of the resources used, an overflow of 2 on
Metal3 (1 horizontal), and the tightest area at (1,324.8, 288.0)-(1,353.6,
316.8) um at 105% of what detailed routing can fill, with 0.2% of the die
above 100%. The tightest area is lower than release 2.0's 107%, but two
gcell edges exceed the capacity that the route keeps after its layer
adjustments, by one track each (two in all, as the router's summary counts
them), with tracks still free. The rebuild of this session on another
machine gave the same figures, and its congestion report places the two
edges (25 tracks used against 24). The target of a fresh route with no edge
over capacity is missed by these two edges; the detailed route of the
layout itself has no violation. Earlier versions of this record placed the
edges at the tightest area, x = 1,325 to 1,354 um; they lie east of it.

Both edges lie in the gcell column x = 1,353.6 to 1,360.8 um, at y = 208.8
to 216.0 and 237.6 to 244.8 um, 6 to 42 um above GRID5's pin edge, each at
25 tracks against 24. The column holds the TopMetal1 strap at x = 1,360.08
um, whose via stacks land on every rail with a 4 um Metal5 pad and a
Metal3 to Metal4 via, and so take horizontal tracks in every row of the
column. The band above GRID5 carries long east-west nets there. Each edge's
gcell holds 25 nets: GRID5's read data nets, and two-pin nets between
repeaters 500 to 800 um apart (x = 900 to 1,900 um) in the first rows above
the macro.

Three placement trials on the finished layout, each against a fresh global
route with the flow's layer settings (``make v21-route-trials``, script
``flow/route_trial.tcl``; only the moved cells are legalized, and nothing is
written back), were made:

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells moved
     - Edges over capacity
     - Tightest area
   * - none (the layout)
     - 0
     - 2 (Metal3)
     - 105%
   * - the repeaters at both ends of eight nets across the edges, 30 um north
     - 16
     - 2, in the same column 7 um higher
     - 106%
   * - the column's cells between y = 203 and 300 um, 10 um east or west
     - 49
     - 2, in the same column
     - 106%
   * - both
     - 65
     - 1, at y = 208.8 to 216.0 um
     - 107%

Scratch trials with the repeaters 45 or 60 um north, with the column cleared
12 um to each side up to y = 320 um, and with the far repeaters alone moved,
came out alike: one to three edges, all in the same column, and a tightest
area of 105 to 110%. Moving nets between the rows of the band moves the
overflow within the column, because the strap's via stacks take tracks in
every row. No trial removes the overflow, and the best one raises the
tightest area from 105% to 107%, so none was taken into the layout. The
target stays open (``signoff/pending``). Removing it needs the repeater
chains placed away from the band over GRID5, in a new placement.

Release run
-----------

``make signoff-2v1 SIGNOFF_ARGS=--release`` ran from a clean clone of commit
c14363c into an empty build folder on this machine. The build (1,815 s)
rebuilt releases 1.0 to 2.0 on cores 0 to 7 and checked each against its
recorded checksums (every DEF and netlist OK, release 2.0's with the changed
tree hook), while release 2.1 was built from synthesis on cores 8 to 14; its
final DEF and netlist came out as those of this record's layout byte for
byte (now ``eco/release_2v1.sha256``: DEF 8e9011eb..., netlist 336240b0...).

::

   PASS  electrical   28 of 28 items passed
   PASS  ir           2 of 2 items passed
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 2 set aside) [open: ...]
   PASS  goals        6 of 6 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF FAIL bauxite_ltm_2v1 (not signed off): 30 passed; failed: mutants; not applicable: lock, levels, faults

With the release bars the open mutants item fails the run; every other check
passed: setup +0.392 ns, hold +0.0748 ns, 64.15 mW with the goal of 65.5 mW,
drop 0.702%, frozen 8 of 8 against release 1.3, electrical 28 of 28, gatesim
on both netlists, coverage 99.462% and 99.160%, record 21 of 21 against the
first record run's rows. Its lock check had nothing to compare in the clone.

The release run's steps beside and after the sign-off passed 13 of 16. The
netlist checks failed because they ran beside the sign-off and scan capture
timing read its extraction before it existed; they passed alone afterwards
in the same clone, and the script now runs them after the sign-off
(16b8336). The power windows step failed because the power bounds' spoiled
case read release 2.0's window runs, which the release run does not make;
its bounds, spoiled bounds and breakdown passed alone afterwards in the
clone (streaming 25.447 mW, idle 6.154 mW), and the spoiled case now takes
copies of the layout's own window logs (f35c7dc). The third failure is the
sign-off itself, on the open mutants. This run therefore does not meet the
rule that every step passes in one run.

A second release run, of commit 49ffcb8 with both steps mended, ran from a
clean clone into an empty build folder on this machine. The build (1,182 s)
again checked releases 1.0 to 2.0 against their checksums (every DEF and
netlist OK) and rebuilt release 2.1's DEF and netlist byte for byte. Every
own step passed (15 of 16, the power windows step in 884 s); the sign-off
with the release bars gave the same figures as before (setup +0.392 ns, hold
+0.0748 ns, 64.148 mW) and failed only on the open mutants::

   fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 2 set aside)
   SIGNOFF FAIL bauxite_ltm_2v1 (not signed off): 30 passed; failed: mutants; not applicable: lock, levels, faults

Release 2.1 therefore does not pass the release bars, and the rule that
every step of one release run passes is missed on that item alone.

A third release run, of commit 10e8851, ran from a clean clone into an empty
build folder on another machine, with the weight table's reset bench as an
extra bench of the configuration and as a step of its own (17 steps). The
build (2,334 s) checked releases 1.0 to 2.0 against their checksums (every
DEF and netlist OK) and rebuilt release 2.1's DEF and netlist byte for byte
(8e9011eb..., 336240b0...). Every own step passed (16 of 17 in 6,019 s,
streaming 25.447 mW). The sign-off with the release bars gave the same
figures as before (setup +0.39249 ns, hold +0.07483 ns, 64.148 mW) and
failed only on the main draw, where a release counts the locked bench
alone::

   FAIL  mutants      1 of 2 items passed, 1511 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 2 set aside)
   SIGNOFF FAIL bauxite_ltm_2v1 (not signed off): 30 passed; failed: mutants; not applicable: lock, levels, faults

The rule that every step of one release run passes is missed on that item
alone, as in the two runs before.

Without the release bars, the whole sign-off of the same configuration in
the same clone, on the layout that the release run built, counts the extra
bench and signs release 2.1 off (``runs/2v1_signoff_10e8851.txt``)::

   PASS  mutants      2 of 2 items passed, 2262 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS bauxite_ltm_2v1: 31 passed; not applicable: lock, levels, faults
