Bauxite-LTM interface specification
===================================

This document gives what is seen at the ports and registers of
``bauxite_ltm``. The function behind them is given in the Bauxite-LTM
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - clk
     - in
     - 1
     -
     - core clock, 118 MHz (20 MHz in scan shift)
   * - rst_n
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - apb_pclk
     - in
     - 1
     -
     - register bus clock, 50 MHz, asynchronous to clk (20 MHz in scan shift)
   * - apb_presetn
     - in
     - 1
     - asynchronous
     - register bus reset, active low
   * - px_in_valid
     - in
     - 1
     - clk
     - input pixel valid
   * - px_in_ready
     - out
     - 1
     - clk
     - input pixel accepted in a cycle with px_in_valid, a flop output
   * - px_in_data
     - in
     - 36
     - clk
     - red 35:24, green 23:12, blue 11:0
   * - px_in_sof
     - in
     - 1
     - clk
     - first pixel of a frame
   * - px_in_eol
     - in
     - 1
     - clk
     - last pixel of a line
   * - px_out_valid
     - out
     - 1
     - clk
     - output pixel valid, a flop output
   * - px_out_ready
     - in
     - 1
     - clk
     - downstream accepts the output pixel
   * - px_out_data
     - out
     - 36
     - clk
     - red 35:24, green 23:12, blue 11:0
   * - px_out_sof
     - out
     - 1
     - clk
     - pixel (0, 0) of a frame
   * - px_out_eol
     - out
     - 1
     - clk
     - pixel at x = FRAME_WIDTH - 1
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - apb_pclk
     - APB3 control
   * - apb_paddr
     - in
     - 12
     - apb_pclk
     - byte address
   * - apb_pwdata
     - in
     - 32
     - apb_pclk
     - write data
   * - apb_prdata
     - out
     - 32
     - apb_pclk
     - read data, valid with apb_pready in a read
   * - apb_pready
     - out
     - 1
     - apb_pclk
     - ends the access phase
   * - apb_pslverr
     - out
     - 1
     - apb_pclk
     - error, valid with apb_pready
   * - irq
     - out
     - 1
     - apb_pclk
     - level interrupt, active high, a flop output
   * - bist_en
     - in
     - 1
     - clk
     - memory BIST mode (static during a run)
   * - bist_start
     - in
     - 1
     - clk
     - a rising edge starts a run while bist_en is high
   * - bist_done
     - out
     - 1
     - clk
     - the run has ended, held until the next start, until bist_en falls (low from the second clk edge after) or until rst_n is asserted
   * - bist_fail
     - out
     - 1
     - clk
     - some macro failed, valid with bist_done
   * - scan_mode
     - in
     - 1
     - static
     - scan test: resets come from their pins
   * - scan_en
     - in
     - 1
     - shift
     - scan shift enable, also opens every clock gate
   * - scan_in
     - in
     - 8
     - shift
     - chain inputs (chains 0 to 6 on clk, 7 on apb_pclk)
   * - scan_out
     - out
     - 8
     - shift
     - chain outputs

A transfer on a pixel port happens in a cycle where valid and ready are both
high. The block holds ``px_out_valid`` and the output pixel until the transfer
happens. ``px_in_ready`` may fall with ``px_in_valid`` high, and the source may
change or withdraw an input pixel that was not taken. Mode pins (``scan_mode``,
``scan_en``, ``bist_en``) change only while ``rst_n`` is asserted or the block
is idle between frames.

The counts in this document that relate the two clocks hold with ``clk`` at
118 to 135 MHz and ``apb_pclk`` at 50 MHz.

Pixel streams
-------------

Frames are FRAME_WIDTH x FRAME_HEIGHT pixels in raster order. An output frame
has exactly as many pixels as the input frame that was accepted, in the same
order, with markers generated from the position. The output pixel values are
given by the arithmetic of the Bauxite-LTM specification, with the grid that
its section Frame control defines (after a frame that was cut short, the
rows that it did not complete keep their previous, refreshed content), or
unity gain while the grid is invalid.

.. list-table::
   :header-rows: 1

   * - Input event
     - Outcome
   * - pixel with px_in_sof while no frame runs
     - starts a frame, the pixel is (0, 0)
   * - pixel without px_in_sof while no frame runs
     - accepted and discarded, NO_SOF is set
   * - pixel at (FRAME_WIDTH - 1, FRAME_HEIGHT - 1)
     - ends the frame, complete; px_in_ready is low from the next cycle until the refresh ends
   * - pixel with px_in_sof in a running frame
     - ends the frame early, EARLY_END is set; px_in_ready is low from the next cycle until the refresh ends, and the pixel is held and becomes (0, 0) of the next frame
   * - FRAME_TIMEOUT cycles with px_in_ready high and px_in_valid low in a running frame
     - ends the frame, FRAME_TIMEOUT is set; px_in_ready is low from the next cycle until the refresh ends, and the next frame starts with px_in_sof
   * - px_in_eol at x < FRAME_WIDTH - 1
     - SHORT_LINE is set; the position still follows FRAME_WIDTH
   * - no px_in_eol at x = FRAME_WIDTH - 1
     - LONG_LINE is set; the next pixel is x = 0 of the next line

The time from the pixel or time-out that ends a frame to the cycle in which
``px_in_ready`` rises again is the refresh time. At every frame size up to the
full 1920 x 1080 grid the refresh ends within 14,000 cycles of the frame's end
whatever ``px_out_ready`` does. ``px_in_ready`` rises at the later of the
refresh's end and the first cycle in which the pipeline can advance again, so
only an output stall that outlasts the refresh shows in the refresh time. At
full rate with ``px_out_ready`` high, ``px_in_ready`` stays high from a
frame's first pixel to its last.

Register map
------------

Addresses are byte addresses. Registers marked bus answer in the register bus
domain without wait states and work while the core is in reset. Registers
marked core are reached through the handshake and take wait states.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
   * - 0x000
     - ID
     - RO
     - bus
     - 0x4C54_4D01
   * - 0x004
     - CTRL
     - WO (reads 0)
     - core
     - 0
   * - 0x008
     - STATUS
     - RO
     - bus
     - see below
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - bus
     - 0
   * - 0x010
     - IRQ_ENABLE
     - RW
     - bus
     - 0
   * - 0x014
     - FRAME_SIZE
     - RW (shadow)
     - core
     - width 1920, height 1080
   * - 0x018
     - ACTIVE_SIZE
     - RO
     - core
     - width 1920, height 1080
   * - 0x01C
     - FRAME_TIMEOUT
     - RW (shadow)
     - core
     - 2,048
   * - 0x020
     - BIST_RESULT
     - RO
     - bus
     - 0
   * - 0x100 + 4 k, k = 0 to 23
     - WEIGHT[k]
     - RW (shadow)
     - core
     - edge k, weight max(0, 60 - 3 k)
   * - 0x200 + 8 k, k = 0 to 15
     - GAMMA_A[k]
     - RW (shadow)
     - core
     - edge 1,024 k, offset 64
   * - 0x204 + 8 k, k = 0 to 15
     - GAMMA_B[k]
     - RW (shadow)
     - core
     - slope 0
   * - 0x300 + 8 k, k = 0 to 7
     - DETAIL_A[k]
     - RW (shadow)
     - core
     - edge 2,048 k, offset 64
   * - 0x304 + 8 k, k = 0 to 7
     - DETAIL_B[k]
     - RW (shadow)
     - core
     - slope 0

Fields
~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
   * - CTRL
     - 0
     - COMMIT: writing 1 requests the copy of every shadow into the active tables
   * - STATUS
     - 0
     - COMMIT_PENDING
   * - STATUS
     - 1
     - GRID_VALID
   * - STATUS
     - 2
     - REFRESH_BUSY (the frame controller is in DRAIN)
   * - STATUS
     - 3
     - FRAME_ACTIVE (the frame controller is in STREAM)
   * - STATUS
     - 4
     - CLEAR_BUSY (the grid clear runs after a core reset or BIST)
   * - STATUS
     - 5
     - BIST_DONE
   * - STATUS
     - 6
     - BIST_FAIL
   * - STATUS
     - 8
     - CORE_IN_RESET (core registers answer with an error), set from the second apb_pclk edge after rst_n falls
   * - IRQ_STATUS
     - 0
     - EARLY_END
   * - IRQ_STATUS
     - 1
     - FRAME_TIMEOUT
   * - IRQ_STATUS
     - 2
     - SHORT_LINE
   * - IRQ_STATUS
     - 3
     - LONG_LINE
   * - IRQ_STATUS
     - 4
     - NO_SOF
   * - IRQ_STATUS
     - 8
     - REFRESH_DONE (a refresh has ended)
   * - IRQ_ENABLE
     - 0 to 4, 8
     - enables of the IRQ_STATUS bits of the same position
   * - FRAME_SIZE, ACTIVE_SIZE
     - 10:0
     - width in pixels
   * - FRAME_SIZE, ACTIVE_SIZE
     - 26:16
     - height in lines
   * - FRAME_TIMEOUT
     - 15:0
     - idle cycles that end a running frame; 0 disables the time-out. The reset value of 2,048 covers the line blanking of 1080p30 at 118 MHz and of 1080p60 at 135 MHz; 1080p30 at 135 MHz has 2,080 cycles of line blanking and needs a value from 2,704 to 2,860
   * - BIST_RESULT
     - 9:0
     - fail bit of GRID0 to GRID7 (bits 0 to 7), LINE0 (8) and LINE1 (9)
   * - WEIGHT[k]
     - 7:0
     - edge_k, log ratio in quarter steps of log2
   * - WEIGHT[k]
     - 13:8
     - weight_k, in 1/64
   * - GAMMA_A[k], DETAIL_A[k]
     - 13:0
     - edge_k, 14 bits with 6 fractional bits
   * - GAMMA_A[k], DETAIL_A[k]
     - 29:16
     - offset_k, gain with 6 fractional bits
   * - GAMMA_B[k], DETAIL_B[k]
     - 13:0
     - slope_k, two's complement, in 1/1024 of a gain step per input step

Unused bits read 0 and ignore writes. STATUS bits 0 to 6 follow the core
through a synchronizer and lag it by up to four ``apb_pclk`` cycles, so
software that writes COMMIT and then polls COMMIT_PENDING must allow for that
lag. The exceptions are BIST_DONE's rise and BIST_FAIL's fall, which lag by
up to five cycles, so that every read that shows BIST_DONE 1 shows the run's
BIST_FAIL, and a BIST_RESULT read after it shows the run's fail bits unless a
core reset or a new start comes between the two reads. BIST_DONE is shown
only once ``bist_done`` has been high at two ``apb_pclk`` edges, so a
``bist_done`` that falls within 40 ns (six ``clk`` cycles at 135 MHz) may never
be shown. Other bits that change at one ``clk`` edge are synchronized each on
its own, so one read can show one of them changed and the other not yet (at
the end of a frame, FRAME_ACTIVE and REFRESH_BUSY both 0 or both 1). An event sets its IRQ_STATUS bit at most eight ``clk`` cycles and four
``apb_pclk`` cycles after the transfer, time-out or refresh end that causes
it. The refresh ends no later than the cycle in which ``px_in_ready`` rises.
``irq`` is high while any IRQ_STATUS bit is set with its enable, from the next
``apb_pclk`` edge. Writing 1 to an IRQ_STATUS bit clears it; an event in the
same cycle sets it again.

Transfers
~~~~~~~~~

Each access has a setup cycle (``apb_psel`` high, ``apb_penable`` low) and
one or more access cycles (both high) ending with ``apb_pready``. A bus
register ends its access in the first access cycle, or in the second when its
setup cycle is the first ``apb_pclk`` cycle after ``apb_presetn`` rises,
because the bus logic is then still held by its reset synchronizer. The errors
in the table below end alike. A core register raises the request in the setup
cycle, or once the acknowledge of the access before it has been seen low, and
ends when the core's acknowledge has been synchronized, typically four to six
``apb_pclk`` cycles later. A core access
that no core reset ends has at most twelve wait states.

.. list-table::
   :header-rows: 1

   * - Access
     - Outcome
   * - address with bits 1:0 not zero, or not in the map
     - apb_pslverr in the first access cycle, no effect
   * - write to ID, STATUS, ACTIVE_SIZE or BIST_RESULT
     - apb_pslverr in the first access cycle, no effect
   * - write to FRAME_SIZE with a width or height that is zero, not a multiple of 8, over 1920 or over 1080
     - apb_pslverr in the first access cycle, no effect
   * - core register while CORE_IN_RESET is set
     - apb_pslverr in the first access cycle, no effect
   * - any other access
     - completes without error

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - a pixel path read and a row write on one grid bank in one cycle
     - the read is served, the row write waits a cycle; both complete
   * - filter lane accesses against pixel path reads or row writes
     - never meet: the refresh runs only after the frame's grid reads have ended and its finished rows are written
   * - two lane accesses on one bank
     - never meet by the refresh schedule; the bank crossbar asserts it
   * - a table write and COMMIT
     - the copy takes the shadows as they are when it happens; a write that has ended on the bus before the COMMIT write starts is always in it, and a write that starts after the COMMIT write has ended goes in only if the copy has not happened yet
   * - a table write during a refresh
     - goes into the shadow only; the active tables change at the next COMMIT copy
   * - COMMIT during a frame
     - pending until the end of that frame's refresh and an empty pixel path, so every pixel of a frame uses one set of tables
   * - COMMIT between frames
     - px_in_ready is low from before the COMMIT write ends on the bus until the copy, which happens once the pixel path is empty; this holds also for a COMMIT written during the grid clear after a core reset or after bist_en falls, so px_in_ready first rises after the copy. A frame whose px_in_sof pixel is accepted after the COMMIT write has ended on the bus uses the size and tables of the copy, one accepted before the write begins uses the previous ones unless an early end holds it, one accepted while the write is on the bus may use either, and every pixel of a frame uses the same set. A px_in_sof pixel held by an early end enters after the copy of a COMMIT that is pending when the refresh ends, so its frame uses the new size and tables, and a later COMMIT waits for the end of that frame
   * - a frame size change
     - takes effect at the COMMIT copy, marks the grid invalid, and the next frame is taken at the new size with unity gain
   * - any access while the core is in reset
     - core registers end with apb_pslverr and no effect; bus registers work; an access that the core has already acknowledged when its reset begins completes normally
   * - rst_n alone
     - the core enters reset at once: pixels in flight are lost, px_in_ready and px_out_valid go low, the tables return to their reset values, a pending COMMIT is dropped and the grid is invalid; after release the grid clear runs (1,020 cycles) before px_in_ready rises; the register bus keeps working, and a core access in progress ends with apb_pslverr and no effect; an event whose IRQ_STATUS bit is not yet set when rst_n falls may be lost
   * - apb_presetn alone
     - bus registers (IRQ_STATUS, IRQ_ENABLE) return to their reset values and apb_pready, apb_pslverr and irq go low at once; streaming goes on with the active tables; a core write in flight is done completely or not at all
   * - bist_en high
     - no pixel is accepted or presented, and px_in_ready and px_out_valid are low from the second clk edge after bist_en rises; a pixel accepted at the first or second edge is lost with the pipeline's contents; after bist_en falls the grid clear runs and the grid is invalid
