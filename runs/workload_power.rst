Workload with tone-mapping tables, and power at 135 MHz
=======================================================

The workload case gives the activity of both power windows. Until now it
loaded no tables and sent one 24-line frame at the reset size, ended early by
the next frame's ``px_in_sof`` so that the whole 120 x 68 grid is refreshed.
An early end leaves the grid invalid (Bauxite-LTM specification, sections
Frame control and Grid validity and unity gain), so that frame and the line
after it ran at unity gain, and the gain and scale units saw a constant
operand. Loading tables before the first frame does not change this, because
the first frame after a reset always runs with an invalid grid, and the
testbench takes both windows from the first frame end.

Change
------

The case now programs the TONE set and commits it before the first frame,
which sends the same 46,080 pixels as before. A FRAME_SIZE of 1920 x 16 and a
COMMIT are written after its last pixel, so the copy is made at the end of
its refresh. Two 16-line frames of another high-detail image follow at full
rate. The first completes and makes the grid valid, and the second is scaled
with the TONE gains and is the new streaming window. Its 30,720 pixels reach
14 of the 16 gamma segments and all 8 detail segments
(``python3 model/ltm_model.py corners workload``). The testbench holds
131,072 input pixels, so the later frames are 16 lines rather than 24. The
model checks the outcome as before, and ``python3 -m unittest`` passes.

No FIGURE line gives the scaled frame, so ``scripts/macro_power.py
--stream gained`` derives its window from the bench log. It starts at
``refresh_end_ns`` plus the completed frame's 30,718 remaining pixels and the
cycles of its refresh (``refresh after frame 2`` in the log), and spans
30,719 cycles. The log must give the period of the design description, and
``make stream-window`` checks that the power run's own log gives the same
window. A log without the second refresh, a log run at another period and an
instance report without LINE1 each stop the script with exit code 2.

The refresh window is still the refresh of the whole grid after the first
frame, but it now includes the cycle of the COMMIT copy:

::

   refresh after frame 1 (early end, 1920 x 16): 11073 cycles
   refresh after frame 2 (complete, 1920 x 16): 666 cycles
   refresh after frame 3 (complete, 1920 x 16): 666 cycles
   FIGURE refresh_cycles 11073
   FIGURE stall_cycles 0
   FIGURE stream_start_ns 11147
   FIGURE stream_end_ns 401620
   FIGURE refresh_start_ns 402400
   FIGURE refresh_end_ns 496233

Every frame streamed without a stall. The testbench fails a frame whose
input stalls while the output is ready, so the derived window carries no
stall.

Power at 118 MHz
----------------

All runs used the layout of release 1.2 at fast_1p32V_m40C. The refresh
window is ``signoff run signoff/bauxite_ltm_slew_eco.toml --only
design,bench,power,ir`` into ``build/power_tone``, with the configuration's
macro additions. Each streaming row is ``make stream-window`` with that
run's log: the scaled frame into ``build/stream_tone`` and the first frame
(``STREAM_FRAME=first``) into ``build/stream_first``. Macros are counted by
``scripts/macro_power.py`` at the fast SRAM view, so every figure with the
macros counted is an estimate.

.. list-table:: Both windows at 118 MHz, release 1.2 layout (estimates)
   :header-rows: 1

   * - Window
     - Power as seen (mW)
     - Macros as seen (mW)
     - Macros counted (mW)
     - Power, macros counted (mW)
     - Worst drop, 1.0 x
   * - refresh, before
     - 59.14 with the additions
     - 39.10 with the additions
     - 39.02
     - 59.14
     - 0.638% (VSS, 8.42 mV)
   * - refresh, after
     - 59.13 with the additions
     - 39.10 with the additions
     - 39.01
     - 59.13
     - 0.638% (VSS, 8.42 mV)
   * - streaming, before (first frame, no tables)
     - 29.64
     - 0.18
     - 1.67
     - 31.13
     - 0.492% (VDD, 6.49 mV)
   * - streaming, first frame with TONE loaded, unity gain
     - 29.93
     - 0.18
     - 1.67
     - 31.42
     - 0.494% (VDD, 6.52 mV)
   * - streaming, after (scaled frame)
     - 30.43
     - 0.17
     - 1.36
     - 31.62
     - 0.501% (VDD, 6.61 mV)

The "before" rows are release 1.2's, from the power integrity report. Unity
gain drew less. The scaled frame draws 0.50 mW more in the logic than the
unity-gain frame of the same run (combinational power 3.11 against
2.54 mW), and 0.31 mW less in the macros, because a one-row grid is read
once a word and the frame has fewer line sum accesses. With the macros
counted the streaming window rises from 31.13 to 31.62 mW (1.6%), and the
refresh window still draws 1.87 times as much. The drop of the streaming
runs leaves out the macros' missing power (1.19 mW after, 1.49 mW before).

Recomputed from ``build/power_tone`` (``--seen``), the macro additions are
2.85 mW for each 512x64 macro (4.871 mW counted, 2.022 mW seen on average)
and 0.02 mW for each 256x64 macro, as on release 1.2's own run. The
configuration keeps its 2.86 and 0.02 mW, and only the comment figures of
``[vars]`` change.

Power at 135 MHz
----------------

``make grade-power`` estimates the 135 MHz speed grade on the same layout
and extraction. It writes into ``build/grade_power/`` a design description
with ``clk`` at 7.407 ns, so that the bench runs the workload at that period,
a copy of ``constraints/func.sdc`` with the same period, and a configuration
that uses both. A power run of the refresh window without the additions
gave the macros as seen, and with the count at 7.407 ns the additions came
out at 3.26 mW for each 512x64 macro (5.572 counted, 2.313 seen on average)
and 0.02 mW for each 256x64 macro. The refresh window then ran with these
additions and the streaming window without them, each with ``--only
power,ir``. The workload passed at 7.407 ns with the same refresh cycles
(11,073) and no stall.

.. list-table:: 135 MHz on release 1.2's layout, fast_1p32V_m40C (estimates)
   :header-rows: 1

   * - Figure
     - 118 MHz
     - 135 MHz
     - Limit
   * - refresh window, power with the macros counted
     - 59.13 mW
     - 67.49 mW (41.37 as seen without the additions, 26.12 added)
     -
   * - streaming window, power with the macros counted
     - 31.62 mW
     - 36.10 mW (34.75 as seen, less 0.20, plus 1.55)
     -
   * - supply current of each rail, refresh window, 1.0 x
     - 44.80 mA
     - 51.13 mA
     -
   * - worst drop, refresh window, 1.0 x
     - 0.638% (VSS, 8.42 mV)
     - 0.729% (VSS, 9.62 mV), VDD 0.694% (9.16 mV)
     - 1.6% (``ir_drop_pct``)
   * - worst drop, streaming window, 1.0 x, without the macros' missing power
     - 0.501% (VDD, 6.61 mV)
     - 0.572% (VDD, 7.55 mV)
     - 1.6%
   * - worst drop, refresh window, 1.25 x
     - 0.798%
     - 0.911% (12.03 mV)
     - 2%
   * - worst supply element, 1.25 x, share of the derated limit
     - 63.6%
     - 72.6%, the Metal5 VDD strap at the tap at x = 3,460 um (3.49 mA on 4 um)
     - 100%, which is 60% of the LEF's limit
   * - Metal1, Metal4, TopVia1, TopMetal1 worst share, 1.25 x
     - 56.1%, 51.8%, 42.7%, 35.8%
     - 64.0%, 59.2%, 48.8%, 40.9%
     - 100%
   * - busiest tap, 1.25 x (VDD, x = 3,460 um, south)
     - 12.89 mA, 53.7%
     - 14.71 mA, 61.3% of the 2 x 2 TopVia2 array, three cuts needed
     - 100%
   * - clock trunk, largest of three nets, 1.25 x
     - 0.0389 mA
     - 0.0446 mA (``clknet_0_clk_trunk15754``, 0.2000 pF)
     - 0.24 mA

The 118 MHz drop and power figures are this record's runs. The supply
element, tap and trunk figures at 118 MHz are release 1.2's own, since the
refresh window moved by 0.01 mW. Every 135 MHz figure meets its limit. The
worst Metal5 strap, at 72.6% of the derated limit, is over the 70% margin that
the supply grid was sized to (Bauxite-LTM specification, section Grid
margins and strap widths), while the drop stays under its margin of half
the limit. The refresh window's power rose by 14.1%, close to the ratio of
the periods (14.4%), because leakage is a small part of it.

The supply and tap checks read the refresh window's current files, and the
clock trunk check the refresh run's extraction, with f = 135 MHz. That
extraction gives the trunk the same capacitance as release 1.2's sign-off
run. The refresh window draws 1.87 times the streaming window at 135 MHz as
well.

Not run or not checked
----------------------

- ``bist.sdc`` was not copied at 7.407 ns, because the power step runs in
  func mode only. No timing of the 135 MHz grade was run.
- The streaming window's drop leaves out the macros' missing power, and its
  supply and tap currents were not judged, since the refresh window draws
  more than 1.8 times as much at both periods.
- The scaled frame's grid has one cell row, so its illumination varies only
  along the row. A taller frame would not fit the testbench's input memory.
- The refresh still runs over a grid that the first frame filled in one cell
  row and the grid clear left at zero elsewhere. A full 1080-line frame
  would fill every row, but it would take about 2.1 million cycles, far
  beyond the testbench's time budget, so the refresh power of a full grid
  was not measured.
- The workload run is 1.03 ms of simulated time instead of 0.51 ms. All
  testbench runs on RTL took 12.3 s instead of 6.8 s, and the power step's
  run of the workload on the final netlist passed. Sign-off's gatesim,
  coverage and mutants checks were not run with the new case.
- The counts for the scaled frame follow the interpolation unit's reads for
  a one-row grid and a complete frame. They were not compared with a count
  from simulation.
- The specification's table of macro accesses, its refresh figure of
  11,072 cycles from the workload run and the test cases' description still
  give the old workload.
