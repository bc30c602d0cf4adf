Power breakdown of release 2.0
==============================

Where release 2.0's power goes, on its signed-off layout (commit 31d6f6a's
files, rebuilt here to the checksums of its release record by ``make
release-2.0-check``) with sign-off's extraction at fast_1p32V_m40C, in three
windows of the workload run at 7.407 ns:

- the refresh window, the configured one: the refresh of the whole grid after
  the first frame, 11,073 cycles (``refresh_start_ns`` to ``refresh_end_ns``);
- the streaming window: the last frame, 1920 x 16 pixels at full rate and
  scaled with a valid grid, 30,719 cycles (666,966 to 894,502 ns);
- the idle window: the workload's last 128 cycles but 20, after its last
  register access, with ``clk`` running and neither pixels nor a refresh
  (900,191 to 901,139 ns). The breakdown script fails the window unless
  ``px_in_valid``, ``px_out_valid``, the filter engine's busy flag, the
  register handshake's acknowledge and ``apb_psel`` rest low in it; offered the
  streaming window instead, it fails (``make grade-power-breakdown`` runs
  ``power-breakdown-bad``).

Commands::

   make grade-macro-power                                  # refresh window, macros counted
   make grade-own-checks GRADE_TARGETS=stream-window       # streaming window
   make grade-idle-window                                  # idle window
   make grade-power-breakdown                              # the three breakdowns
   make power-tables POWER_TABLES_FOLDERS=build/grade/breakdown POWER_TABLES_LABELS=release-2.0 \
        POWER_GATES_REPORT=runs/power_gates_2v0.rpt

Each window is sign-off's own power step (``signoff run --only power`` for
the refresh window, ``--only power,ir`` for the other two, on copies of the
grade's configuration with only the window changed):

::

   refresh  figures: power_mw=40.871   (macros as the power step sees them; 66.99 with the additions)
   stream   figures: power_mw=33.538
   idle     figures: power_mw=10.453

What the figures rest on
------------------------

- Activity: sign-off's simulation of the workload on the routed netlist in
  Verilator, without cell delays; each pin's toggle count and time high over
  the window (the power run's ``activity/activity.tcl``). Glitches are not in
  it, so combinational power is a lower bound.
- Cells: the kit's Liberty at fast_1p32V_m40C, with sign-off's extraction.
  The power step's instance report (``power/instances.tsv``) gives each
  instance's internal, switching and leakage power; switching power is
  booked to the cell that drives the net, so a clock buffer's row holds its
  net's wire and the clock pin capacitance of the registers that it drives.
- SRAM macros: the power step weighs the macros' read and write tables by
  the product of their enables' duty, which misses most of an access; in the
  refresh window the breakdown counts them as ``make grade-macro-power``
  does, at the access counts of the workload (from the case and the
  specification's schedule, not from the simulation) with the fast view's
  read and write energies (87.03 and 104.64 pJ for a 512x64 access). The
  streaming and idle figures are the power step's, as release 2.0's
  33.54 mW was; counted, the streaming window's macros draw 1.55 mW rather
  than 0.19 mW.
- Groups: ``scripts/power_breakdown.py`` traces the clock network in the
  routed netlist from ``clk`` and ``apb_pclk`` through buffers and clock
  gates to each register and macro pin. "Register clock pins" is each
  register's clock frequency times its cell's energy per clock cycle, 52.1 fJ
  for ``sg13g2_sdfrbpq_1`` (the median over the registers whose D and Q rest
  in the window, the same in all three windows); "register internal and
  data" is the rest of the registers' internal power and their output nets.
  That split is an estimate; every other figure is the power step's.
- Units: by instance name; a buffer behind a clock gate belongs to the gate's
  unit, an ungated clock buffer to the unit of every register below it, or to
  "clock tree, shared levels" when they are in several units; port and
  repair buffers to the unit that they drive. The gates' own power is the row
  "clock gates".

By group
--------

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - group
     - refresh, release-2.0
     - streaming, release-2.0
     - idle, release-2.0
   * - clock tree buffers and nets
     - 8.220
     - 11.593
     - 5.383
   * - clock gates and gated nets
     - 0.514
     - 0.505
     - 0.375
   * - register clock pins
     - 11.146
     - 14.368
     - 4.638
   * - register internal and data
     - 0.822
     - 3.155
     - 0.017
   * - combinational logic
     - 1.635
     - 3.695
     - 0.007
   * - SRAM macros
     - 44.621
     - 0.189
     - 0.000
   * - leakage
     - 0.033
     - 0.033
     - 0.033
   * - total
     - 66.991
     - 33.538
     - 10.453

The clock is most of the logic's power: the tree and the registers' clock
pins draw 26.0 of the streaming window's 33.5 mW (77%) and 10.0 of the idle
window's 10.5 mW (96%). In the refresh window the SRAM macros draw 44.6 mW
(67%), and the logic 22.4 mW. Sign-off's own split of the refresh window
puts 8.74 mW in the clock network (``clock_power_mw``).

By unit
-------

.. list-table:: Power by unit (mW), each unit's clock tree, gates' own power in the row of the gates
   :header-rows: 1

   * - unit
     - refresh, release-2.0
     - streaming, release-2.0
     - idle, release-2.0
   * - SRAM macros
     - 44.675
     - 0.200
     - 0.008
   * - pixel path: stages and control
     - 0.347
     - 13.468
     - 0.347
   * - bank crossbar
     - 4.702
     - 0.858
     - 0.798
   * - filter engine, ports and control
     - 4.426
     - 0.016
     - 0.016
   * - input stage
     - 0.341
     - 3.863
     - 0.997
   * - clock tree, shared levels
     - 3.725
     - 3.725
     - 3.725
   * - pixel path: divider
     - 0.000
     - 1.969
     - 0.000
   * - output stage
     - 0.163
     - 1.862
     - 0.163
   * - BIST collars
     - 1.769
     - 1.760
     - 1.760
   * - SRAM wrappers
     - 1.364
     - 0.186
     - 0.072
   * - grid builder
     - 0.861
     - 1.319
     - 0.853
   * - filter engine lane 2
     - 0.870
     - 0.014
     - 0.014
   * - scale
     - 0.000
     - 0.869
     - 0.000
   * - filter engine lane 1
     - 0.820
     - 0.000
     - 0.000
   * - filter engine lane 0
     - 0.777
     - 0.003
     - 0.003
   * - pixel path: interpolation
     - 0.064
     - 0.617
     - 0.064
   * - clock gates
     - 0.514
     - 0.506
     - 0.376
   * - detail gain unit
     - 0.001
     - 0.487
     - 0.000
   * - BIST controller
     - 0.454
     - 0.451
     - 0.449
   * - registers and tables
     - 0.420
     - 0.444
     - 0.418
   * - gamma gain unit
     - 0.004
     - 0.422
     - 0.000
   * - register bus
     - 0.366
     - 0.366
     - 0.367
   * - top level: port buffers and ties
     - 0.306
     - 0.112
     - 0.001
   * - core reset synchronizer
     - 0.021
     - 0.021
     - 0.021

Of the 7,735 registers, 7,081 sit behind one of the 159 clock gates; in each
window a register whose clock ran at all is "clocked" in the breakdown
reports. Each gate's enable duty in each window is in
``runs/power_gates_2v0.rpt`` (generated); by unit:

.. list-table:: Clock gates by unit: number, registers and nested gates behind them, and the mean share of clock edges that they pass in each window
   :header-rows: 1

   * - layout
     - unit
     - gates
     - behind them
     - refresh
     - streaming
     - idle
   * - release-2.0
     - SRAM wrappers
     - 10
     - 640
     - 17.2%
     - 0.9%
     - 0.0%
   * - release-2.0
     - bank crossbar
     - 21
     - 848
     - 32.8%
     - 0.3%
     - 0.0%
   * - release-2.0
     - filter engine lane 0
     - 2
     - 86
     - 86.6%
     - 0.0%
     - 0.0%
   * - release-2.0
     - filter engine lane 1
     - 2
     - 86
     - 86.6%
     - 0.0%
     - 0.0%
   * - release-2.0
     - filter engine lane 2
     - 2
     - 86
     - 86.1%
     - 0.0%
     - 0.0%
   * - release-2.0
     - filter engine, ports and control
     - 1
     - 409
     - 99.2%
     - 0.0%
     - 0.0%
   * - release-2.0
     - grid builder
     - 7
     - 160
     - 0.1%
     - 16.3%
     - 0.0%
   * - release-2.0
     - input stage
     - 4
     - 243
     - 0.0%
     - 75.0%
     - 25.0%
   * - release-2.0
     - output stage
     - 11
     - 418
     - 0.0%
     - 18.2%
     - 0.0%
   * - release-2.0
     - pixel path: interpolation
     - 3
     - 111
     - 0.0%
     - 3.1%
     - 0.0%
   * - release-2.0
     - pixel path: stages and control
     - 15
     - 1136
     - 0.0%
     - 100.0%
     - 0.0%
   * - release-2.0
     - register bus
     - 2
     - 72
     - 0.0%
     - 0.0%
     - 0.0%
   * - release-2.0
     - registers and tables
     - 79
     - 2786
     - 0.0%
     - 0.0%
     - 0.0%

.. list-table:: Registers behind a clock gate, by unit
   :header-rows: 1

   * - unit
     - release-2.0
   * - pixel path: stages and control
     - 617 of 657
   * - bank crossbar
     - 848 of 936
   * - filter engine, ports and control
     - 409 of 411
   * - input stage
     - 243 of 279
   * - pixel path: divider
     - 235 of 235
   * - output stage
     - 418 of 434
   * - BIST collars
     - 0 of 208
   * - SRAM wrappers
     - 640 of 650
   * - grid builder
     - 160 of 230
   * - filter engine lane 2
     - 86 of 86
   * - scale
     - 100 of 100
   * - filter engine lane 1
     - 86 of 86
   * - filter engine lane 0
     - 86 of 86
   * - pixel path: interpolation
     - 173 of 182
   * - detail gain unit
     - 61 of 61
   * - BIST controller
     - 0 of 60
   * - registers and tables
     - 2786 of 2813
   * - gamma gain unit
     - 61 of 61
   * - register bus
     - 72 of 158
   * - core reset synchronizer
     - 0 of 2


Causes
------

1. **BIST controller and collars.** 268 registers (60 in the controller, 21 or 20
   in each of the ten collars) have no clock gate and are clocked every
   cycle in every window, though outside BIST none of them changes: 2.21 mW
   in each window with their leaf buffers, 6.6% of the streaming window and
   21% of the idle one.
2. **The pixel path's RGB delay line.** The 14 ``g_rgb`` stages carry each
   pixel's 36-bit RGB beside the arithmetic, so 504 registers are clocked on
   every advance: 4.51 mW in the streaming window with their own nets
   (13.4%), besides the stage gates' subtrees that feed them. Each value is
   written once and read once fourteen advances later.
3. **The clock tree.** 11.6 mW in the streaming window, 5.6 of it the
   buffers' internal power; leaf buffers are ``sg13g2_buf_8`` (183 running
   in the streaming window) or ``_4`` and gated subtrees start with
   ``sg13g2_buf_16``. The ungated levels from the root to the gates and the
   ungated registers draw 3.7 mW in every window.
4. **Bank crossbar.** The read return pipeline (15 read flags and 45 bank
   numbers) and the grid clear's counter (12 registers) have no gate, though
   the pipeline moves only after a grid read and the counter only in the
   clear after a reset: 0.80 mW in the idle window and 0.86 in the streaming
   one, with their leaf buffers.
5. **Input register.** Its gate opens with ``px_in_ready``, which is high
   whenever the input stage waits for a pixel, so its 59 registers (pixel,
   end of line, position) are clocked through every blanking cycle: 0.41 mW
   of the idle window's register clock pins.
6. **Refresh window: the macros.** 19,102 reads and 19,100 writes in 11,073
   cycles, 44.6 mW counted. 5,440 reads and 5,440 writes come from the
   unpaired lane, whose column walks take one cell of a two-cell word: at the
   fast view 12.7 mW of the window.
7. Smaller: the grid builder's 70 ungated registers (0.85 mW in the idle
   window with their leaves), the pixel path's 40 stage control registers
   (0.35 mW), the register bus's 86 registers on ``apb_pclk`` (0.37 mW),
   combinational logic (3.7 mW streaming, 0.007 mW idle) and leakage
   (0.03 mW at -40 C).

At 125 C the leakage is larger; this breakdown is at the power corner that
sign-off uses and does not give the heat at 125 C.
