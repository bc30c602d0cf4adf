Bench clock periods and checked counts
======================================

The faster speed grade runs the core clock at 135 MHz (7.407 ns) in func and
bist and may add register stages, with the testbench and the cases held
fixed. The bench therefore takes every clock period from a plusarg, and every
cycle count or latency that it checks is one that the Bauxite-LTM interface
specification or the Bauxite-LTM specification states. Release 1.2's figures
are the defaults, so sign-off's bench gives release 1.2's figures unchanged.

Periods and plusargs
--------------------

.. list-table::
   :header-rows: 1

   * - Bench
     - Clock
     - Plusarg
     - Default
     - Make variable
   * - bauxite_ltm_tb (all runs, the BIST runs included)
     - clk
     - +period_ns
     - 8.474 ns
     - BENCH_PERIOD_NS (from design.json)
   * - bauxite_ltm_tb
     - apb_pclk
     - +apb_period_ns
     - 20.0 ns
     - BENCH_APB_PERIOD_NS
   * - reset_x_tb
     - clk, apb_pclk
     - +period_ns, +apb_period_ns
     - 8.474 ns, 20.0 ns (were 8 ns and 20 ns)
     - BENCH_PERIOD_NS, BENCH_APB_PERIOD_NS
   * - scan_shift_tb
     - clk and apb_pclk, at one rate
     - +shift_period_ns
     - 50.0 ns (were 10 ns and 20 ns)
     - SHIFT_PERIOD_NS

Each edge of the main bench's clocks is placed from time 0, because a half
period such as 3.7035 ns rounds to whole picoseconds at every edge and the
old generator ran at 7.408 ns. At 8.474 ns and 20 ns the edges are where they
were. The plusargs are read in the variables' initializers, so the first
line of a run shows the periods it used. In Verilator the first match wins,
so a +period_ns placed before the one that sign-off appends takes effect.

Delays that stood for cycles of a clock are now multiples of that clock's
period: the resets run's core reset (50 apb_pclk cycles), its window for
refused accesses (30 apb_pclk cycles), the short core reset during a table
write (one apb_pclk cycle) and its offsets, the register bus resets, and the
reset lengths of scan_mode_resets (counted in clk edges). Offsets that only
keep an edge off another clock's edge (0.1 ns to 3.3 ns) are unchanged.
tb/bist_monitor.sv holds no period. Its ``#1`` only orders its summary after
the macros' reports.

``make bench-period BENCH_PERIOD_NS=P`` runs every plusargs entry of
design.json on the RTL with the simulator, three at a time, with
``+period_ns=P`` last, into ``build/bench_period_P/``. It fails unless every
run exits 0 and ends with BENCH PASS, and prints the FIGURE lines.

Counts that the bench checks
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Count in the bench
     - Stated in
   * - refresh time of every frame without a pending COMMIT or an output stall
     - at most 14,000 cycles (REFRESH_LIMIT), at every frame size
     - Interface specification, Pixel streams
   * - px_in_ready after a frame end (complete, early or time-out)
     - low in the next cycle
     - Interface specification, Pixel streams (event table)
   * - time-out
     - exactly FRAME_TIMEOUT cycles with px_in_ready high and px_in_valid low
     - Interface specification, Pixel streams (event table)
   * - full rate with px_out_ready high (stall_cycles 0)
     - no cycle with px_in_ready low and a pixel waiting
     - Interface specification, Pixel streams
   * - equal refresh times (stall case, SAME 0 1)
     - a 4,000-cycle output stall does not change the refresh time
     - Interface specification, Pixel streams
   * - px_in_ready and px_out_valid at rst_n
     - low 0.1 ns after rst_n falls, and at every edge while it is low
     - Interface specification, Where requests meet (rst_n alone)
   * - apb_pready, apb_pslverr and irq at apb_presetn
     - low 0.1 ns after apb_presetn falls
     - Interface specification, Where requests meet (apb_presetn alone)
   * - px_in_ready and px_out_valid in BIST mode
     - low from the second clk edge after bist_en rises
     - Interface specification, Where requests meet (bist_en high)
   * - bist_done after bist_en falls
     - low three clk edges later (stated: from the second)
     - Interface specification, Ports (bist_done)
   * - memory test length
     - 25,607 cycles, within 8
     - Specification, Memory BIST
   * - grid clear after a core reset or BIST
     - px_in_ready rises no sooner than 1,020 cycles after bist_en falls, and within 4,080
     - Interface specification, Where requests meet (rst_n alone, bist_en high), Specification, Frame control
   * - core release in scan mode
     - fewer cycles from rst_n to px_in_ready than through the synchronizer
     - Interface specification, Ports (scan_mode), Specification, Scan and clock gating
   * - bus registers, and errors of the Transfers table
     - no wait state (first access cycle)
     - Interface specification, Register map (Transfers)
   * - core register while CORE_IN_RESET is set
     - apb_pslverr in the first access cycle
     - Interface specification, Register map (Transfers)
   * - core register access without a core reset
     - at most 12 wait states (MOST_CORE_WAITS)
     - Interface specification, Register map (Transfers)
   * - STATUS after a change in the core
     - read 8 to 12 apb_pclk cycles later (settle, COMMIT, BIST), against a lag of 4
     - Interface specification, Register map (Fields)
   * - IRQ_STATUS after an event
     - read after 8 clk and 4 apb_pclk cycles (expect_irq_status)
     - Interface specification, Register map (Fields)
   * - irq after IRQ_STATUS or IRQ_ENABLE changes
     - checked 3 apb_pclk cycles later, against one
     - Interface specification, Register map (Fields)
   * - CORE_IN_RESET after reset_all, with CLEAR_BUSY still set
     - clear 20 apb_pclk cycles after rst_n rises
     - Specification, Register bus and tables (four flops), Frame control (1,020 cycles)
   * - accesses refused around a core reset in traffic
     - errors allowed until 30 apb_pclk cycles after rst_n rises
     - Specification, Register bus and tables
   * - COMMIT between frames (all cases, note_write)
     - px_in_ready low from before the COMMIT write ends on the bus
     - Interface specification, Where requests meet
   * - the cases' IDLE, WAIT 64 and register accesses in a running frame
     - a register access within 64 clk cycles, STATUS and IRQ_STATUS settled 64 clk cycles after their cause
     - Interface specification, Register map (Fields, Transfers), with the clock rule under Ports

The rows of the interface specification that the bench needed and did not
find are now stated there: px_in_ready after an early end and a time-out,
the refresh limit at every frame size and after a time-out, the IRQ_STATUS
and irq lags, the bound of twelve wait states, the first access cycle of an
error while CORE_IN_RESET is set, px_in_ready low across the end of a
COMMIT write, apb_presetn acting at once, and the pin latencies of bist_en
and bist_done. A sentence under Ports says that counts relating the two
clocks hold with clk at 118 to 135 MHz and apb_pclk at 50 MHz (at faster
core clocks the core reset's guard on the register bus loses its margin).

Bounds that only guard against a hang, each well above the stated figure:
SEND_PATIENCE and OUTPUT_PATIENCE (60,000 cycles against a refresh of at most
14,000 and the stall case's 4,000), APB_PATIENCE (200 apb_pclk cycles
against twelve wait states), the poll limits of wait_status_clear (200 and
400) and wait_core_out_of_reset (100, of which 23 were used), the cases'
WAIT_READY 20,000 and WAIT_IDLE 4,000, release_core's 4,080 cycles, and the
watchdog of 400,000 cycles. The fixed 1,060 cycles of wait_clear_done and
the 100 cycles at END are waits before a poll or a final count, not limits.

Changes
-------

- expect_irq_status waited 8 apb_pclk cycles, which held IRQ_STATUS to a lag
  that no document gave. It now waits the stated 8 clk and 4 apb_pclk cycles
  (148 ns instead of 160 ns at the release's clocks).
- After BIST, a px_in_ready that never rose was reported as "rose 4080
  cycles after bist_en fell", and only the pixel watchdog 60,000 cycles
  later failed the run. It now fails at once.
- The bench prints the longest register access without error and fails one
  over twelve wait states.

Results
-------

``make bench-period`` at both core periods, and sign-off's bench:

.. list-table::
   :header-rows: 1

   * - Figure
     - 8.474 ns
     - 7.407 ns
     - sign-off (8.474 ns)
   * - runs passed
     - 12 of 12
     - 12 of 12
     - bench 16 of 16 items
   * - refresh_cycles
     - 11,072
     - 11,072
     - 11,072
   * - stall_cycles
     - 0
     - 0
     - 0
   * - stream_start_ns
     - 8,817
     - 7,721
     - 8,817
   * - stream_end_ns
     - 399,290
     - 349,028
     - 399,290
   * - refresh_start_ns
     - 399,299
     - 349,036
     - 399,299
   * - refresh_end_ns
     - 493,123
     - 431,046
     - 493,123
   * - refresh window in cycles
     - 11,072.0
     - 11,072.0
     -
   * - stream window in cycles
     - 46,078.9
     - 46,079.0
     -
   * - longest register access
     - 7 wait states
     - 7 wait states
     -

Sign-off's figures equal release 1.2's. The windows follow the period: both
are the same number of cycles at either period, and only their start, which
includes the resets and the register polls on apb_pclk, is not an exact
multiple of it (1,040.5 and 1,042.4 cycles). The 67 counts that the runs
print (refresh times, marks, the BIST length, px_in_ready after the clear)
are identical at both periods. Before the change the bench at 7.407 ns also
passed, but its clock ran at 7.408 ns, so its refresh window was 82,021 ns
instead of 82,010 ns.

Other runs with the new defaults:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make reset-x`` (RTL)
     - RESET X PASS at 8.474 ns (checked_edges 1,458, was 1,230 at 8 ns) and at 7.407 ns (1,408)
   * - ``make reset-x-bad``
     - fails as expected
   * - scan shift on release 1.2's placed and routed netlists, 50 ns
     - SCAN PASS, all eight chains at their lengths (1,082 to 1,083 and 158)
   * - ``make bist-routed bist-routed-faults`` on release 1.2's routed netlist
     - pass at 8.474 ns and at 7.407 ns, 25,607 cycles each

The scan shift and BIST runs read release 1.2's netlists from the release
build, because this build folder holds no layout. ``make scan-shift-bad``
and ``make bist-routed-bad`` were not run.

Failures seen
-------------

``make bench-period BENCH_PERIOD_NS=12`` fails, with stream, backpressure,
heights and commit failing their first frame's line ends:

::

   test=stream: FAIL, exit 0, last line: BENCH FAIL
   ERROR at 13434.0 ns, cycle 1119: output pixel 63: got sof 0 eol 0 data 01a018000, expected sof 0 eol 1 data 01a018000
   12 runs at 12 ns, 4 failed

At 12 ns the 1,020-cycle grid clear after reset lasts 12.2 us, and the
cases' COMMIT write ends at 11.96 us, inside it. When the clear ends
px_in_ready rises for one cycle although the COMMIT is pending, the waiting
px_in_sof pixel is taken, and the frame runs at the reset size of 1920 with
the COMMIT held until its end. The cases pass at 11 ns and faster because
their COMMIT comes after the clear.

This is a miss of the RTL at any period. The frame controller's table in the
specification (Frame control) raises px_in_ready in WAIT_SOF only while no
COMMIT waits, but on the move from CLEAR to WAIT_SOF the frame controller
sets px_in_ready without looking at the pending COMMIT, and a px_in_sof
pixel taken in that cycle has priority over it. A COMMIT written during the
grid clear after a core reset or after BIST is therefore not applied before
the first frame when its first pixel is already offered. No run at the
release's clocks reaches it, and no case or run of the bench tests it.

The new checks were seen to fail once:

- ``+apb_period_ns=2`` on the regs run fails on the wait-state bound
  (``read of 004 took 15 wait states, over 12``).
- A copy of the frame controller that stays in BIST after bist_en falls
  fails the bist run with ``px_in_ready did not rise within 4080 cycles
  after bist_en fell``. The old bench printed ``px_in_ready rose 4080 cycles
  after bist_en fell`` on the same copy.

Not checked
-----------

Sign-off's coverage on the changed bench (``--only design,bench,coverage``)
gives lines 99.727% (1,462 of 1,466) and branches 99.154% (586 of 591), as
before. Mutants were not run again for this change. The lag of
IRQ_STATUS is stated from the RTL (event flop, toggle at most every sixth
cycle, two synchronizer flops, edge detect), not proved. The spacing of the
event toggles is six clk cycles, 44 ns at 7.407 ns, against two apb_pclk
periods (40 ns) that it must exceed. The bound of twelve wait states rests on
the same reading and on the longest access seen (7), not on a proof.
