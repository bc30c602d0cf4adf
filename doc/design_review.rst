Bauxite-LTM design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan (first table). A second reading of the plan found
the cases of the second table. The plan changed with their fixes, and the
changed plan was reviewed again by a reviewer who had only the requirements
and the specification (third table). Each finding is a failing case that was
worked through the plan. The tables give the fix that the specification now
carries, or the reason for none, and the test or run that covers it. Bench
runs are named by their plusargs.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Full-rate 1920-pixel lines, frame closed by a new px_in_sof at line 600. The sof pixel transfers in the cycle that ends the frame, so it would reach the grid window and the grid builder while the refresh uses the banks, and the refresh would be measured as one cycle.
     - high
     - The closing sof pixel is held in the input register until the refresh ends, px_in_ready is low from the next cycle, and the refresh time counts from that pixel to px_in_ready rising.
     - ``+test=workload`` (FIGURE refresh_cycles and stall_cycles); RTL assertion that no pixel enters the grid builder or the pixel path during a refresh, active in every run
   * - R2
     - Column passes with read-to-write distance 3 and 67 cell rows: at each change of word column a read of row 0 meets a write of row 64 in bank 0; a third pair offset by two rows meets a write in bank 0 every cycle when the distance is 6.
     - medium
     - Third-unit offset o with o mod 4 not in {0, d, -d}; each column sweep padded to a multiple of 4 cycles; the specification proves the schedule conflict-free for d = 6, o = 1.
     - ``+test=heights`` (grid heights of every residue mod 4 and a single cell row); the crossbar's one-request-per-bank assertion in every run; the LANES 3 to 6 bench target
   * - R3
     - March C- on all ten macros at 118 MHz draws 84 mW and the eight-bank clear 76 mW, against 35 mW for the four-lane refresh that the grid is sized for.
     - medium
     - BIST in three groups of at most four macros; the clear writes four banks at a time (1,020 cycles).
     - ``+test=bist`` with the RTL assertion that at most four macros are enabled in a cycle; the power record lists macro accesses per cycle in BIST, clear and refresh
   * - R4
     - After reset, software writes 1280 x 720 and COMMIT; nothing is copied until a refresh, so the first frame is taken at 1920 x 1080 and flagged.
     - medium
     - COMMIT applies at once between frames; a status bit shows a pending COMMIT.
     - ``+test=stream`` (non-default size programmed after reset, first frame taken at that size, no error bit)
   * - R5
     - rst_n low for 20 ns while a table write's request is up: the core samples the held request after its reset and performs the write, while the register bus ends the access with an error.
     - high
     - The core takes a request only after it has seen it low once since reset; the register bus ends a pending access with apb_pslverr while the core is in reset and waits for the acknowledge to fall.
     - ``+test=resets`` (20 ns pulse during a table write, then a write and a readback in the first apb_pclk cycle after the reset ends)
   * - R6
     - The first size bar allowed three times the estimate.
     - medium
     - The locked size is 41,333 cells, a bar of 62,000.
     - the sign-off size check on every synthesis; the count per unit in the run records
   * - R7
     - The shadow and active tables (about 2,700 scan flops, 170,700 um2) are 117% of the north channel.
     - medium
     - Only ltm_apb_if, the synchronizers and the clock roots sit in the channel; the weight table is placed with the grid builder, the gamma and detail tables beside the gain stages.
     - the floorplan target script measures how far each table's active registers lie from their readers and keeps other logic out of the north channel
   * - R8
     - Four lanes, px_out_ready low for 6,000 cycles after the last pixel: a refresh that waits for the output to drain ends near 14,400 cycles.
     - medium
     - The passes start once the last pixel has left interpolation; only the COMMIT copy waits for an empty pixel path.
     - ``+test=stall`` (a 20,000-cycle stall at the end of a frame leaves the refresh time unchanged)
   * - R9
     - The trunk current was stated at 1.32 V and the drop at 1.2 V, not at the conditions that the requirements set.
     - low
     - Trunk current is 1.25 x C x V x f at the power corner's supply and 118 MHz; the drop limit is 1.6% of the supply at the IR corner at 1.0 times the power.
     - the specification's Power grid section; the IR and current report of the first full layout

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A frame that loses one line is closed only by the next frame's px_in_sof, so its refresh (over 8,000 cycles) blocks the next frame's active video, which can lose lines in turn.
     - high
     - A running frame is closed after FRAME_TIMEOUT idle input cycles (reset value 2,048), so the refresh runs in the blanking.
     - ``+test=frames`` (a frame without its last line, closed by the time-out during idle input)
   * - S2
     - The core-in-reset flag changes asynchronously to the register bus logic that samples it, so apb_pready and apb_pslverr can disagree after a metastable capture.
     - high
     - The flag passes through two more apb_pclk flops that rst_n does not reset, and the handshake uses only their output.
     - sign-off's crossing check on the flag's synchronizer; ``+test=resets`` (rst_n falling just before an apb_pclk edge while a write waits)
   * - S3
     - A stall that begins a few cycles before a frame's last pixel freezes that pixel ahead of interpolation, and the refresh waits for the output without limit.
     - medium
     - The output FIFO has one spare entry for each stage up to interpolation, and after a frame ends the pipeline advances until the last pixel has left interpolation.
     - ``+test=stall`` (stall starting before the frame's last pixel)
   * - S4
     - An early end after five lines of a cell row gives a shift-based mean of 31% of the true mean, and on the first frame after reset a grid with rows never measured becomes valid.
     - medium
     - A cell row cut short is discarded and its cells keep their previous content; only a complete frame turns an invalid grid valid.
     - ``+test=frames`` (early end in mid cell row on the first frame after a size change, then a unity-gain frame)
   * - S5
     - A COMMIT pending while the output stalls is copied in a line blanking of the next frame, and one set while the output stalls after a refresh is copied while the last frame's pixels are still in the path.
     - medium
     - The copy happens only with an empty pixel path, and px_in_ready stays low while a COMMIT waits between frames.
     - ``+test=commit`` (COMMIT pending at a frame end with px_out_ready held low)
   * - S6
     - After a core reset in mid-frame, the first accepted pixel has no px_in_sof, and the plan does not say whether it is pixel (0, 0).
     - medium
     - Outside a frame, pixels without px_in_sof are accepted and discarded (NO_SOF) until one with it arrives; the same holds after BIST and after a frame's last pixel.
     - ``+test=resets`` (core reset in mid-stream), ``+test=frames`` (extra lines after a frame)

Review of the changed plan
--------------------------

The reviewer also simulated every bank request of the refresh schedule for
LANES 3 to 6, GW 1 to 120 and GH 1 to 68 in all four passes, and found no
conflict; with the padding removed the same script found thousands.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A COMMIT written during a frame that then ends early on px_in_sof: DRAIN waits for an empty path, but the held pixel is always in the input register, so the copy never happens and px_in_ready stays low.
     - high
     - The held pixel is not counted in the empty test; the copy happens before it is released, and its frame takes the new size, tables and validity.
     - ``+test=commit`` (COMMIT pending at an early end)
   * - C2
     - The forced advances after an early end would carry the held pixel into luma and the window before the refresh, and a line-0 read issued before the refresh returns old data.
     - medium
     - The input register holds the closing pixel apart from the pipeline's advance; the line-0 read is issued after the refresh's last write.
     - ``+test=workload``, ``+test=frames`` and ``+test=stall`` (every output pixel after an early end compared with the model)
   * - C3
     - With LANES 3 the unpaired lane must read one row and write another in every cycle of a column pass, but has only one crossbar port.
     - medium
     - The unpaired lane of an odd LANES has a second crossbar port.
     - the LANES 3 to 6 bench target; the crossbar assertion
   * - C4
     - Height 720: on lines 712 to 719 both pixel path read ports address row 44 in bank 0.
     - medium
     - The second port reads only when j1 differs from j0.
     - the crossbar's one-request-per-bank assertion, which counts the pixel path ports, in every run (each case has clamped last lines)
   * - C5
     - A lone core reset returns an event toggle from 1 to 0, which the register bus takes as an event.
     - medium
     - The bus side ignores the toggles for four cycles after either reset and while the core-in-reset flag is set.
     - ``+test=resets`` (no interrupt bit without an event after either reset)
   * - C6
     - Two stray pixels in consecutive cycles toggle NO_SOF twice within one apb_pclk period, and the event is lost.
     - medium
     - A toggle moves at most once every six clk cycles, and events in between merge.
     - ``+test=frames`` (stray pixels in consecutive cycles)
   * - C7
     - With the time-out reset value of 8,192 and three lanes, a lost line gives 8,192 + 11,140 cycles, over the 14,000 left for the refresh.
     - medium
     - The reset value is 2,048.
     - ``+test=regs`` (reset value); the cycle budget in the specification
   * - C8
     - The 14,000-cycle bound "whatever px_out_ready does" cannot hold for px_in_ready under a stall that outlasts the refresh.
     - medium
     - The bound applies to the refresh's end; px_in_ready rises at the later of that and the first cycle in which the pipeline can advance.
     - ``+test=stall`` (a stall shorter than the full-grid refresh leaves the refresh time unchanged)
   * - C9
     - The APB budget leaves 20 - 11 - 11 - 0.25 = -2.25 ns for a path from an input to an output.
     - medium
     - apb_pready, apb_pslverr and apb_prdata are flop outputs.
     - sign-off's port budget check in every mode
   * - C10
     - The SRAM read budget used the table's best clock-to-output, 6.42 ns, where a realistic clock slew gives 6.47 ns.
     - low
     - The budget is 1.43 ns.
     - placed timing of the macro read paths
   * - C11
     - A COMMIT seen in the cycle in which a px_in_sof pixel is accepted in WAIT_SOF has two readings.
     - low
     - It waits for the end of the frame that this pixel starts.
     - not tested: the bench cannot place a COMMIT in one clk cycle across the crossing
   * - C12
     - A px_in_sof on the last pixel of a frame is both a normal and an early end.
     - low
     - It is an early end.
     - not tested
   * - C13
     - bist_en rising with pixels still in the FIFO breaks the hold rule of px_out_valid, and the macros need an idle cycle around A_BIST_EN.
     - low
     - Mode pins change only with an empty pixel path; the clear starts no earlier than the second cycle after bist_en falls.
     - ``+test=bist``
   * - C14
     - A core reset that comes after the core has acknowledged an access can end that access without an error.
     - low
     - Such an access completes normally; the core's read data register has no reset and keeps its value.
     - not tested: the window is a few nanoseconds wide
   * - C15
     - After a frame that was cut short, the grid holds old, refreshed rows, which "the grid made from the previous frame" does not describe.
     - low
     - The interface specification now refers to the grid that the Frame control section defines.
     - ``+test=frames`` (early end, then a scaled frame)
   * - C16
     - The grid clear's four writes a cycle draw 37.8 mW from the macros, 7% more than the four-lane refresh's reads and writes.
     - low
     - None: the clear lasts 1,020 cycles with the lanes and the pixel path idle; the power record of the first full layout states the macro accesses of each window.
     - the power record of the first full layout
