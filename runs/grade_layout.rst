Layout of the 135 MHz grade
===========================

Release 2.0 is the released RTL (release 1.2's files with release 1.3's
patch on a copy) laid out afresh from synthesis with ``clk`` at 7.407 ns, as
the flow variant of ``tools/grade.mk`` in ``build/grade``. This record gives
each stage's result on the layout that was signed off, and the two layouts
before it and what changed between them. The figures are those of the third
layout, the one signed off, unless section Three layouts names another.
Every stage ran on 8 threads pinned to cores 0 to 7.

Synthesis
---------

``make grade-synth`` ran the release's script on the grade's flow
constraints (the flow's with ``clk`` at 7.407 ns, checked to differ in that
line alone, and the 1.0 ns maximum transition of ``constraints/slew.sdc``):

::

   Note: [FLOW-040] 34092 cells, 7815 of them registers, area 2022562.5; the clock of 7.41 ns is met
   with 0.02 ns to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (buffers and ties aside)
   * - u_pixel_path
     - 11,214
   * - u_bank_xbar
     - 5,783
   * - u_filter_engine
     - 4,645
   * - u_regs
     - 4,613
   * - u_grid_builder
     - 1,604
   * - u_grid_bank (8)
     - 1,381
   * - u_pixel_in
     - 1,216
   * - u_pixel_out
     - 820
   * - u_apb_if, u_line_sram (2), u_bist, top, u_core_reset_sync
     - 352, 342, 204, 30, 2
   * - total
     - 32,206 (the trial of run record "Release 1.2 timed at 7.407 ns": 32,234; release 1.3: 31,924)

Floorplan and placement
-----------------------

The floorplan, macros, pins and supply grid are release 1.3's, from the same
scripts. The grid step (``flow/grade_supply.tcl``) then makes the 4.00 um
tap pins, LINE1's Metal5 bar with 64 Via4 arrays (all 2,000 macro supply pin
shapes hold an array), and 26 pieces of Metal5 strap 6 um wide within one
TopMetal1 pitch of the four taps over the macro rows. The placement hook
(``flow/grade_place.tcl``) gives each BIST collar's compare cone, stage
registers and fail bit an exclusive region against its macro's pin edge
(about 70 x 30 um each, 75 to 84 compare cells and 7 registers) and puts
soft blockages of 60 x 30 um at the inner corners of the grid rows' pin edges
(GRID1, GRID2, GRID5, GRID6) before the scan stitch. The stitch gives eight
chains of 1,083, 1,082, 1,083, 1,082, 1,083, 1,082, 1,082 and 158 flops.

Worst setup slack of each class at 7.407 ns after placement repair, slow
corner, placement parasitics and ideal clocks (``make
grade-path-classes-placed``, ``runs/grade_path_classes_placed.rpt``):

.. list-table::
   :header-rows: 1

   * - Class
     - Placed (ns)
     - After the tree (ns)
   * - macro read
     - -0.121 (15 endpoints under 0; the macro's clock lead comes with the tree)
     - +0.354
   * - macro write
     - +3.521
     - +2.572
   * - BIST compare
     - +3.941
     - +4.016
   * - lane recurrence
     - +1.088
     - +0.973
   * - lane control
     - +0.153
     - +0.216
   * - pixel input
     - +0.168
     - +0.229
   * - pixel input registers out
     - +0.496
     - +0.281
   * - pixel output
     - +2.256
     - +2.207
   * - register bus
     - +1.189
     - +1.119
   * - scan (shift)
     - +27.408
     - +27.670
   * - other core logic
     - +0.364
     - +0.262

The pixel input stayed above +0.15 ns after the tree without the placement
region that the plan held as a fallback, so the input stage's control stays
where the placer put it.

Clock tree
----------

The tree hooks (``flow/grade_clock_roots.tcl``, ``flow/grade_cts.tcl``) set
the 20 macro clock pins aside, built the tree, joined each pair to its
branch buffer ahead of the read gate and checked that no macro clock pin
lies behind a clock gate. ``make grade-tree-check`` read the tree stage's
reports:

- macro leads over their read data registers at the slow corner with
  derates: 0.439, 0.452, 0.521, 0.480, 0.447, 0.447, 0.477 and 0.484 ns for
  GRID0 to GRID7, 0.433 and 0.467 ns for LINE0 and LINE1 (at least 0.21 ns);
- 34 registers lay under +0.30 ns after the tree (with the flow's
  constraints); 33 got a capture offset of one to five buffers on their own
  clock pin (0.12 to 0.53 ns, the largest on the grid builder's line buffer
  and column registers, whose slack after the tree was down to -0.82 ns),
  each within its register's outgoing slack less 0.15 ns; the offsets are
  aimed at 0.45 ns at most and built in steps of one buffer, about 0.1 ns;
- the gated branches as the tree builder left them lie within 0.060 ns of
  the registers' mean arrival of 1.872 ns (158 branches, 7,577 registers;
  the bound is 2% of the period, 0.148 ns).

``make grade-tree-bad`` moved GRID3's ``A_CLK`` behind its read gate, which
the rule refused (FLW-1021), and spoiled copies of the reports (a lead of
0.15 ns, a macro left out, a short line, an offset that takes all of its
register's outgoing slack, a branch 0.3 ns late) each failed the check.

Routing and the ECO stage
-------------------------

Global routing repaired hold (52 buffers) and found no setup violation;
detailed routing ended with no violation. The ECO stage (``make
grade-eco``, ``flow/eco.tcl`` on sign-off's extraction of the routed layout)
added port buffers behind ``px_in_eol``, ``px_in_sof``, ``px_in_valid`` and
``scan_in[0]``, and 17 delay cells before ``u_pixel_in.input_rgb`` registers
whose hold slack lay under its margin of 0.05 ns; 42 nets were routed again,
with 2 router violations that the next pass cleared, and no antenna
violation.

A fresh global route of the final layout (``make grade-route-overflow``)
has no gcell edge over the adjusted capacity; its tightest area, at GRID5's
north-east corner (1,555 to 1,584 um, 202 to 230 um), stands at 107% of
what detailed routing can fill, the same as release 1.3's, not below it.

Three layouts
-------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Result
   * - first
     - the grade's flow as planned
     - sign-off's slack, clocks and electrical (``--only``): setup +0.322 ns, hold +0.067 ns; the reset ports reached their synchronizers without a buffer (electrical fails on port buffers), which the ECO stage, added after it, mends; a fresh route had one gcell edge over by one track, tightest area 108% at GRID5's north-east corner
   * - second
     - soft blockages at the four inner corners of the grid rows' pin edges, where the fresh route crowded Metal3; the ECO stage
     - whole sign-off with ``--record``: SIGNOFF PASS, 31 passed, setup +0.239 ns, hold +0.056 ns, 67.06 mW, drop 0.748%; the fresh route had no edge over capacity, tightest area 107%; the busiest Metal5 strap (VDD, at the tap at x = 3,460 um) carried 72.4% of its derated limit at 1.25 x, over the grid's 70%
   * - third (signed off)
     - Metal5 straps 6 um wide within one TopMetal1 pitch of the taps over the macro rows
     - whole sign-off with ``--record``: SIGNOFF PASS, 31 passed, setup +0.209 ns, hold +0.054 ns, 66.99 mW, drop 0.695%; worst Metal5 element 53.1%; fresh route 0 over, tightest 107% (run record "Release 2.0")

A region adjustment of the router's Metal3 capacity at the four corners, and
along the grid rows' pin edges, was tried on the second layout in a scratch
session of the fresh route and not kept: the tightest area moved 87 um north
at the same x and rose to 108% and 112%, with 7 and 25 edges over capacity.
The crowding is the traffic between the middle of the die and the west end
across the column at x = 1,570 um, next to GRID5's pin edge, not the cells
there.

The grid's wider straps changed the placement, because the placer's
routability estimate counts Metal5. The second layout's tree had 128
registers under +0.30 ns and 119 offsets; the third's has 34 and 33.
