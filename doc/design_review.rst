Bauxite-LTM design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan (first table). A second reading of the plan found
the cases of the second table. The plan changed with their fixes, and the
changed plan was reviewed again by a reviewer who had only the requirements
and the specification (third table). The later change that places the input
stage and the grid builder east of the line SRAMs was reviewed the same way
(fourth table), and so was the plan of the 135 MHz speed grade before its
design work (fifth table). Each finding is a failing case that was worked
through the plan. The tables give the fix that the specification now carries, or the
reason for none, and the test or run that covers it. Bench runs are named by
their plusargs.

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
     - ``+test=workload`` (FIGURE refresh_cycles and stall_cycles); the RTL assertion that no pixel enters the grid builder or the pixel path during a refresh, in every RTL run of sign-off's bench and coverage (CI) and of the simulator, but in no netlist run; with the held pixel released at the start of the refresh it fails the regs, frames, commit, stall and workload runs (``make review-assertions-bad`` in CI repeats the workload run)
   * - R2
     - Column passes with read-to-write distance 3 and 67 cell rows: at each change of word column a read of row 0 meets a write of row 64 in bank 0; a third pair offset by two rows meets a write in bank 0 every cycle when the distance is 6.
     - medium
     - Third-unit offset o with o mod 4 not in {0, d, -d}; each column sweep padded to a multiple of 4 cycles; the specification proves the schedule conflict-free for d = 6, o = 1.
     - ``+test=heights`` (grid heights of every residue mod 4 and a single cell row, and two grids nine cells wide, 136 x 8 and 144 x 96, in which the third unit works in more than one sweep at LANES 3, 5 and 6); the crossbar's one-request-per-bank assertion in every RTL run of sign-off's bench and coverage (CI); the LANES 3 to 6 bench target (``make lanes``, not in CI). With the third unit's offset at 0 the heights, stall and workload runs fail at LANES 3, and with column sweeps not padded to a multiple of 4 the heights run fails; ``make review-assertions-bad`` repeats both with the heights run in CI. At LANES 5 and 6 both spoils fail the heights run of the simulator's own bench (scratch runs of ``make lanes`` on spoiled copies, not in CI). An offset of 2 is not a one-line spoil and is not run in CI
   * - R3
     - March C- on all ten macros at 118 MHz draws 84 mW and the eight-bank clear 76 mW, against 35 mW for the four-lane refresh that the grid is sized for.
     - medium
     - BIST in three groups of at most four macros; the clear writes four banks at a time (1,020 cycles).
     - ``+test=bist`` and the grid clear after every reset, with the RTL assertion that at most four macros are enabled in a cycle, in every RTL run of sign-off's bench and coverage (CI); a clear of all eight banks at once fails all twelve runs and a BIST group of five macros the three BIST runs (``make review-assertions-bad``, CI); the power record lists macro accesses per cycle in BIST, clear and refresh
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
     - the LANES 3 to 6 bench target (``make lanes``, not in CI); the crossbar's assertion that the unpaired lane's second port only writes, in every RTL run of sign-off's bench and coverage (CI); with that port's writes turned into reads it fails the frames, heights, stall and workload runs (``make review-assertions-bad``, CI)
   * - C4
     - Height 720: on lines 712 to 719 both pixel path read ports address row 44 in bank 0.
     - medium
     - The second port reads only when j1 differs from j0.
     - the crossbar's one-request-per-bank assertion, which counts the pixel path ports, in every RTL run of sign-off's bench and coverage (CI); with the second port reading on a single row too it fails the stream, backpressure, frames, heights, resets and bist runs (``make review-assertions-bad`` repeats the stream run in CI); the other runs bring no such collision, and no pixel comparison shows it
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

Review of the placed floorplan
------------------------------

The specification's change that places the input stage and the grid builder
east of the line SRAMs, each in two parts and without a placement guide, was
reviewed after it was made by a reviewer who had only the requirements and
the specification. No finding is of high severity. Most findings ask for
evidence, which the table takes from sign-off of commit c9d2bc3: the routed
and extracted layout at the slow, typical and fast corners, with propagated
clocks and sign-off's own derates. The reviewer also recomputed the core and
channel sizes, the SRAM read budget and the refresh cycle budget, and found
them consistent.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - ``px_in_ready``'s register sits with the input stage's control at (2,030, 550) um and its pin on the west edge, so the output path crosses 2,110 to 2,305 um of wire in 8.474 - 0.25 - 3.8 = 4.42 ns less the launch clock delay and clock-to-output. The specification gave slack only for pixel input paths.
     - medium
     - None, because the path meets its budget. The specification now gives its slack beside the pixel input slack.
     - sign-off of commit c9d2bc3, output setup at the slow corner: 2.193 ns in func (2.195 ns in bist) from ``u_pixel_in.px_in_ready`` (Q) to ``px_in_ready``, output hold 1.789 ns at slow and 0.632 ns at fast. In the routed layout the register at (2,042, 590) drives a buffer at x = 1,848, which drives the output buffer at x = 621, 620 um from the pin. The run does not give the path's stage or wire delays, because its reports list only the five worst paths of each group and its endpoint table gives slack, start and end.
   * - P2
     - On an early end, a ``px_in_sof`` pixel accepted in cycle t must drop ``px_in_ready`` in t + 1, so ``px_in_valid`` and ``px_in_sof`` reach the frame state and ready registers at x = 2,030 in one cycle, over 2.1 to 2.3 mm plus decode in 4.42 ns, and the path cannot be pipelined. The 1.127 ns figure named neither its endpoint nor its stage.
     - medium
     - None to the design. The specification now names the endpoint and the stage of the figure.
     - sign-off of commit c9d2bc3 (routed layout, sign-off's extraction, propagated clocks, derates of 0.95 and 1.05, setup uncertainty 0.25 ns): the worst pixel input path, ``px_in_valid`` to ``u_pixel_in.phase_count[3]``, has 1.127 ns at slow, 2.394 ns at typical and 3.088 ns at fast. The run keeps only the worst path of each endpoint, and at the slow corner none starts at ``px_in_sof``, so its own worst slack there is not in the run. At typical and fast its worst path ends at ``u_pixel_in.phase[1]`` (2.915 and 3.438 ns).
   * - P3
     - The input stage's clock gates beside the clock root at x = 2,030 feed the 37 port registers near the pins over a gated branch of 1.6 to 1.7 mm, with skew at the port registers and hold between scan neighbours in shift. The specification gave no skew limit or insertion delay, nor said whether a gate beside the root is the trunk's first level.
     - medium
     - The specification now gives the skew limit at port registers (0.5 ns from the mean arrival of ``clk`` in the functional and BIST modes, 1.5 ns in shift) and says that no clock gate is part of the trunk, which ends at the first buffer level.
     - sign-off of commit c9d2bc3, port register skew of ``clk``: 0.114 ns at slow, 0.070 ns at typical and 0.036 ns at fast, the same in func (148 registers) and shift (162). Clock arrival at the pixel input registers is 2.074 to 2.154 ns at slow against a mean of 2.088 ns (the 36 data registers 2.076 to 2.085 ns), and 0.892 to 0.929 ns at fast against 0.899 ns. The placement put the data registers' gate (``u_pixel_in.u_input_gate``) at x = 2,005, and the clock tree stage moved it to (1,199, 627), where a leaf buffer eight levels below the root buffer drives it. Hold in shift at fast is 0.063 ns at worst in the input stage and 0.051 ns in the design.
   * - P4
     - Long single-cycle paths had no slack figure: the position counters at x = 2,030 to LINE0's address and the cell-end control (1,330 to 1,910 um), LINE1's read data to the grid builder's east part at x = 1,950 and on to the crossbar request register (1,170 um or more), the east part's LINE1 read request back to LINE1, and luma at x = 920 back to the sums at x = 200.
     - medium
     - None, because every such path meets setup at the slow corner.
     - sign-off of commit c9d2bc3, setup at the slow corner in func, from its endpoint table, which keeps the worst path of each endpoint. Of the endpoints whose worst path comes from the input stage, the worst has 1.344 ns in the grid builder (``pix_x[2]`` to ``partial_sum[17]``) and 1.331 ns in the pixel path. From LINE1 the worst has 2.711 ns in the grid builder, and from the grid builder 1.457 ns in the crossbar and 4.258 ns at LINE1. No endpoint has less than 1.094 ns in the grid builder, 2.328 ns in LINE0, 1.919 ns in LINE1, 1.314 ns in the crossbar or 1.127 ns in the input stage.
   * - P5
     - The placement's global route overflowed by 5 tracks, with no place, layer or routed DRC count. Wires between the two line SRAM channels go round the line SRAMs' east end or on Metal5 beside straps whose width and pitch the specification does not give, and there is no local density figure at the centre.
     - medium
     - A layout with narrower Metal5 straps is being made to bring the global route overflow to zero. The strap width and pitch stay in the physical design (section "Power grid").
     - routed layout of commit c9d2bc3 (run record "Routed design at RTL freeze"): 3 tracks of global route overflow, all on Metal5, one in each of three gcells, above GRID5's north-east corner at (1,534, 223) and in the crossbar at x = 2,311 to 2,326, y = 324. The detailed route ends without violations, and sign-off finds 0 routing violations and 0 DRC markers in 590 rules (the kit's extra decks not run). Metal5 straps are 4.0 um wide at 60.48 um for each rail, and Metal5 holds 1,722 mm of the 4,555 mm of signal wire. The run gives no local density figure.
   * - P6
     - The refresh window was taken as the worse on macro energy alone ("expected"), while the change gathers streaming logic near the middle taps, so the stream's drop and current were not bounded by the refresh case.
     - medium
     - None, because both windows were measured and the refresh window is the worse in power and in drop. It stays the configured window.
     - layout of commit c9d2bc3, workload run at the typical corner with six taps a rail (run record "Routed design at RTL freeze"): the refresh draws 28.6 mW with 0.349% static drop and the full-rate stream 23.3 mW with 0.312%, against 1.6%, so the rail currents are 23.9 and 19.4 mA at 1.2 V. The macros' share is 12.5 mW in the refresh and 0.1 mW in the stream, as the power step counts their accesses.
   * - P7
     - The table's positions are one commit's placer result stated as design. No guide holds them, CI's floorplan check does not check them, and only a whole sign-off guards the port budgets.
     - medium
     - The specification states that the placer decides where the two units lie, that sign-off's port budgets and timing checks guard their paths, and that the table is the record of the placed design of commit c9d2bc3.
     - sign-off's port budget and slack checks on each routed layout (``make signoff``); not checked in CI
   * - P8
     - The comparison is against a net-weight trial, not the first plan, "no slack gained" names no path or stage, and the figures come from placement and global route only.
     - low
     - The specification names the path and the stage of the comparison.
     - run record "Placement by data flow", after global placement with the placer's estimate (no repair, no clock tree): the worst slack from the pixel inputs is 0.840 ns for the placer's positions and 0.773 ns with the weights, and the global route overflow 5 and 13 tracks. The slack of ``px_in_ready`` was not recorded for either, and the trial was not routed, so only the placer's positions have routed figures (1.127 and 2.193 ns, sign-off of commit c9d2bc3). No layout with the two units in the line SRAM channels, as first planned, was routed.
   * - P9
     - LINE1 is shared by the two parts of the grid builder about 1 mm apart, and the specification gave no priority at LINE1. By the 16 j + 24 rule the two never meet with 16-line cell rows, but the specification did not say so.
     - low
     - The specification now gives the priority and the argument. The builder's own LINE1 accesses have priority in every cycle and come only in the last line of a cell row, and row j is written from line 16 j + 24, seven lines before the next last line, in at most 60 free cycles and a few more for each word that a bank port turns back.
     - an RTL assertion in the grid builder fails any run in which the row write wants LINE1 (every term of its fetch but the priority) in a cycle of the builder's own LINE1 accesses, in every RTL run of sign-off's bench and coverage (CI) and of ``make lanes``. It is an assertion and not a testbench check because sign-off's design check refuses a bench that reaches inside the design (seen failing on a bound check); the synthesized netlist with it is byte for byte the one without it. The heights case's 640 x 32 grid has rows of 20 words and a line 16 j + 31 after row 0's release; with the row write released only in last lines it fails the heights run on the check, which ``make review-assertions-bad`` needs (CI). With the priority alone taken out every run still passes, because no run makes the two meet. The frame end was probed only in scratch runs of the stream, heights and frames cases: with the flush started one cycle earlier, or the settle phase before it cut from ten cycles to one, the check did not fire, so the margin at a frame end is larger than the cases need and was not measured.
   * - P10
     - Stale phrases: "weight table with the grid builder at the west end", while its reader, the ratio lookup, lies at x = 1,080 to 1,280. "Column fetch" is not defined. "Near the pixel input pins (x = 320 to 410)" is 320 um from them. Which input bits are captured at x = 920 is not stated, nor the line SRAMs' x position.
     - low
     - Reworded in the specification. The weight table lies beside the ratio lookup, and the east part is named as the row write. The data input registers lie about 320 um east of the pins and capture every bit of ``px_in_data``, so none is captured at x = 920 (``px_in_valid`` and ``px_in_sof`` are captured at the control, ``px_in_eol`` at x = 1,810). The line SRAMs span x = 10 to 795 um.
     - cell positions by name in the placed design of commit c9d2bc3 and its routed layout
   * - P11
     - Hold at the fast corner on the pixel input paths was not given, nor the minimum input delay.
     - low
     - The specification gives the port budgets with their minimum delays, 0 ns on every port.
     - sign-off of commit c9d2bc3, hold at the fast corner in func and the same in shift: ``px_in_data`` 0.088 ns at worst (bit 20 to ``input_rgb[20]``), ``px_in_eol`` 0.210 ns, ``px_in_valid`` 0.276 ns, and output hold on ``px_in_ready`` 0.632 ns.

Review of the 135 MHz grade's plan
----------------------------------

The plan of the 135 MHz speed grade (Bauxite-LTM 135 MHz speed grade plan)
was reviewed before any design work of the grade by a reviewer who had only
the requirements, that plan, the specification and the interface
specification. The reviewer recomputed the slack table, the synthesis
trial's sums, the port budgets and port-register skew at 7.407 ns, the
macro clock offset's effect on both sides, the refresh against the
14,000-cycle limit, 1080p60's frame and line timing at 135 MHz, the register
bus crossings at the new clock ratio, and the power, drop and current
figures, and found those consistent. The plan carries the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - 1080p30 at 135 MHz has 4,000 cycles a line, 2,080 of them blanking, more than FRAME_TIMEOUT's reset value of 2,048: with reset registers every frame times out after line 0 and its later lines are dropped with NO_SOF.
     - medium
     - The grade keeps the reset value, which the bench's reset values hold. Software that feeds 1080p30 at 135 MHz programs FRAME_TIMEOUT from 2,704 (30% over the blanking) to 2,860 (so that a time-out and the full-grid refresh end within 14,000 cycles); the interface specification's register table says so.
     - ``make frame-timeout`` (a bench of its own outside the held-fixed testbench, 1920 x 8 frames of 4,000-cycle lines at 7.407 ns on the released RTL): with the reset value each frame times out exactly 2,048 idle cycles after line 0, its other lines are dropped with NO_SOF and only line 0 comes out; programmed to 2,704 the whole frame passes (15,360 of 15,360 pixels, no time-out); ``make frame-timeout-bad`` fails for the expected reason; ``+test=frames`` checks the time-out at a programmed value of 300
   * - G2
     - The plan's macro read budget of 0.36 ns used 6.47 ns: with its own 6.54 ns the budget is 7.407 - 6.54 x 1.05 - 0.25 = 0.29 ns, less than the register's setup of 0.31 ns, and the macro read class has no RTL fallback.
     - low
     - The budget is corrected, and the macro's clock offset is at least 0.21 ns (about 0.30 ns planned) in the tree report at the slow corner with its derates.
     - ``make grade-tree-check`` (each macro's lead in the tree report at the slow corner with its derates) and sign-off's slack; ``make grade-path-classes`` (class "macro read"); run record "Release 2.0"
   * - G3
     - A placement region west of x = 810 um for the input stage's control moves it about 1,230 um from the interpolator, the grid builder's east part, the filter engine and the stage gates, adding about 0.4 ns to each of those paths, whose slack the plan did not give.
     - medium
     - The control stays where the placer puts it, and the pixel input gains 0.15 to 0.2 ns by a later clock at the control's registers (paths from them have +3.7 ns; the port rule allows 0.5 ns). The region is only a fallback, once the control's paths to the middle have a class of their own and show over +0.55 ns.
     - ``make grade-path-classes-placed``, ``make grade-path-classes-tree`` and ``make grade-path-classes`` (classes "pixel input" and "pixel input registers out"); the pixel input met without the region; run record "Release 2.0"
   * - G4
     - Balancing the gated branches could clock the launch gates earlier: the detail unit's ``level`` registers would lose 0.178 ns of their +0.26 ns on their inputs, under +0.15 ns, and the engine's gated registers would lose 0.19 ns with no slack figure given.
     - low
     - Skew on the gated branches is removed only by delaying the capture gates (the lanes' datapath gates, the scale unit's gate); the launch gates keep their latency, read from the tree report.
     - ``make grade-tree-check`` (the gated branches as the tree builder left them, and each capture offset against its register's outgoing slack); ``make grade-path-classes-tree`` (classes "lane control" and "other core logic"); run record "Release 2.0"
   * - G5
     - With release 1.2's [power] macro additions (2.86 and 0.02 mW) the grade's sign-off would read about 3.2 mW (4.7%) short of its 135 MHz power, and a drop of 0.695% for 0.729%.
     - low
     - The grade's configuration takes the 135 MHz additions (3.26 and 0.02 mW) from the macro power script at 7.407 ns.
     - ``make grade-power``, the grade's sign-off configuration and ``make grade-macro-power`` (the additions measured on the grade's own layout equal the configuration's)
   * - G6
     - If the collars' compare cells are moved after the scan stitch, the 70 collar flops stay chained where global placement put them (a median of 902 um from their read data registers in releases 1.0 and 1.1), about 126 mm of extra scan wire in the band that is short of tracks.
     - low
     - The collar step runs in the hook after the first global placement, ahead of the scan stitch.
     - ``make collar-distances`` (each collar's cells against the centre of its read data registers) and ``make collar-distances-bad``; ``make grade-netlist-checks`` (scan shift through every chain); ``make grade-route-overflow``; run record "Release 2.0"

The reviewer also found that the interface specification's rule that its
two-clock counts hold with ``clk`` at 118 MHz or faster was too wide: the
core reset's guard on the register bus keeps 2.2 ns of margin at 135 MHz and
loses it above about 150 MHz. The rule now reads 118 to 135 MHz.

Second review of the 135 MHz grade's plan
-----------------------------------------

A second reviewer, given the requirements and the grade's plan with the
documents it cites, worked cases through the plan's clock offsets, build and
power figures, and did not repeat findings G1 to G6. The plan carries the
fixes below; GS1 to GS4 are that reviewer's S1 to S4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GS1
     - "One buffer level above the leaf of its read gate" can be read as a buffer below ``u_read_gate``, which the wrapper enables one cycle after a read. With ``A_CLK`` and ``A_BIST_CLK`` there, the 1,020-cycle grid clear after reset writes nothing, March C-'s "up w0" writes nothing and every fail bit sets, and refresh reads are lost; static timing propagates through the gate and shows none of it. The leaf stage there is also only 0.186 ns, under the 0.21 ns lead.
     - high
     - The macro clock pins stay on the ungated branch ahead of each wrapper's read gate: they are set aside while the tree is built and joined to the net of the branch buffer that drives the read gate's clock pin, which leads the read data registers by one gate and the gated subtree. The tree hook fails if a macro clock pin lies in a clock gate's fan-out.
     - ``make grade-tree-check`` (the rule on all 20 pins, each macro's lead) and ``make grade-tree-bad`` (a pin moved behind its read gate fails); the memory BIST and the bench's grid clear on the grade's final netlist (``make grade-netlist-checks``, sign-off's gatesim at 7.407 ns); run record "Release 2.0"
   * - GS2
     - A layout built from synthesis loses release 1.1's supply ECO: the grid and pin scripts make 1.64 um deep tap pins and leave LINE1's 64 short VDD pins without Via4 arrays. The busiest tap at 135 MHz needs a 2 x 2 TopVia2 array on a 3.86 um square, which a 1.64 um pin cannot hold, and [frozen] pins against release 1.3, the tap current check and the macro supply pin check would fail.
     - medium
     - The grade's grid step makes the supply ECO's tap pins (4.00 um deep) and LINE1's Metal5 bar with its Via4 arrays (``flow/grade_supply.tcl``, after the taps of ``flow/taps.tcl``).
     - [frozen] pins against release 1.3 in the grade's sign-off; ``make grade-own-checks`` with ``grid-em`` and ``tap-currents``; run record "Release 2.0"
   * - GS3
     - The plan's +3.7 ns is the outgoing slack of ``phase_count`` alone. The position counters' paths into the grid builder and the pixel path have about +0.28 ns at 7.407 ns, so a 0.15, 0.20 or 0.28 ns late clock leaves +0.13, +0.08 or 0 ns, under the +0.15 ns target.
     - medium
     - Each capture offset is set register by register from that register's own outgoing slack on the layout after the tree: at most that slack less 0.15 ns, and at most 0.45 ns. ``make path-classes`` has a class of the paths out of the registers that the pixel inputs reach.
     - ``make grade-tree-check`` (every offset against its register's outgoing slack; a spoiled offset fails in ``make grade-tree-bad``); ``make grade-path-classes-tree`` and ``make grade-path-classes`` (class "pixel input registers out")
   * - GS4
     - At 135 MHz the block drops 0.91% and draws about 63.9 mA a rail at 1.25 x, against the 0.80% and 55.9 mA that the integration notes give the chip: a chip built to the notes' 1.20% reaches 2.11% with its own drop unchanged, and 2.28% once that drop scales with the current.
     - medium
     - The grade's hand-off states the block's own drop share, each rail's current and the busiest tap's current at 135 MHz, and asks the chip to check its drop to the taps again; it does not promise that the chip takes the grade unchanged in supply.
     - the grade's sign-off (ir, power) and ``make grade-own-checks`` (``grid-em``, ``tap-currents``); the integration notes' section on the 135 MHz grade

Review of the release 2.1 power plan
------------------------------------

A reviewer who had no part in the plan was given the requirements, the
Bauxite-LTM 135 MHz grade power plan (release 2.1) and the two documents it
cites, and worked cases through it: setup and hold after each change and the
tree checks, scan through the new gates, BIST at 135 MHz, the resets and the
grid clear, table loads while pixels stream, the pixel path under stalls and
back-to-back frames, the crossbar's read return and the savings' arithmetic.
Every figure of the savings table and the targets recomputed. The plan
carries the fixes below; W1 to W12 are that reviewer's P1 to P12.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The goal on ``power_mw`` at 65.0 mW reads as if it could pass on release 2.0: the breakdown's refresh run reports ``power_mw=40.871``, the figure without the [power] macro additions (26.12 mW), and a goal on that figure would pass a layout that saves nothing.
     - high
     - The plan states that sign-off's ``power_mw`` of the configured window includes the additions (66.99 mW in release 2.0's record), and the goal, now at 65.5 mW, is run with release 2.1's configuration on release 2.0's layout, where it must fail.
     - ``make v21-power-goal-bad``; release 2.1's sign-off (goals)
   * - W2
     - An equivalence proof of R1 and R2 may be vacuous: if the checker compares next-state functions without modelling the gate as a hold, a wrong enable (a collar gate without ``bist_clear``, R2 without ``clear_done``) also proves equal. The proof also needs R1 and R2 on release 1.3's RTL alone.
     - high
     - R1 and R2 are the first patches and are proven alone; the checker must first fail on a copy with those two terms taken out, or the proof counts for nothing and the changes are checked as R3 to R5 are.
     - ``make v21-exact-equivalence v21-exact-equivalence-bad``
   * - W3
     - The circular buffer rests on every valid pixel moving on every edge at which any stage gate opens, which the plan did not show; if pixels could wait in stage 0 while later stages drain, they would read slots written for other pixels.
     - high
     - The delay line is a first-in first-out buffer with a write pointer that steps when a valid pixel enters stage 0 and a read pointer that steps when one enters stage 13, so it does not depend on how the stages advance.
     - the locked bench on the RTL and at gate level (every output pixel against the model, stalls and back-to-back frames included); mutants
   * - W4
     - The BIST gates could stay open after a run or an abort if the rest condition were not reached then, losing 2.15 mW for the rest of a drive cycle unseen by the workload, which runs no BIST; likewise R2 if ``clear_done`` were held.
     - medium
     - The plan shows that the sampled ``bist_en`` low brings the controller to rest within two edges and the collars within three more, and that ``clear_done`` is a one-cycle pulse; an RTL assertion holds each BIST gate closed five edges after the sampled ``bist_en`` falls with no run.
     - the RTL assertions in every bench run on the RTL; the bist and bist-fault runs
   * - W5
     - R3 to R5 change register values and cannot be proven equal; a mutant that holds a new gate open behaves as release 2.0 and survives every functional test, so mutants and coverage may fall below release 2.0's while the bench stays locked.
     - medium
     - Each new gate has an RTL assertion that it is closed where its registers rest, so an enable stuck open fails the RTL runs; survivors in the new enables are listed with their arguments.
     - sign-off's mutants and coverage on release 2.1; run record "Release 2.1"
   * - W6
     - L1's estimate is not on the safe side: a slower clock edge raises each register's clock pin energy, which the tree step's ``report_power`` figure leaves out; without L1 the refresh estimate is 64.8 mW against a 65.0 mW target.
     - medium
     - L1 is judged on sign-off's power runs of the three windows, with release 2.1 laid out with and without it side by side, and kept only if it lowers all three; the goal is set at 65.5 mW, over the 64.8 mW estimate without L1.
     - run record "Release 2.1" (both layouts' power runs)
   * - W7
     - R3 adds paths that the plan did not price: the luma stage's RGB to 468 slot inputs, the pointers to 13 slot gates, and the slots through the multiplexer to the 14th register; no path class covered them.
     - medium
     - The pointers step from single existing enables, and the RGB buffer's paths get a path class of their own.
     - the path classes placed, after the tree and at sign-off on release 2.1 (``make v21`` with the grade's path class targets)
   * - W8
     - The streaming and idle targets named no check that fails above them; sign-off's configured window is the refresh one.
     - medium
     - Own checks compare the streaming and idle power runs with 29.0 and 8.0 mW and must fail on release 2.0's runs.
     - ``make v21-power-bounds v21-power-bounds-bad``
   * - W9
     - Routing and utilization were not estimated, and R1 adds cells at the collars, in the collar regions beside the crowded inner corners of GRID1, GRID2, GRID5 and GRID6.
     - medium
     - Each collar computes its enable from the lines that already reach it; utilization after synthesis and the fresh global route are in the release's checks.
     - utilization and the fresh global route on release 2.1; ``make collar-distances``
   * - W10
     - R4's enable named no list of read sources; a source left out would lose its read return.
     - medium
     - The enable is the next value of every first-stage read flag (all five read ports) or any read flag stage set.
     - the locked bench on the RTL (grid reads in every stream and refresh)
   * - W11
     - Some figures named no run (release 1.3's and 2.0's supply figures, the tree trial, the cell ceiling), and the grid builder's idle figure read 0.6 mW against the breakdown's 0.85 mW.
     - low
     - The plan names the run record of each figure and the tree trial's commands, and gives 0.85 mW.
     - the plan
   * - W12
     - The tree setting named in L1 for the slew aim is not one of OpenROAD's clock tree options.
     - low
     - The plan names the OpenROAD option for the leaf drivers and leaves the tree builder's own slew setting to the flow's tool settings in the tools folder.
     - the plan

Review of release 2.2's repairs
-------------------------------

Release 2.2 changes three things in the plan: the register bus shows
BIST_DONE and BIST_FAIL as a consistent pair through a third synchronizer
stage, every unit takes ``bist_en`` from one register, which the func and bist
modes time as a ``clk`` input, and the trunk rule covers the trunk of
``apb_pclk``. The changed specification and interface specification were
reviewed after the RTL of the change was written, by a reviewer who had only
the requirements and those two documents. The reviewer worked the pair's
rising and falling sides, an asynchronous core reset and a bus reset with the
8.0 ns bound against the 20 ns period, the stated lags, power-up, a core
reset with and without ``clk`` running, scan mode, the grid clear's start,
a BIST start in the cycle of ``bist_en``, the ``bist_en`` input path and the
trunk current of ``apb_pclk``, and found those to hold. The findings are
below; B1 to B8 are that reviewer's rows in order.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The source holds a px_in_sof pixel when ``bist_en`` rises after edge E0. With the register, the frame controller first sees BIST at E2, so a pixel can be accepted at E1 and at E2 and the row "bist_en high" gave no outcome for it. (The reviewer also read px_in_ready as falling only at E3; it decodes the controller's next state, which already follows the register, so it is low from E2, the documented second edge.)
     - medium
     - The interface specification's row says that a pixel accepted at the first or second edge is lost with the pipeline's contents. Mode pins change only while the block is idle, so no legal source sends then.
     - the locked bench's check that px_in_ready and px_out_valid are low from the second edge after ``bist_en`` rises (every run); no run sends a pixel in those two cycles, so the stated loss rests on reading the RTL
   * - B2
     - Nothing times the register to A_BIST_EN (the macro models have no arc on it), and the idle cycle on each side of a change was shown by no check.
     - low
     - An assertion in each SRAM wrapper holds both macro enables low at the edges on either side of an A_BIST_EN change. The path needs no timing, because the macros take A_BIST_EN only when idle.
     - every bench run on the RTL; a collar with A_BIST_EN four cycles late fails the bist and commit runs on it (``make v22-gate-assertions-bad``), three cycles late still pass
   * - B3
     - With the pin sampled by one register, the func and bist modes time the same paths.
     - low
     - The physical design says so (section Constraints); both modes stay, as the locked limits name them.
     - sign-off's slack figures of release 2.2 (equal in func and bist)
   * - B4
     - The port budget table did not list ``bist_en``.
     - low
     - The integration notes' table has its row (3.8 ns, func and bist).
     - sign-off's port budget check; the hand-off SDC check's port paths and ``make check-port-arcs``
   * - B5
     - The interface specification gave four ``apb_pclk`` cycles for bits 0 to 6 and then five for BIST_DONE.
     - low
     - The five-cycle lag is stated as the exception for BIST_DONE's rise and BIST_FAIL's fall.
     - ``make status-pair`` (the five-cycle bound on BIST_DONE)
   * - B6
     - BIST_DONE is shown only after two captures, so a ``bist_done`` shorter than about 40 ns, ended by ``bist_en`` falling, may never be shown.
     - low
     - The interface specification states it, and the integration notes ask for ``bist_en`` to stay high three ``apb_pclk`` cycles after ``bist_done`` rises.
     - the documents; not simulated
   * - B7
     - A core reset or a new start between the STATUS read and the BIST_RESULT read clears the fail bits.
     - low
     - The interface specification qualifies the rule with it.
     - the documents
   * - B8
     - The trunk current was given at 118 MHz for ``clk``, while the grade runs at 135 MHz; the trunk of ``apb_pclk`` starts at the pin's own shape.
     - low
     - The specification takes ``clk`` at the release's period, as the check does (7.407 ns). The pin shapes are held for the chip (frozen against release 1.3), and at 0.2 um on Metal4 their limit equals that of a single via cut, which the check already takes as the narrowest element.
     - ``make clock-trunk`` with both clocks

Where the assertions act
------------------------

The RTL assertions that the tables above count on act in every run of the
testbench on the RTL: in sign-off's bench and coverage runs, which CI runs,
and in the simulator's own RTL runs (``make lanes``). Sign-off builds its bench
with Verilator without ``--no-assert``, and Verilator 5 then evaluates both
immediate and concurrent assertions, so a firing assertion fails the run. An
earlier record of this project said the opposite, and it was wrong. No
netlist run holds them: gatesim, mutants and the memory BIST and scan runs on
the routed netlist simulate cells.

``make review-assertions-bad`` spoils one RTL line for each assertion and
bench check below and needs the bench run that reaches the fault to fail on
that check's message (a run that ends without ``BENCH PASS`` counts as
failed, since a pixel mismatch ends the simulator with a zero exit code). It
runs in CI. The first five spoils were also run once through sign-off's own
bench (``signoff run --only design,bench`` on scratch copies of the
configuration), where the RTL assertions failed the runs named in the table;
those scratch runs are not part of the repository.

.. list-table::
   :header-rows: 1

   * - Spoil
     - Check that fails the run
     - Run in ``make review-assertions-bad``
   * - held pixel released at the start of the refresh (input stage)
     - no pixel into the grid builder or the pixel path during a refresh
     - ``+test=workload``
   * - second pixel path port also reads on a single row (interpolation)
     - one request per bank a cycle (crossbar)
     - ``+test=stream``
   * - the unpaired lane's write port issues reads (filter engine)
     - the unpaired lane's second port only writes (crossbar)
     - ``+test=heights``
   * - the clear writes all eight banks at once (crossbar)
     - at most four macros enabled in a cycle (top)
     - ``+test=regs``
   * - a BIST group of five macros (BIST controller)
     - at most four macros enabled in a cycle (top)
     - ``+test=bist``
   * - the row write released only in the cycle before each cell write of a last line (grid builder)
     - output pixel comparison
     - ``+test=stream``
   * - the third unit of a column pass at offset 0 (filter engine, finding R2)
     - one request per bank a cycle (crossbar)
     - ``+test=heights``
   * - column sweeps not padded to a multiple of 4 cycles (filter engine, finding R2)
     - one request per bank a cycle (crossbar)
     - ``+test=heights``
   * - the row write released only in the last line of a cell row (grid builder, finding P9)
     - the row write never wants LINE1 in a cycle of the builder's accesses (grid builder)
     - ``+test=heights``

Weaknesses found while writing these spoils:

- With the grid builder's priority over the row write at LINE1 taken out,
  all twelve runs of sign-off's bench still pass, because no run makes the
  two meet: the priority itself is not exercised by any run. Finding P9's
  line separation is now checked in every RTL run, and a spoiled release of
  the row write fails the heights run on that check.
- The row write's restart after a dropped word (a fetched word that returns
  while the output still waits for its bank grant) is never reached by any
  run, so the line coverage misses it. No legal frame reaches it, for the
  reason that the specification's grid builder section gives (run record
  "Bench holes of release 1.2").
- An offset of 2 for the third unit is not a one-line spoil and is not run.
- With the fix of finding C4 undone, only the stream, backpressure, frames,
  heights, resets and bist runs collide; the earlier claim that every case has clamped
  last lines was not true.
