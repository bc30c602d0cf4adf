Bauxite-LTM 135 MHz grade power plan (release 2.1)
==================================================

A companion to the Bauxite-LTM 135 MHz speed grade plan. Release 2.0, the
135 MHz grade, draws 66.99 mW in the refresh window and 33.54 mW in the
streaming window at fast_1p32V_m40C, and 10.45 mW in an idle window. At
1080p30 and 135 MHz a line is 4,000 cycles, 2,080 of them blanking, so the
streaming and idle windows set the block's average power and its heat; the
refresh window sets the peak that the chip's supply sees. Release 2.1 lowers
all three at the same clock, outline, pins and top supply layers, with the
testbench and its cases as they are. Every figure below comes from run
record "Power breakdown of release 2.0" unless it names another run: release
2.0's sign-off and supply figures are from run record "Release 2.0", release
1.3's from run record "Release 1.3", and the ceiling of 62,000 cells is the
specification's.

What the breakdown shows
------------------------

.. list-table:: Release 2.0 by group (mW)
   :header-rows: 1

   * - Group
     - Refresh
     - Streaming
     - Idle
   * - clock tree buffers and nets
     - 8.22
     - 11.59
     - 5.38
   * - clock gates and gated nets
     - 0.51
     - 0.51
     - 0.38
   * - register clock pins (estimate: 52.1 fJ a register a clock)
     - 11.15
     - 14.37
     - 4.64
   * - register internal and data
     - 0.82
     - 3.16
     - 0.02
   * - combinational logic
     - 1.64
     - 3.70
     - 0.01
   * - SRAM macros (refresh: counted at their accesses)
     - 44.62
     - 0.19
     - 0.00
   * - leakage
     - 0.03
     - 0.03
     - 0.03
   * - total
     - 66.99
     - 33.54
     - 10.45

The clock is most of the logic's power: 77% of the streaming window and 96%
of the idle one. A register clocked at 135 MHz costs about 7.0 uW at its
clock pin whether or not its value changes, and the leaf buffers that drive
it more. The causes, largest first in the windows that matter:

- C1: the BIST controller (60 registers) and the ten collars (208) have no
  clock gate: 2.21 mW in every window, with their leaf buffers.
- C2: the pixel path's RGB delay line, 14 registers of 36 bits clocked on
  every advance to carry each pixel beside the arithmetic: 4.51 mW of the
  streaming window, with the stage gates' subtrees that feed them on top.
- C3: the clock tree: 11.59 mW streaming, 5.6 of it the buffers' internal
  power; leaves are mostly ``sg13g2_buf_8`` and gated subtrees start with
  ``sg13g2_buf_16``.
- C4: the bank crossbar's read return pipeline (60 registers) and its grid
  clear counter (12) have no gate: 0.80 mW idle, 0.86 mW streaming.
- C5: the input register's gate follows ``px_in_ready``, which is high
  through every blanking cycle: 59 registers, about 0.41 mW idle.
- C6: in the refresh window the grid macros draw 44.6 mW counted; 5,440
  reads and 5,440 writes of 19,102 and 19,100 come from the unpaired lane's
  single-cell column walks (12.7 mW at the fast view).
- C7: smaller: the grid builder's 70 ungated registers (0.85 mW idle with
  their leaf buffers), the
  pixel path's 40 stage control registers (0.35 mW), the register bus's 86
  registers on ``apb_pclk`` (0.37 mW), combinational logic (3.70 mW
  streaming, 0.01 mW idle).

Changes
-------

Each RTL change is its own commit on release 1.3's patched RTL, carried as a
patch of release 2.1 and applied in the order below (the RTL of releases 1.0
to 2.0 stays as it is). R1 and R2 come first and are proven on release 1.3's
RTL alone. Every new gate is ``ltm_clock_gate`` with the test enable that the
block's other gates have (``scan_en`` or reset), so scan shift and the reset
clock the gated registers as before. Each new gate has an RTL assertion that
holds it closed where its registers rest, so that a spoiled enable that
leaves a gate open fails the bench's RTL runs.

**R1 (C1), BIST controller and collar gates; every register keeps its
value.** The controller's three pin registers (``bist_en`` and
``bist_start`` samples) stay ungated. The rest sit behind one gate whose
enable is the sampled ``bist_en`` or any of them away from its rest value
(state IDLE, counters, operation registers, ``bist_clear`` and
``bist_done`` at 0; the result registers ``bist_fail`` and ``fail_bits`` are
left out, since they hold without ``bist_en``). With the sampled enable low
and every register at rest, each register's next value is its present one,
so the gate changes no register's value in any cycle. Each collar gets one
gate whose enable is its own ``bist_sel`` bit, a non-zero ``bist_addr`` or
``bist_code``, ``bist_clear``, or any of its registers away from 0 (the
sticky ``bist_fail`` left out); at that rest the same holds. Each collar
computes its enable from the controller lines that already reach it, so no
new wire crosses the die. The rest is reached after every run and every
abort: with the sampled ``bist_en`` low the state returns to IDLE at the next
edge, the counters and operation registers clear at the edge after, and each
collar's registers clear within three edges of the controller's lines, so
every gate closes within five edges of ``bist_en`` falling. Proof: release
1.3's patched RTL with R1 and R2 alone, synthesized, against release 1.3's
patched RTL by the equivalence checker, as for a netlist; the checker must
first be seen to fail on a copy whose collar enable leaves out
``bist_clear`` and whose R2 enable leaves out ``clear_done``, or the proof
counts for nothing and the changes are checked as R3 to R5 are.

**R2 (C4, clear), the grid clear counter's gate; every register keeps its
value.** Enable ``clear_start``, ``clear_active`` or ``clear_done`` (a
one-cycle pulse after the clear's last word). Without them the counter's
next value is its present one. Proof as R1.

**R3 (C2), the RGB delay line as a first-in first-out buffer.** The first 13
of the 14 RGB registers become 13 slots, each behind its own gate. A write
pointer steps, and its slot is written, when a valid pixel enters stage 0
(stage 0's gate enable with the luma stage's valid bit); a read pointer
steps when a valid pixel enters stage 13 (stage 13's gate enable with stage
12's valid bit), and the 14th register, still a stage register, takes the
slot that the read pointer names. Argument: in stages 0 to 13 pixels are
neither dropped nor reordered (each stage's valid bit moves only to the next
stage), and stages 0 to 12 hold at most 13 valid pixels, so the slots are a
first-in first-out queue of the pixels in flight and the 14th register
takes each pixel's own RGB. This does not rest on how the stages advance.
Stages without a valid pixel no longer hold an RGB, and nothing reads one
there. The 15 stage valid bits and enables are unchanged. The bench compares
every output pixel with the reference model, stalls and back-to-back frames
included, so a slot read for the wrong pixel fails it.

**R4 (C4, read return), one gate for the crossbar's read return pipeline.**
Enable: the next value of any first-stage read flag (a read from any of the
five read ports, three lanes and two pixel path ports), or any of the three
read flag stages set. The flags keep their values. The bank numbers beside
them no longer follow the requesters' row and column when no read is issued;
they are read only through the return register's gate, which opens only for
a read, and every read carries its bank number through the three stages as
before.

**R5 (C5), the input register takes a pixel only when one is offered.**
Gate enable ``px_in_ready`` and ``px_in_valid``. The position counters
change only on an accepted pixel already; the pixel and end-of-line
registers now hold their last accepted value instead of the bus's, and they
are read only when the input stage's valid bit, set only by an accepted
pixel, says so. The end-of-line check reads ``input_eol`` the cycle after an
accepted pixel, as before.

**L1 (C3), tree buffers.** The tree builder drives every leaf cluster with
``sg13g2_buf_4`` (``-sink_clustering_buffer``) and aims at a looser slew at
the registers (a setting of the tree builder's, kept with the flow's tool
settings); the grade's tree hooks, offsets and checks stay. On release 2.0's
placement such a tree passed the tree checks (macro leads 0.436 to 0.532 ns,
28 capture offsets), and ``report_power`` on the tree step's database at
default activity gave the clock network 10.61 mW against 11.79 mW for release
2.0's tree (a trial outside the records: its commands are in the release 2.1
run record). A slower clock edge also raises each register's clock pin
energy, which that figure leaves out, so L1 is judged on the power runs:
release 2.1 is laid out with and without it, side by side, to sign-off's
power runs of the three windows, and L1 stays only if it lowers all three
with the tree checks and path classes met.

Layout from synthesis with the grade's flow, hooks and ECO stage, in a build
folder of its own.

Savings and costs
-----------------

Estimates from the breakdown, per window in mW (a minus lowers power).

.. list-table::
   :header-rows: 1
   :widths: 6 10 10 10 34 30

   * - Change
     - Refresh
     - Streaming
     - Idle
     - How estimated
     - Cost
   * - R1
     - -2.15
     - -2.15
     - -2.15
     - the two BIST units' 2.21 mW, less the 3 pin registers (0.02) and 11 gates' clock pins (0.04)
     - 11 gates, about 150 cells of rest detection, each collar's beside it; new gated branches for the tree to balance
   * - R2
     - -0.08
     - -0.08
     - -0.08
     - 12 registers at 7.0 uW
     - 1 gate, 2 cells
   * - R3
     - +0.05
     - -3.50
     - +0.05
     - 468 of the 504 RGB registers clocked once in 13 advances (4.51 to 0.64 mW), less 26 pointer registers (0.09, behind the stage gates), 14 gates' clock pins (0.05) and the 36-bit 13-way read multiplexer (about 0.2); the stage gates' subtrees that lose 468 registers are not counted
     - 14 gates, 26 pointer registers, about 450 cells of multiplexer, about 0.4% more area; new paths from the slots through the multiplexer to the 14th register, from the luma stage's RGB to 468 slot inputs, and from the pointers to the slot gates, all within one stage, in a path class of their own
   * - R4
     - 0
     - -0.50
     - -0.50
     - 60 registers at 7.0 uW and their leaf buffers (about 0.08)
     - 1 gate, about 10 cells; the enable joins the lanes' and pixel path's request lines that the bank routing already reads
   * - R5
     - 0
     - 0
     - -0.50
     - 59 registers at 7.0 uW and the input gate's leaf buffers (about 0.1)
     - 1 AND gate on the path from ``px_in_valid`` to the input gate's enable, shorter than the existing paths from that port
   * - L1
     - -0.80
     - -1.10
     - -0.50
     - the tree step's 1.18 mW, scaled by each window's tree power against the 11.79 mW of the tree step's report, rounded down to 0.1 mW
     - smaller leaf drivers and a looser slew: tree latency and each macro's lead change; hold repair may add buffers
   * - total
     - -3.0
     - -7.3
     - -3.7
     -
     -

None of the changes touches a port, the register map, the refresh schedule
or the pixel path's latency. Cells: about 32,206 + 650, far from the ceiling
of 62,000.

Not taken:

- C6, the unpaired lane's column walks: taking both cells of a word in one
  walk would save at most about 6.4 mW of access energy in the refresh
  window (2,720 reads and 2,720 writes), but it changes the filter engine's
  schedule and the refresh's cycle count.
- C7: the grid builder's ungated registers each need their own argument for
  at most 0.85 mW idle; the pixel path's stage control and the register bus
  registers are the gates' own enables and the bus handshake; operand
  isolation finds little (combinational logic is 0.01 mW idle and the
  streaming window's 3.7 mW is the arithmetic at work); the SRAMs' enables
  already rise only for an access; downsizing data buffers would take slack
  from the pixel input class, the tightest (+0.209 ns at sign-off).

Targets
-------

At fast_1p32V_m40C on sign-off's extraction, with the macros counted by the
same script as in release 2.0 and their additions measured on 2.1's layout.
Sign-off's ``power_mw`` of the configured window includes the [power] macro
additions (66.99 mW in release 2.0's record; 40.87 mW without them), so the
goal on it bounds the counted figure. The goal must fail with release 2.1's
configuration on release 2.0's layout, and the streaming and idle bounds are
own checks that must fail on release 2.0's power runs:

.. list-table::
   :header-rows: 1

   * - Window
     - Release 2.0
     - Plan estimate
     - Target
   * - streaming (sign-off's power step over the window, as for 33.54 mW)
     - 33.54 mW
     - 26.2 mW
     - at most 29.0 mW (the requirement: 30.19 mW, 10% below)
   * - refresh (the configured window; goal on ``power_mw``)
     - 66.99 mW
     - 64.0 mW (64.8 without L1)
     - at most 65.5 mW, a goal that fails on release 2.0's layout
   * - idle (the workload's last idle cycles)
     - 10.45 mW
     - 6.8 mW
     - at most 8.0 mW

Every target of release 2.0 holds, as the speed grade plan lists them: clk
at 7.407 ns in func and bist with the period goal, APB at 20 ns and shift at
50 ns; +0.15 ns in every path class after the tree and no negative slack at
sign-off; hold, port budgets and port register skew; [frozen] 8 of 8 against
release 1.3; drop, supply current against the grid's own 70% margin, taps and
the clock trunk at 1.25 x; data slew 1.0 ns; refresh at most 14,000 cycles
with no stall; the locked bench on the RTL and at gate level at 7.407 ns;
mutants and coverage no lower than release 2.0's; BIST on the final netlist
at 135 MHz, scan shift through every chain, capture timing and reset-X; the
tree checks and collar distances; a fresh global route with no edge over
capacity.

The supply at 1.25 x, scaled from release 2.0 (63.4 mA a rail, 0.868%, busiest
tap 14.93 mA) by 64.0 / 66.99: about 60.6 mA, 0.83% and 14.3 mA, still above
release 1.3's 55.9 mA, 0.798% and 12.9 mA.

Release 1.3's refresh share
---------------------------

Release 1.3 drew 59.05 mW in the refresh window at 118 MHz. At 135 MHz the
same accesses fall in 12.6% less time, so the macros alone draw 44.6 mW; the
logic would have to come down from 22.4 to 14.4 mW, by 35%, for the window to
reach 59.05 mW. The changes above bring it to about 64.0 mW, 5.0 mW (8%)
over release 1.3. Only fewer macro accesses (C6) could close most of the
rest, and that is a change of the refresh schedule for a later release.

Checks for each change
----------------------

- R1, R2: the equivalence proof above and its spoiled copy; the bench's bist
  and bist-fault runs; BIST on the final netlist at 135 MHz with injected
  faults.
- R3, R4, R5: the arguments above, the locked bench on the RTL and at gate
  level, mutants and coverage; the final netlist proven equal to release
  2.1's RTL. A surviving mutant in the new enables is listed with its
  argument, since the bench and its cases stay as locked.
- Every new gate: an RTL assertion that it is closed where its registers
  rest (the BIST gates five edges after the sampled ``bist_en`` falls with no
  run, the read return gate with no read in flight, the input gate with no
  pixel offered), so that an enable stuck open fails the RTL runs.
- L1 and all: the tree checks; the path classes placed, after the tree and at
  sign-off, with the RGB buffer's paths (slots, pointers and slot gates) in a
  class of their own; hold at sign-off; scan shift through every chain with
  the new gates on the chains' clocks; capture timing; reset-X; utilization
  after synthesis and a fresh global route with no edge over capacity.
- Power: sign-off's power runs of the three windows before and after, by
  group and by unit; the goal on ``power_mw`` with release 2.1's
  configuration on release 2.0's layout, which must fail; the streaming and
  idle bounds as own checks, which must fail on release 2.0's runs.

Outcome
-------

Release 2.1 was built as planned with R1 to R5, without L1, and with a last
slew repair on the routed layout. At the power corner it draws 64.15 mW in
the refresh window, 25.45 mW while streaming and 6.15 mW idle, against the
targets of 65.5, 29.0 and 8.0 mW (run record "Release 2.1"). L1 lowered the
refresh and streaming windows by 0.19 and 0.14 mW but raised the idle window
by 0.20 mW, so it was left out. The main draw of mutants on release 2.1's
RTL caught 25 of 30 with the locked bench, under release 2.0's 26 and the
specification's 85%. The weight table's reset bench, an extra bench, raises
it to 26 of 30 outside the release bars, but a release counts the locked
bench alone, so the item stays open there.
