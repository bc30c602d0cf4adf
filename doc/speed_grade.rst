Bauxite-LTM 135 MHz speed grade plan
====================================

The 135 MHz grade is the same block with its core clock at 135 MHz
(7.407 ns) in the functional and BIST modes. At one pixel a cycle it carries
1080p60 video (124.4 million active pixels a second) with about 8% of the
cycles left for input stalls and the grid refresh. The register bus stays at
50 MHz and scan shift at 20 MHz, and every other target of the specification
stands as it is. The grade keeps the released layout's outline (the locked
die area), pins, pin order, supply grid and tap positions, so that the chip
takes it in the same place. It is built from the released RTL, which is
release 1.2's with the COMMIT fix of release 1.3, and this plan adds no RTL
change to it.

The plan rests on release 1.2's routed layout timed at 7.407 ns with
sign-off's parasitics (run record "Release 1.2 timed at 7.407 ns"), and on a
synthesis of the released RTL against 7.407 ns (``make
grade-synthesis-trial``, run record "Release 1.2 timed at 7.407 ns", section
Synthesis at the grade's period). No layout of the grade has been built.

Timing of release 1.2 at 7.407 ns
---------------------------------

Worst setup slack at the slow corner, func and bist, on release 1.2's layout
with only the period of ``clk`` changed:

.. list-table::
   :header-rows: 1

   * - Class
     - 8.474 ns
     - 7.407 ns
     - Endpoints below 0
     - Endpoints below +0.15 ns
   * - macro read
     - +0.932
     - -0.135
     - 28
     - 459
   * - lane control
     - +0.886
     - -0.181
     - 3
     - 6
   * - other core logic (the pixel path's gain product)
     - +0.900
     - -0.167
     - 18
     - 60
   * - pixel input
     - +1.098
     - +0.031
     - 0
     - 3
   * - lane recurrence
     - +1.563
     - +0.496
     - 0
     - 0
   * - BIST compare
     - +2.323
     - +1.256
     - 0
     - 0
   * - pixel output
     - +3.433
     - +2.366
     - 0
     - 0
   * - macro write
     - +3.970
     - +2.903
     - 0
     - 0
   * - register bus and scan
     - +1.146, +27.300
     - unchanged
     - 0
     - 0

Hold does not depend on the period, so release 1.2's hold figures stand for
the same layout. The grade's target is +0.15 ns of setup slack in every
class after the tree, so that routing and extraction have room.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 36 36 14

   * - Class
     - Cause
     - Fix
     - Kind
   * - lane control
     - ``u_filter_engine.pass[1]`` to ``u_lane[2].term[19]``: 11 stages of pass decode and operand select (2.66 ns), then a ripple carry chain of 21 stages (3.66 ns, 53% of the data path) in the term's multiply-add, and 0.190 ns of clock skew between the engine's gate and the lane's datapath gate
     - Synthesis against 7.407 ns, which builds the term's adder for the shorter period. The lanes' datapath gates and the engine's gate are balanced in the tree (below). The term registers' outputs have +5.3 ns, so a capture clock delay of up to 0.2 ns stays in hand
     - synthesis, clock tree
   * - other core logic
     - ``u_detail.level[15]`` to ``u_scale.product_high[22]``: 36 stages, mostly the gain product's adder, start and end 526 um apart, 0.178 ns of clock skew against
     - Synthesis against 7.407 ns. The product registers' outputs have +4.1 ns, so a capture clock delay stays in hand; the launch register's inputs have only +0.26 ns, so its clock must not move
     - synthesis, clock tree
   * - macro read
     - the SRAM's own clock-to-output, 6.54 ns at the slow corner and 6.87 ns with the late derate, leaves 7.407 - 6.87 - 0.25 = 0.29 ns of the period for the read data wire, the clock skew and the register's setup, and the setup alone is 0.31 ns; the macro is clocked 0.076 ns after its read data register
     - Each macro's clock pins are clocked 0.30 ns before its read data registers, and at least 0.21 ns, the least that reaches +0.15 ns, in the tree report at the slow corner with its derates: the macro pins hang on a buffer one level above the read gate's leaf. The paths into the macro's pins have +2.9 ns and those from the read data registers +3.1 ns, so both sides have room. The class has no fallback in RTL (below)
     - clock tree
   * - pixel input
     - ``px_in_valid`` to ``u_pixel_in.phase_count[3]``: the input stage's control lies at x = 2,043 um, 2,071 um from the west pins, and the two input wires take 0.67 ns; 11 control stages take 2.1 ns
     - The input stage's control registers are clocked 0.15 to 0.2 ns after the clock's mean arrival, by a buffer on their leaf after the tree; the paths that start there have +3.7 ns, and the port rule allows 0.5 ns. A placement region near the west pins is the fallback, once the control's paths to the middle of the die have been timed with it (below). On release 1.3's layout, where the ECO's copied cone of ``px_in_ready`` lies apart from the input stage, the class is -0.128 ns at 7.407 ns; the grade builds that cone with the input stage from synthesis, and its first placement shows whether the offset must reach 0.28 ns
     - clock tree

Synthesis. Release 1.2 was synthesized against 8.474 ns, where a ripple
carry met the period, so the term's and the product's adders are ripple
chains. Synthesized against 7.407 ns, with the same script and settings, the
released RTL comes out with 32,234 cells (buffers and ties aside, against
31,924) and 0.06% more area, and synthesis's own estimate of the layout
meets 7.407 ns with 0.08 ns to spare (the release's met 8.474 ns with
0.02 ns). On ideal clocks and without
wires, the trial netlist gains 0.65 ns on the lane term (+1.350 to +2.002 ns)
and 1.01 ns on the gain product (+0.786 to +1.797 ns) at 7.407 ns over
the released one; the routed layout lost 1.53 ns and 0.95 ns to wires, clock skew and
repair on those two paths, so the trial's gains alone put them at about
+0.47 and +0.84 ns. The macro read does not move with synthesis, because its
time is the macro's own.

No RTL change is called for. The lane recurrence stays one cycle, the pixel
path's latency and the refresh are release 1.3's, and the full-grid refresh
at LANES 3 stays at 11,073 cycles (the workload run, at 8.474 and 7.407 ns
alike), within the 14,000-cycle limit. At 135 MHz that limit is 103.7 us of
vertical blanking.

Frame time-out. The reset value of FRAME_TIMEOUT, 2,048 cycles, is longer
than the line blanking of 1080p60 at 135 MHz (80 cycles) but shorter than
that of 1080p30 at 135 MHz (4,000 cycles a line, 2,080 of them blanking).
The grade keeps the reset value, so that the bench's reset values hold, and
software that feeds 1080p30 at 135 MHz programs FRAME_TIMEOUT between 2,704
(30% over the blanking) and 2,860 (so that a time-out and the full-grid
refresh of about 11,140 cycles still end within 14,000 cycles). The
interface specification's register table says so.

Held in reserve, each only if the grade's first placement leaves its class
under +0.15 ns after the fixes above:

.. list-table::
   :header-rows: 1

   * - Class
     - RTL change
     - Latency
     - Refresh at LANES 3
   * - other core logic
     - a register stage between the gain product and the RGB scaling, with one more FIFO entry so that the output stall's round trip is still covered
     - one more cycle from input to output pixel; the interface specification fixes no pixel latency, and the bench relies on none (run record "Bench clock periods and checked counts")
     - unchanged (11,073 cycles): the stage lies after interpolation, which is all that DRAIN waits for
   * - lane control
     - a register copy of ``pass`` in each lane, loaded in the cycle the engine's own is, so that the decode starts beside the lane
     - none
     - unchanged
   * - macro read
     - none; a read data stage would move the crossbar's read latency from t + 4 to t + 5, which puts a row pass's write on the even cycle of its lane's next read and moves the column pass's read-to-write distance d from 6 to 7, outside the schedule proved in the specification's Refresh section
     - not used
     - not used

Floorplan and placement
-----------------------

The floorplan is release 1.3's: the same core, macro rows, line SRAMs, pins
on their edges and in their order, supply grid and taps, and the same
scripts find them by query. The grid step also makes what release 1.1's
metal-only supply ECO added to release 1.0's routed layout, which a layout
from synthesis would otherwise lack: tap pins 4.00 um deep, which hold the
chip's 2 x 2 TopVia2 array, and a Metal5 bar with Via4 arrays on LINE1's 64
VDD pins that the straps miss. The placement of two groups of cells is
decided from the first run:

- The input stage's control stays where the placer puts it (about
  x = 2,040 um, beside the interpolator), because it talks to the
  interpolator, the grid builder's east part, the filter engine and the
  stage gates of the pixel path in the middle of the die. A region west of
  x = 810 um would save about 0.4 ns on the pixel input but add about as
  much to each of those paths, whose slack no run has given yet, and a trial
  that pulled the input stage west by net weights raised overflow (run
  record "Placement by data flow"). The region is the fallback for the pixel
  input only if the first placement shows those paths above +0.55 ns, in a
  class of their own in the path classes.
- Each BIST collar's compare cone, its seven stage registers and its fail
  bit are placed beside the collar's read data registers, as release 1.2's
  ECO moved them, by the same selection (the cone of each collar's fail bit
  up to its read data registers) run in the hook after the first global
  placement, ahead of the scan stitch in the same hook, so that the chains
  are stitched with the moved flops where they will stay and the cells are
  legalized with the rest, not scattered along the rows. Release 1.2 moved
  them after routing; the grade places them there from the start. Each
  collar's cells get an exclusive region against the macro's pin edge,
  centred on its read data pins, where the timing-driven placement puts the
  read data registers; the rough placement of the hook pulls those registers
  towards the crossbar, so their places there are not used.

Wires between the middle of the die and its ends run over the grid macro
rows and crowd the Metal3 tracks at the four inner corners of the rows' pin
edges (GRID1, GRID2, GRID5 and GRID6). Soft placement blockages, 60 x 30 um at
each of those corners, keep the global placer's cells out of them.

The 1.0 ns maximum transition of release 1.2 (``constraints/slew.sdc``) is
part of the grade's constraints in synthesis, every repair of the flow and
sign-off, so the flow repairs slew to it at each stage and no slew ECO is
needed.

Clock tree
----------

The tree is release 1.2's in structure: the root buffer at the ``clk`` pin,
the trunk with double width and spacing down the north channel and along the
middle band, and one local branch for each macro. Three things change, and
all are set in the tree's own hooks from the first run:

- Useful skew on the macro clocks. Each macro's clock pins (``A_CLK`` and
  ``A_BIST_CLK``) stay on the ungated branch ahead of the wrapper's read gate,
  on the net of the branch buffer that drives the read gate's clock pin, so
  that the macro is clocked one gate and the gated subtree ahead of its read
  data registers, at least 0.21 ns and about 0.30 ns planned at the slow
  corner with its derates. A pin below the read gate would latch nothing that
  does not follow a read (the grid clear after reset, the writes of March
  C-), and static timing would not show it. The tree is built with the
  macros' clock pins set aside, so that the tree builder does not balance
  them against the registers, and they are joined to the branch after it is
  built. The tree hook fails if a macro clock pin lies in the fan-out of a
  clock gate (``make grade-tree-bad`` shows it failing on a tree with one pin
  moved behind its read gate).
- Capture clock offsets. After the tree, every register whose setup slack
  lies under +0.30 ns gets its own clock delayed by a chain of buffers on its
  clock pin, by the slack that it lacks, by at most 0.45 ns, and by at most
  the slack of the paths that start at it less 0.15 ns, so that those paths
  keep the grade's +0.15 ns. Only the capture side is delayed: no launch
  register moves earlier. This covers the plan's two earlier fixes at once.
  The input stage's control is offset register by register from its own
  outgoing slack, so the position counters (about +0.28 ns on their paths
  out at 7.407 ns) could take at most about 0.13 ns, and the phase counter,
  with +3.7 ns, what its inputs lack. The gated branches' skew is removed on
  the lanes' term registers and the scale unit's product registers, the
  capture side, while the engine's and the detail unit's gates keep their
  latency. ``make path-classes`` has a class of the paths out of the
  registers that the pixel inputs reach.
- The tree report gives each macro's lead, each offset with the outgoing
  slack that bounds it, and each gated branch's mean arrival as the tree
  builder left it; ``make grade-tree-check`` reads them and fails on a lead
  under 0.21 ns, an offset over its bound or a branch more than 2% of the
  period (0.148 ns) from the registers' mean.

Hold at the fast corner is repaired after every clock offset above, with the
flow's margin of 0.1 ns in the tree stage and 0.05 ns in the last repair on
the routed layout. An earlier macro clock helps hold at the
macro's pins and costs hold only on the read data registers' paths from the
macro, whose clock-to-output is over 2 ns at the fast corner. A later clock
at the input stage's control costs its pixel inputs as much hold, since
their minimum delay is 0 ns from the mean arrival, and the repair pays for it
with delay cells on those inputs.

Power at 135 MHz
----------------

The grade's power was estimated on release 1.2's layout and parasitics,
with the workload run at ``+period_ns=7.407`` for its activity and the func
constraints at 7.407 ns (``make grade-power``, run record "Workload with
tone-mapping tables, and power at 135 MHz"), at the fast corner, which draws
the most supply current, with the macros' accesses counted as in the
release (3.26 mW added for each grid macro in the refresh window at
7.407 ns). The grade's own layout will add the cells of the faster
synthesis (about 1%) and the clock tree's changes, so these figures are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - At
     - 118 MHz (release 1.2)
     - 135 MHz
     - Limit
   * - refresh window power
     - 1.0 x
     - 59.13 mW
     - 67.49 mW (51.1 mA a rail)
     -
   * - streaming window power (a frame scaled by the TONE tables)
     - 1.0 x
     - 31.62 mW
     - 36.10 mW
     -
   * - static drop, refresh window
     - 1.0 x
     - 0.638%
     - 0.729% (9.6 mV)
     - 1.6% (``ir_drop_pct``)
   * - static drop, refresh window
     - 1.25 x
     - 0.80%
     - 0.91% (12.0 mV)
     - 2%
   * - worst supply element (the Metal5 VDD strap at the tap at x = 3,460 um)
     - 1.25 x
     - 63.6%
     - 72.6% of the derated limit (3.49 mA on 4 um)
     - 100% (60% of the LEF's limit)
   * - Metal1, Metal4, TopVia1, TopMetal1
     - 1.25 x
     - 56.1%, 51.8%, 42.7%, 35.8%
     - 64.0%, 59.2%, 48.8%, 40.9%
     - 100%
   * - busiest tap (VDD at x = 3,460 um, south edge)
     - 1.25 x
     - 12.89 mA, 53.7%
     - 14.71 mA, 61.3% of its 2 x 2 TopVia2 array's derated limit
     - 100%
   * - clock trunk current
     - 1.25 x
     - 0.039 mA
     - 0.045 mA
     - 0.24 mA

Every figure stays within the specification's limits on the present grid.
The worst supply element leaves 27% of the derated limit, less than the
30% that the grid was sized to keep (specification, section Grid margins
and strap widths), because the grade keeps release 1.2's grid and taps so
that the chip takes it unchanged. That margin is not met and is listed; the
drop keeps its margin. The refresh window stays the worse one, 1.87 times
the streaming window.

Build and sign-off
------------------

The grade is a flow variant of its own from synthesis, in a build folder of
its own, so that releases 1.0 to 1.3 still rebuild from their own files and
checksums. Its parts:

.. list-table::
   :header-rows: 1

   * - Part
     - Grade
     - Reused from the release
   * - RTL
     - the released RTL (release 1.2's files with release 1.3's patch applied to a copy); no change of its own
     - every file
   * - design description
     - a copy of the release's with ``clk`` at 7.407 ns (period and target), so that sign-off runs the bench at ``+period_ns=7.407``
     - the bench, its twelve runs and the cases, held fixed
   * - constraints
     - copies of func, bist and flow with ``clk`` at 7.407 ns, made by the build and checked to differ only in that period, as ``make path-classes-7407`` does; shift unchanged
     - port budgets, uncertainty, derates, the maximum transition, crossings
   * - synthesis
     - against the 7.407 ns flow constraints
     - the script and its settings
   * - floorplan, supply grid, pins, scan
     - none
     - every script
   * - placement
     - the collars' compare step after the first global placement, ahead of the scan stitch
     - density and timing settings
   * - clock tree
     - the macros' pins one level above their read gates' leaves, the gated branches balanced on the capture side, and the input stage's control clocked after the mean
     - root, trunk and its rule, the macro branches
   * - sign-off configuration
     - its own, which includes the locked limits unchanged, names the grade's design description, constraints and layout, holds the outline, pins, pin order and the supply grid's top layers against the released layout in [frozen] (``keep = ["ports", "pins", "pin_order", "outline"]``, TopMetal1, TopVia1, TopMetal2 and TopVia2), and bounds the core period by a goal (``period_ns`` at most 7.407)
     - [power] sources and windows (its macro additions are the 135 MHz figures, 3.26 and 0.02 mW, from the macro power script at 7.407 ns), [[crossing]], [[allow]], [[inserted]], [decks]
   * - own checks
     - every step of ``make signoff`` on the grade's layout, with the bench, scan shift, reset and BIST runs at the grade's periods (``make bench-period BENCH_PERIOD_NS=7.407`` and the period variables of the netlist runs), the clock trunk and macro power at 135 MHz, and the path classes at 7.407 ns
     - the scripts

The locked limits give the core clock's longest period (8.474 ns), so the
grade's faster clock is held by the goal on ``period_ns``, not by a changed
limit. The grade is signed off as a release is: ``make signoff`` of its
configuration from a clean checkout with the release bars.

The grade as built
------------------

The grade was built as above and signed off as release 2.0 (run records
"Layout of the 135 MHz grade" and "Release 2.0"). No RTL change was needed,
so no reserve of the plan was taken. Worst setup slack of each class at
7.407 ns, slow corner (``make grade-path-classes-placed``,
``grade-path-classes-tree``, ``grade-path-classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - Placed, ideal clocks
     - After the tree
     - Sign-off's extraction
   * - macro read
     - -0.121
     - +0.354
     - +0.461
   * - macro write
     - +3.521
     - +2.572
     - +2.773
   * - BIST compare
     - +3.941
     - +4.016
     - +3.605
   * - lane recurrence
     - +1.088
     - +0.973
     - +1.126
   * - lane control
     - +0.153
     - +0.216
     - +0.676
   * - pixel input
     - +0.168
     - +0.229
     - +0.209
   * - pixel input registers out
     - +0.496
     - +0.281
     - +0.620
   * - pixel output
     - +2.256
     - +2.207
     - +2.428
   * - register bus
     - +1.189
     - +1.119
     - +0.551
   * - scan (shift)
     - +27.408
     - +27.670
     - +27.440
   * - other core logic
     - +0.364
     - +0.262
     - +0.473

What the layout gave against the plan's figures:

- Synthesis against 7.407 ns gave 32,206 cells (the trial, 32,234). At
  placement the lane control class, which holds the lane term, met with
  +0.153 ns and other core logic, which holds the gain product, with
  +0.364 ns.
- The macros lead their read data registers by 0.43 to 0.52 ns, more than
  the 0.30 ns planned, because the pins sit on the branch net itself, a gate
  and the gated subtree ahead of the registers. The paths into the macros
  keep +2.57 ns after the tree.
- 33 registers got a capture offset after the tree, 0.12 to 0.53 ns, each
  within its outgoing slack less 0.15 ns. The input stage's control needed
  none beyond what the general rule gave: the pixel input class had +0.23 ns
  after the tree without a region, and the fallback was not used.
- The gated branches came out of the tree builder within 0.06 ns of the
  registers' mean arrival, so the 0.19 and 0.18 ns that release 1.2 had
  between the engine's and the lanes' gates and between the detail and scale
  gates did not recur, and no gate was delayed as a whole.
- Power at 135 MHz is 66.99 mW in the refresh window (the estimate was
  67.49 mW), drop 0.695% at 1.0 x. The busiest Metal5 strap, 72.4% of its
  derated limit on the first layout as forecast, is 53.1% with the wider
  pieces beside the taps.

Open points
-----------

- A fresh global route of the final layout has no gcell edge over capacity,
  but its tightest area (GRID5's north-east corner) stands at 107% of what
  detailed routing can fill, the same as release 1.3's and not below it. Soft
  placement blockages at the grid rows' inner corners took the one edge over
  capacity away; a scratch trial that cut the router's Metal3 capacity there
  moved the crowding north and raised it (run record "Layout of the 135 MHz
  grade").
- Capture offsets are built in steps of one buffer, so 13 registers of the
  grid builder (the LINE1 word, request and buffer registers and the fetch
  column) carry 0.52 to 0.53 ns against the aim's 0.45 ns; each still leaves
  its paths out over +3.9 ns.
- The SRAMs' fast view is characterized at -55 C, not at the cells'
  -40 C, as in every release.
