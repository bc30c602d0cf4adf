Bauxite-LTM specification
=========================

Bauxite-LTM is a Retinex local tone-mapping engine for one 1080p30 camera
stream. It estimates the scene illumination on a grid of 16 x 16 pixel cells
(120 x 68 cells at 1920 x 1080), smooths that grid with a recursive rational
filter in four passes during vertical blanking, and scales every pixel of the
next frame by the product of an illumination gain and a detail gain. The block
is one flat level, ``bauxite_ltm``, in IHP SG13G2 at 118 MHz, with ten SRAM
macros and about 31,000 standard cells. The ports and registers are specified
in the Bauxite-LTM interface specification.

The arithmetic follows the two reference papers: "Cost-effective VLSI design of
non-linear image processing filters" (section on the recursive rational filter)
and "ASIP design for image and video filtering" (section on the Retinex
algorithm).

Data flow
---------

Pixels enter on the west edge at up to one per cycle. The input stage
registers them, checks the markers, counts the position and computes luma.
Luma feeds two consumers in the same cycle. The grid builder accumulates it
into cell sums and, as each cell row is finished, writes the cell means and
edge weights into the grid banks. The pixel path interpolates the
illumination from the grid, divides luma by it to get reflectance, forms the
two gains and scales R, G and B. Pixels leave on the east edge.

Frame N is scaled with the grid made from frame N-1. When frame N ends, the
pixel path finishes its grid reads (its last pixel leaves the interpolation
stage), the grid builder writes its last finished rows, and the filter engine
runs the four passes over the grid in place. The rest of the pixel path drains
at the rate that ``px_out_ready`` allows, and a stalled output never delays
the refresh. ``px_in_ready`` is low from the end of the frame until the
refresh ends.

Frame control
-------------

The frame controller in the input stage has the states below.

.. list-table::
   :header-rows: 1

   * - State
     - ``px_in_ready``
     - Leaves when
   * - CLEAR
     - low
     - the grid clear has written every grid word (1,020 cycles)
   * - BIST
     - low
     - ``bist_en`` falls (then CLEAR)
   * - WAIT_SOF
     - high while the pipeline advances and no COMMIT waits
     - a pixel with ``px_in_sof`` is accepted (then STREAM)
   * - STREAM
     - high while the pipeline advances
     - the frame ends (then DRAIN)
   * - DRAIN
     - low
     - the refresh has ended and any pending COMMIT is applied

After a core reset the controller enters CLEAR, and after ``bist_en`` falls it
enters CLEAR again, because BIST leaves test patterns in the banks. While
``bist_en`` is high the controller stays in BIST, no pixel is accepted or
presented, and the grid is marked invalid.

In WAIT_SOF a pixel without ``px_in_sof`` is accepted and discarded, and the
error bit NO_SOF is set. This holds after a core reset, after BIST and after a
frame's last pixel, so a source that was cut off in mid-frame, or that sends
more lines than the programmed height, resynchronizes on the next
``px_in_sof``.

A frame ends in one of three ways:

* Normally, when the pixel at x = FRAME_WIDTH - 1, y = FRAME_HEIGHT - 1 is
  accepted. The frame is complete.
* Early, when a pixel with ``px_in_sof`` is accepted in STREAM. Because
  ``px_in_ready`` is registered, this pixel is accepted in the cycle that ends
  the frame. It is held in the input register and passed to neither the grid
  builder nor the pixel path until the refresh ends, and ``px_in_ready`` is
  low from the next cycle. The error bit EARLY_END is set. This holds at every
  position, the last one included. When DRAIN ends the held pixel enters the
  pipeline as pixel (0, 0) of the next frame, so it uses the tables of a
  COMMIT applied in that DRAIN, and the controller goes to STREAM.
* By time-out, when FRAME_TIMEOUT (non-zero) consecutive cycles pass in STREAM
  in which ``px_in_ready`` is high and ``px_in_valid`` is low. The error bit
  FRAME_TIMEOUT is set, and the controller returns to WAIT_SOF after the
  refresh. This closes a frame that lost lines during its own blanking, so its
  refresh does not move into the next frame's active video. The reset value,
  2,048 cycles (17 us), is 30% longer than the line blanking of 1080p30 video
  at 118 MHz (about 1,580 cycles), and a time-out followed by the refresh of
  the full grid (about 11,140 cycles with three lanes) still ends within the
  14,000 cycles left free for it.

In DRAIN the controller forces the pipeline to advance until the frame's last
pixel has left the interpolation stage, whatever the output does. The forced
advances start in the fourth cycle after the frame's last pixel and depend on
neither the input nor ``px_out_ready``, so the interpolation stage is always
empty when the controller first checks it, and the controller never waits
there. It then asks
the grid builder to write its finished rows, starts the refresh, and waits for
its end. If the frame was complete, the grid becomes valid. An early or
timed-out frame leaves the grid's validity as it was, so only a complete frame
turns an invalid grid valid. Then, if a COMMIT is pending, the controller
waits until the pixel path is empty (no valid pixel from the input register
to the output register, not counting a held px_in_sof pixel) and copies the
shadow tables. Only then does ``px_in_ready`` rise and the held pixel enter,
so the next frame's size, tables and grid validity are those after the copy.
The held pixel stays in the input register while the rest of the pipeline is
forced to advance, and the first grid word of line 0 is read after the
refresh's last write and before the held pixel or the next frame's first
pixel reaches the window stage.

A COMMIT seen in the cycle in which a px_in_sof pixel is accepted in WAIT_SOF
waits for the end of the frame that this pixel starts. Mode pins change only
while the pixel path is empty, and a core reset released while ``bist_en`` is
high enters BIST.

Within a frame the position counters follow the programmed size and ignore the
line markers, which are checked only on pixels that belong to a frame (the
held px_in_sof pixel is checked as pixel (0, 0)). A pixel with ``px_in_eol`` at x < FRAME_WIDTH - 1 sets
SHORT_LINE, and a pixel without it at x = FRAME_WIDTH - 1 sets LONG_LINE. The
output markers are generated from the position: ``px_out_sof`` on pixel
(0, 0), ``px_out_eol`` on every pixel at x = FRAME_WIDTH - 1.

Grid validity and unity gain
----------------------------

The grid is invalid after a core reset, after BIST, and after a COMMIT that
changes FRAME_WIDTH or FRAME_HEIGHT (a COMMIT of the active size leaves it
as it is). BIST and a core reset leave the register bus domain's registers
alone, and BIST leaves the tables alone. A frame that starts while the grid is
invalid is passed with unity gain (the total gain is forced to 64, so every
output pixel equals its input pixel) and builds a new grid. Validity is
sampled when the frame's first pixel enters the pixel path and holds for the
whole frame.

Arithmetic
----------

Luma, cell means, illumination and reflectance are 14-bit unsigned numbers
with 6 fractional bits, so 64 stands for 1.0 of a 12-bit input count divided
by 16. Gains are 14-bit unsigned with 6 fractional bits (64 is a gain of 1).
Weights are 6-bit fractions of 64. Every division by a power of two below
rounds half up unless it says floor.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
   * - luma Y
     - (77 R + 150 G + 29 B + 32) >> 6, at most 16,380
   * - cell size
     - cw = 16, or 8 for the last cell column when FRAME_WIDTH mod 16 = 8; ch alike
   * - grid size
     - GW = ceil(FRAME_WIDTH / 16) cells, GH = ceil(FRAME_HEIGHT / 16) cells
   * - cell sum S
     - sum of Y over the cell's cw x ch pixels, 22 bits
   * - cell mean m
     - (S + n / 2) >> log2(n), n = cw x ch (64, 128 or 256)
   * - log L(v)
     - v' = max(v, 1), p = position of the leading one of v' (0 to 13), f = floor(v' x 16 / 2^p) - 16, L = 16 p + f (8 bits)
   * - log ratio d
     - abs(L(a) - L(b)) >> 2 (floor), 6 bits, in quarter steps of log2
   * - weight W(d)
     - weight_k of the largest k in 0 to 23 with edge_k <= d, else weight_0
   * - horizontal weight wh(i, j)
     - W(d(m(i, j), m(i-1, j))) for i >= 1, 0 for i = 0
   * - vertical weight wv(i, j)
     - W(d(m(i, j), m(i, j-1))) for j >= 1, 0 for j = 0
   * - recurrence
     - y(n) = (w y(n-1) + (64 - w) x(n) + 32) >> 6 (floor), y of the walk's first cell = its x
   * - interpolation position
     - u = x - 8; u < 0 gives i0 = 0, a = 0; else i0 = u >> 4, a = u mod 16; i0 >= GW - 1 gives i0 = GW - 1, a = 0; i1 = min(i0 + 1, GW - 1). j0, j1 and b alike from y and GH
   * - illumination I
     - ((16-a)(16-b) G(i0,j0) + a(16-b) G(i1,j0) + (16-a) b G(i0,j1) + a b G(i1,j1) + 128) >> 8
   * - reflectance R
     - min(16383, floor(64 Y / max(I, 1)))
   * - piecewise-linear gain P(v)
     - k = the largest index with edge_k <= v, else 0; dv = max(v - edge_k, 0); P = clamp(offset_k + floor(slope_k dv / 1024), 0, 16383), slope_k signed
   * - gamma gain Gg
     - P(I) with the 16 gamma segments
   * - detail gain Gd
     - P(R) with the 8 detail segments
   * - total gain G
     - min(16383, (Gg Gd + 32) >> 6), or 64 while the grid is invalid
   * - output component
     - min(4095, (c G + 32) >> 6) for c in R, G, B

The maximum luma, 16,380, and the largest sum, 256 x 16,380 = 4,193,280, fit
14 and 22 bits. The recurrence never exceeds the larger of its two inputs, so
the smoothed grid keeps 14 bits. The reset tables make both gains 64, so the
block is transparent until software loads a tone curve.

Grid and line memories
----------------------

Eight RM_IHPSG13_1P_512x64_c2_bm_bist macros (GRID0 to GRID7) hold the grid,
two horizontally adjacent cells a word. A cell is 32 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 13:0
     - value (cell mean after the build, illumination after the refresh)
   * - 19:14
     - wh
   * - 25:20
     - wv
   * - 31:26
     - zero

The even cell column is in bits 31:0 and the odd one in bits 63:32. The grid
has up to 68 rows of 60 word columns. The word at row r and word column c
lives in bank (r mod 4) + 4 (c mod 2) at address 30 (r div 4) + (c div 2), for
every frame size, so each bank uses 510 of its 512 words. With an odd GW the
high half of the last word column is padding, written as zero by the builder
and never changed by the refresh.

Two RM_IHPSG13_1P_256x64_c2_bm_bist macros serve the grid builder. LINE0 holds
one running sum a cell column (address i, bits 21:0) for the cell row being
built. LINE1 holds two row buffers of 60 words in the grid word format, at
addresses 0 to 59 and 64 to 123, used in turn by even and odd cell rows. A
finished row waits there until the pixel path has read the old row in its
place, and it stays there while the next row is built, because the next row's
vertical weights need its means.

Every macro sits behind a wrapper that ties A_DLY high, expands a two-bit cell
mask to A_BM, registers the read data in flops placed at the macro's pins, and
contains the macro's BIST collar. A read requested in cycle t is latched at
the end of t and its word is in the wrapper's register from cycle t + 2 until
the next read. The macro's clock-to-output is 6.42 ns at the slow corner, so
the read data goes to that register with no logic in between.

A core reset and the end of BIST are followed by the grid clear, which writes
zero into words 0 to 509 of GRID0 to GRID3 and then of GRID4 to GRID7, one
word a bank a cycle (1,020 cycles), before any pixel is accepted. No macro
content is then undefined, and no more than four macros are accessed in a
cycle.

Grid builder
------------

The grid builder sees every pixel that passes the luma stage, with its
position. It adds luma into a running sum for the current cell and line, and
when the pixel at the cell's last column passes, it adds that partial sum into
LINE0 (a read-modify-write, once every 16 pixels; the first line of a cell row
writes without reading). On the last line of a cell row (y mod 16 = 15, or
y = FRAME_HEIGHT - 1), the completed sum gives the cell's mean, its log, wh
from the previous cell of the row and wv from the same cell of the previous
row, read from the other LINE1 buffer. The finished cell is written into the
current LINE1 buffer, and a cell pair makes one word.

A finished row j may be written into the grid banks once the pixel path no
longer reads the old row j, which is when the pixel path's window stage has
reached line 16 j + 24 (its lowest row index j0 is then above j) or the frame's
reads are finished. The row write reads LINE1 and writes 60 words to the two
banks of row j. Pixel path reads have priority at the bank ports, and a row
write waits a cycle when it meets one. In a legal frame they never meet.
While row j is written, between line 16 j + 24 and the next last line, the
pixel path reads only rows j + 1 and j + 2, which lie in other banks, and the
rows that wait for the flush are written after the frame's last grid read. So
the row write's output never waits for its grant, and no fetched word is
dropped and fetched again.

The builder's own LINE1 accesses (the read of the row above and the cell
writes) have priority over the row write, which reads LINE1 only in a cycle
without one. Inside a frame the two never use LINE1 in the same line. The
builder's accesses come only in the last line of a cell row, and in the few
cycles that its last cell takes to reach LINE1. Row j is written from line
16 j + 24 on, and the next last line, 16 j + 31, comes seven lines later, at
least 7 x FRAME_WIDTH cycles. In that time the row write needs one free cycle
for each of its FRAME_WIDTH / 32 words (rounded up), and a few more for each
word that a pixel path read turns back at a bank port. Because heights are
multiples of 8, the last cell row is 8 or 16 lines tall. When it is 8 lines
tall, line 16 j + 24 of the row before it never comes, so that row waits for
the flush. At a frame end the rows that still wait are written once the flush
has started. The flush starts at the earliest ten cycles after the frame's
last pixel, by when its last cell has reached LINE1, and the row write reads
from the cycle after it. So in no cycle of a legal frame does the row write
want LINE1 while the builder uses it, and the priority never acts; it is kept
so that LINE1 has one owner in every cycle whatever the sizes.

At most two finished rows wait at once, and only at the end of a frame whose
last cell row is 8 lines tall. At a frame end the builder writes every
finished row that waits. A cell row that an early end or a time-out cuts short
is discarded, so the cells of that row and of every row not reached keep
their previous content.

Refresh
-------

The filter engine runs four passes in this order: rows left to right, rows
right to left, columns top to bottom, columns bottom to top. Each lane walks
one row or column and applies the recurrence to the value field. The weight of
the link between two neighbouring cells is the one stored in the right or
lower cell, so a left-to-right walk uses wh of the cell being computed, and a
right-to-left walk uses wh of the cell visited before it (columns alike with
wv). The term (64 - w) x(n) is computed a stage early, so the loop holds one
14 x 6 multiply and one add and closes in one cycle. A cell beyond GW - 1 in
the last word is written back unchanged and does not enter the recurrence.

The engine has LANES lanes (3 to 6, a parameter of the top). Every access goes
through the bank crossbar, which registers the request, so a request presented
in cycle t reaches the bank port in cycle t + 1, and read data is back at the
requester in cycle t + 4.

Row passes. Lanes take LANES consecutive rows in lockstep, a group, and the
pass has ceil(GH / LANES) groups. A lane reads a word on an even cycle of its
sweep, computes its two cells on consecutive cycles, and writes the word back
on an odd cycle, so one lane makes one bank access a cycle and a word takes two
cycles. With up to four lanes the rows of a group differ mod 4 and use
different banks. Lanes 4 and 5 run one word column (two cycles) behind lanes 0
to 3, so their word column has the other parity. A group sweep lasts 2 GWp
cycles, where GWp is the number of word columns rounded up to even, and the
next group starts right after it. The rounding keeps lanes 4 and 5, which
finish two cycles late, off the banks of the next group's first reads. Lanes
whose row lies beyond GH - 1 stay idle.

Column passes. Lanes pair up on the two cell columns of a word column and
share its read and its full-word write. A pair (or the unpaired lane of an odd
LANES) is a unit, and the pass has S = ceil(GW / LANES) sweeps. In sweep s,
pair p takes word column s P + p, where P = floor(LANES / 2) is the number of
pairs, and the unpaired lane takes cell column 2 P S + s, writing its half of
the word with the cell mask. Units whose column lies beyond the grid stay
idle. A unit reads the n-th cell of its walk in cycle T + n + o and writes it
in cycle T + n + o + d, where T is the sweep's start, d = 6 is the
read-to-write distance and o is the unit's offset: 0 for pairs 0 and 1, and 1
for the third unit (pair 2, or the unpaired lane). Each sweep lasts SL = 4 ceil(GH / 4)
cycles, so the padding is at most three idle cycles.

Why the column schedule never meets itself in a bank: take a cycle and a word
column parity. An access's bank is fixed by its row mod 4 and that parity.
Because SL is a multiple of 4, the walk step that a unit reads is congruent
to (cycle - o) mod 4 and the step that it writes to (cycle - o - d) mod 4 in
every sweep, and the row follows from the step in the same way for every unit
of a pass. With d = 6 and o in {0, 1} the four residues 0, 1, 2 and 3 belong to
four different roles (read and write of an offset-0 unit, read and write of an
offset-1 unit). Two offset-0 units of one sweep have word columns of opposite
parity. Reads of different sweeps never share a cycle, and neither do writes,
because a sweep's writes end before the next sweep's writes begin. So no two
accesses of one cycle use one bank. The rule is o mod 4 not in {0, d, -d}
mod 4 for the third unit.

The padding keeps the residues fixed across sweeps. Without it the residues
move by GH mod 4 from one sweep to the next, and a write near the end of a
sweep can meet a read near the start of a later sweep in one bank whenever GH
is not a multiple of 4. Between units of one offset this needs GH congruent to
d mod 4, and between the third unit and a pair an odd GH. A grid of one cell
row meets in sweeps five to seven apart. The third unit works in more than one
sweep only on grids wider than four cells.

A pass starts only after the previous pass's last write, because a small grid
would otherwise read words that are still being written. The engine finds that
write by looking along its schedule delay line up to each lane's write tap.
With three or four lanes every lane of a row pass writes from the last tap, so
no tap lies beyond a write tap, and only the longer delay line of five or six
lanes has taps after the write tap of lanes 0 to 3. The crossbar asserts
that no grid bank is asked for twice in one cycle, in every run.

Refresh cycle count
~~~~~~~~~~~~~~~~~~~

For the full grid (GW = 120, GH = 68, 60 word columns, SL = 68):

.. list-table::
   :header-rows: 1

   * - LANES
     - Row passes
     - Column passes
     - Total without overheads
   * - 3
     - 2 x 23 x 120
     - 2 x 40 x 68
     - 10,960
   * - 4
     - 2 x 17 x 120
     - 2 x 30 x 68
     - 8,160
   * - 5
     - 2 x 14 x 120
     - 2 x 24 x 68
     - 6,624
   * - 6
     - 2 x 12 x 120
     - 2 x 20 x 68
     - 5,600

The overheads come on top: the pixel path's last pixel leaving interpolation
(about 10 cycles after it was accepted), the last finished rows (at most two
rows of 60 words, about 130 cycles), and for each pass the drain of its last
writes before the barrier (at most 9 cycles, and 2 more for lanes 4 and 5).
That is at most about 180 cycles, so the refresh of the full grid takes at
most about 8,340 cycles with four lanes and 11,140 with three, against the
limit of 14,000. The workload run measures it: 11,073, 8,271, 6,737 and
5,713 cycles at LANES 3, 4, 5 and 6 (the lane sweep of the testbench's
workload run), about 113 cycles over the table. The count includes the
COMMIT copy that the workload case makes at the end of that refresh, one
cycle; before the case committed tables there it was 11,072 at LANES 3.

Pixel path
----------

The pixel path is a pipeline with one clock-gated advance for all its stages.
The stages, west to east, are the input register, luma (two stages), the grid
window and bilinear interpolation (three), the divider (seven, two quotient
bits a stage), the gamma gain from illumination and the detail gain from
reflectance, their product, the RGB scaling with saturation to 12 bits, and
the output FIFO with the output register. The gamma gain is computed while the
divider runs.

Flow control. The pipeline never stalls on a combinational ready.
``px_out_ready`` is sampled by flops at the east edge, the output stage turns
the FIFO's fill level into a registered advance signal, and registered copies
of equal depth carry it to every stage's clock gate, so all stages stop in the
same cycle. ``px_in_ready`` is one of those copies, ANDed with the frame
controller's state, so a pixel is accepted only in a cycle in which the input
register advances. The FIFO is deep enough for every pixel in flight during
that round trip, plus one entry for each stage up to the end of
interpolation, because in DRAIN the controller forces the pipeline to advance
until the frame's last pixel has left interpolation. A long output stall at
the end of a frame therefore never delays the refresh.

Grid reads. The window stage holds the four cells of the current pixel. The
word of the next cell column is read sixteen pixels ahead, two rows at once
through two read ports, and the first word of the next line is read during the
current line, so at full rate the input never waits for the grid. Before the
first pixel of a frame is accepted, the first word of line 0 is read. A pixel
path read has priority over a row write at a bank port.

Register bus and tables
-----------------------

The APB3 slave runs on ``apb_pclk``. Identification, status, error, interrupt
enable and BIST result registers live in the register bus domain and answer
without wait states. Every other register lives in the core domain and is
reached by a request and acknowledge handshake (four-phase, levels), with the
address, the write flag and the data held in registers that the register bus
reset does not clear. ``apb_pready`` stays low until the core answers.

Tables are written into shadow registers in the core domain. Setting COMMIT
copies all shadows into the active tables at once. The copy happens when the
block is between frames (WAIT_SOF, or the end of DRAIN) and the pixel path is
empty. A COMMIT seen in WAIT_SOF drops ``px_in_ready`` until the copy is done. That
copy also waits for an empty pixel path, which takes as long as
``px_out_ready`` holds back the previous frame's last pixels. A pending COMMIT
is cleared only by its copy or by a core reset, which resets the frame
controller too, so the wait always ends with the copy. A COMMIT seen during a
frame waits until the end of that frame's refresh,
so a frame always runs with one set of tables from its first pixel to its
last. A status bit shows a COMMIT that is still pending. A COMMIT that changes
FRAME_WIDTH or FRAME_HEIGHT marks the grid invalid.

A reset of one side must not leave a stale request or acknowledge in the
handshake. The core takes a request only after it has seen the request low
once since its own reset ended. ``rst_n`` sets a core-in-reset flag in the
register bus domain asynchronously; the flag is released through a two-flop
synchronizer on ``apb_pclk`` and then passes through two more ``apb_pclk``
flops that ``rst_n`` does not reset. ``apb_pready`` and ``apb_pslverr``
depend only on the last of these flops, so that none of the flops behind them
samples a signal that changes asynchronously. While that output is high, a
pending core access ends with ``apb_pslverr`` and no effect, its request is
dropped, and the next request waits until the acknowledge has been seen low.
A request is also held back while the flop before the last is high, and the
core looks at the request line only from the fifth ``clk`` cycle after its
reset ends. Without both, a request raised in the two or three cycles before
the flag reaches the last flop could be taken by a core that has already left
a short reset, and a write would take effect although the bus reports an
error. For register accesses
the core reset ends when that output falls, and an access in the first
``apb_pclk`` cycle after it completes normally.

Status, error and BIST results reach ``apb_pclk`` through synchronizers.
``bist_done`` and ``bist_fail`` change at one ``clk`` edge, and their paths
are bounded at 8.0 ns, less than one ``apb_pclk`` period, so each is caught at
most one edge after the other. A third stage on both bits makes BIST_DONE
read as set only while the second and third stages hold it and BIST_FAIL
while either does, so every read that shows BIST_DONE shows the run's
BIST_FAIL, and BIST_RESULT, read in a later transfer, has settled. Error
events are toggles in the core domain, so a one-cycle event is lost only to a
reset, and the register bus domain turns each toggle into a sticky bit. A
toggle moves
at most once every six ``clk`` cycles (51 ns) and events in between merge into
one, because two flips within two ``apb_pclk`` periods could cancel before the
synchronizer has settled on the first. For four
``apb_pclk`` cycles after either reset the bus side ignores the toggles, which
start from their reset values on both sides. ``irq`` is a registered output
in the register bus domain.

Memory BIST
-----------

March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0) runs
through the macros' BIST ports in three groups, GRID0 to GRID3, GRID4 to
GRID7, and LINE0 with LINE1, so that no more than four macros are enabled in a
cycle, as in the refresh. Each group runs it twice, on a solid background and
then on a checkerboard background (0xAAAA_AAAA_AAAA_AAAA), which catches
coupling between neighbouring bits of a word. A run makes ten accesses a word
on each background, 2 x 10 x (512 + 512 + 256) = 25,600 cycles, plus two
cycles to see ``bist_start`` and five to drain the last compare: 25,607
cycles (217 us). A rising ``bist_start`` while ``bist_en`` is high
starts a run and clears the fail bits. Each collar registers the address and a
two-bit pattern code at its macro, compares the registered read data there and
keeps a sticky fail bit. ``bist_done`` rises at the end of the run,
``bist_fail`` is the OR of the ten fail bits, and the fail bits are readable
in BIST_RESULT. The macros use A_BIST_CLK on their own clock. ``bist_en`` is
sampled by one register in the BIST controller, and every unit takes that
register: the controller itself, the frame controller and grid flags of the
input stage, the output stage's discard and each macro's A_BIST_EN. A late
edge of the pin therefore cannot reach some flops of a unit a cycle before
others. The register has no reset, so that a core reset released while
``bist_en`` is high enters BIST at the first edge (the reset synchronizer's
two edges load it first). The macros need an idle cycle on each side of an
A_BIST_EN change, so ``bist_en`` changes only while no access runs, and the
grid clear starts no earlier than the second cycle after the register falls.

Scan and clock gating
---------------------

Every flop is scannable. Chains 0 to 6 hold the ``clk`` flops and chain 7 the
``apb_pclk`` flops, so no chain crosses a clock. The macros are not in the
chains. Scan flops are swapped in after the floorplan and stitched by location
after the first global placement. Each reset synchronizer passes the reset pin
straight through while ``scan_mode`` is high, so every asynchronous reset is
controlled from the pin. Every clock gate is an sg13g2_slgcp_1 behind
ltm_clock_gate, with its test enable on ``scan_en``.

Unit interfaces
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals and timing
   * - ltm_pixel_in
     - ltm_grid_builder, ltm_pixel_path
     - the pixel at the luma stage's output (RGB, Y, x, y, first) with a valid bit, taken in cycles where the pipeline advances
   * - ltm_pixel_in
     - ltm_grid_builder, ltm_filter_engine, ltm_bank_xbar
     - frame end (complete or cut short), flush request, refresh start, clear start
   * - ltm_pixel_path
     - ltm_pixel_in, ltm_grid_builder
     - interpolation busy, path empty, lowest grid row still to be read
   * - ltm_pixel_out
     - every pipeline stage
     - registered advance, in copies of equal depth
   * - ltm_grid_builder
     - ltm_bank_xbar
     - row write request (row, word column, word) with a grant in the same cycle
   * - ltm_pixel_path
     - ltm_bank_xbar
     - two read requests (row, word column), data in cycle t + 4
   * - ltm_filter_engine
     - ltm_bank_xbar
     - one request port a lane (read or write, row, word column, word, cell mask), data in cycle t + 4, and with an odd LANES a second, write-only port for the unpaired lane
   * - ltm_bank_xbar
     - u_grid_bank[0..7]
     - registered request, address, data and mask
   * - ltm_grid_builder
     - u_line_sram[0..1]
     - registered request, address, data and mask
   * - ltm_regs
     - ltm_grid_builder, ltm_pixel_path, ltm_pixel_in
     - active frame size, time-out, weight, gamma and detail tables
   * - ltm_pixel_in
     - ltm_regs
     - COMMIT apply, error events, grid valid, refresh busy

Floorplan and clocking
----------------------

The block sits between the statistics engine to the north and the DRAM
controller to the south, so the core is a rectangle of about 4:1 with its long
axis east-west. The RTL is frozen, and the core is fixed at 4,063.20 x
1,016.82 um, which puts the routed design at 54% utilization.

.. list-table::
   :header-rows: 1

   * - Size
     - Derivation
   * - north and south macro rows
     - four 784.48 x 191.34 um macros each, 3,137.9 um, flush with the core's long edges
   * - north channel
     - 4,063.2 - 3,137.9 - 2 x 4.8 = 916 um wide, 191 um tall, between GRID1 and GRID2, with 4.8 um gaps between neighbouring grid macros
   * - middle band
     - 1,016.8 - 2 x 191.34 = 634 um tall
   * - line SRAMs
     - 2 x 118.78 = 237.6 um back to back at the west end with a 3.78 um gap, leaving (634 - 237.6 - 3.78) / 2 = 196 um channels to the grid macros above and below
   * - utilization
     - (macro area 1,387,180 um2 + standard cell area) / core area; 54% of 4,131,543 um2 leaves 843,853 um2 of standard cells
   * - SRAM read budget
     - 8.474 ns - 6.47 ns x 1.05 (late derate) - 0.25 ns uncertainty = 1.43 ns for wire, clock skew and the register's setup, with 6.47 ns the clock-to-output at a realistic clock slew and load (6.42 ns is the table's best entry)

The macros block Metal1 to Metal4, and Metal5 is the only signal layer left
above them. The north row is placed R0 with its pins facing south and the
south row MX with its pins facing north, so every macro's pins face the middle
band. LINE0 (MX, pins north) and LINE1 (R0, pins south) sit back to back at
the west end (x = 10 to 795 um in die coordinates, against the core's west
edge), each facing one grid macro across a channel. The placer puts the band's
logic near its readers, so most of the input stage and the grid builder lie
east of the line SRAMs rather than in their channels. The pixel path runs west
to east through the middle band, with the filter engine and the crossbar at
its centre and the bank ports along the macro pin edges. The north channel
holds every north-edge pin, ltm_apb_if, the synchronizers and the clock roots.
The table registers (about 2,700 flops) do not fit there and are placed beside
their readers: the weight table beside the grid builder's ratio lookup (both
near x = 1,100 um), the gamma and detail tables beside the gain stages. The
pixel input pins are on Metal3 on the west edge within the north-west channel,
the pixel output pins on Metal3 at mid-height on the east edge, and the north
pins on Metal4 within the north channel.

No placement guide, region or fixed cell holds the input stage or the grid
builder, so the placer decides where they lie, and the floorplan check in CI
does not check their positions. Their paths are guarded by sign-off's port
budgets (below) and its setup and hold checks in every mode and corner. The
table is the record of where the placer put them in the placed design of
commit c9d2bc3, not a target: each unit lies in two parts, and the positions
are means in die coordinates (um).

.. list-table:: Placement of the band's logic
   :header-rows: 1

   * - Logic
     - Place
   * - input stage datapath (data input registers, partial stages, luma)
     - x = 920, at the east end of the line SRAMs. The data input registers, which capture every bit of ``px_in_data``, lie in the north line SRAM channel at x = 320 to 410, about 320 um east of the pixel input pins
   * - input stage control (position counters, phase, frame state, time-out, ``px_in_ready``, clock gates)
     - x = 2,030, y = 550, in mid-band beside the interpolator. ``px_in_valid`` and ``px_in_sof`` are captured here, and ``px_in_eol`` at x = 1,810
   * - grid builder west part (cell sums, partial sums and means, ratio lookup, row buffers)
     - x = 870, with the sums and means in both line SRAM channels from x = 200 to their east end and the ratio lookup and row buffers east of them (x = 1,080 to 1,280)
   * - grid builder east part (the row write: row counters, LINE1 read address and crossbar request)
     - x = 1,950, beside the crossbar

In sign-off of commit c9d2bc3 (routed layout, extracted parasitics,
propagated clocks and sign-off's derates, slow corner) the worst pixel input
path runs from ``px_in_valid`` to the phase counter of the input stage's
control (``u_pixel_in.phase_count[3]``) with 1.127 ns of setup slack, and the
path from the ``px_in_ready`` register to its pin has 2.193 ns. A trial that
pulled both units west with net weights made 0.4% more wire, raised the
global route overflow from 5 to 13 tracks, and lowered the worst pixel input
slack in the placer's estimate after global placement from 0.840 to
0.773 ns (run record "Placement by data flow").

Each BIST collar compares the registered read data at its macro, as the
memory BIST section states. In releases 1.0 and 1.1 the placer put the ten
fail bits and most of their compare cones in the middle of the die within
900 um of the BIST controller (x = 2,034 to 2,917 um, y = 745 to 779 um),
a median of 902 um from the read data registers, because a fail bit's own
nets all run to the controller while the cone's inputs, the read data nets,
run on to the crossbar anyway. Release 1.2's ECO moves each collar's seven
stage registers (the fail bit, the read and code stages) and its compare
cone beside the collar's 64 read data registers, on a clock leaf of their
own, and the compare reads each data bit from its register's own net. The
moved cells lie a median of 79 um from the read data registers' centroid,
90% of them within 221 um; legalization moves no other cell, so a few lie
further along the rows (run record "Release 1.2 slew ECO").

Release 1.2 also bounds the transition of every net to 1.0 ns in every mode
(``constraints/slew.sdc``, beside release 1.0's constraints, which stay as
they were). That is about an eighth of the 8.474 ns period at the slow corner
and below the cells' Liberty index point of 1.263 ns, so that no delay is
read in the tables' coarse last step up to the library's own limit of
2.507 ns. Release 1.1 had 922 data nets over 1.0 ns at the slow corner, the
worst at 1.94 ns; release 1.2 has none.

``clk`` enters at the centre of the north channel. A root buffer at the pin
drives a trunk with double width and spacing down the channel and east and
west along the middle band to the first buffer level, and the tree builder
makes the rest. No clock gate is part of the trunk, and every gate hangs on
the tree below it. Each macro's clock pin and its read-data registers hang on
one local branch. ``apb_pclk`` has a small tree of its own in the north
channel, whose trunk, the net from the pin to the tree's first buffers,
carries the same rule as the trunk of ``clk``.

Port budgets count from the mean clock arrival at the block's registers, so
the skew of a port register adds to its path. Every register on a port path
must lie within 0.5 ns of that mean for ``clk`` and 0.6 ns for ``apb_pclk`` in
the functional and BIST modes, and within 1.5 ns in scan shift (3% of the
period, or 0.5 ns where that is more). Every minimum delay is 0 ns, so an
input may change at the mean clock arrival, and hold at its register must be
met inside the block.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Maximum delay (ns)
     - Minimum delay (ns)
   * - ``px_in_valid``, ``px_in_sof``, ``px_in_eol``, ``px_in_data`` (input) and ``px_in_ready`` (output)
     - ``clk``
     - 3.8
     - 0
   * - ``px_out_ready`` (input) and ``px_out_valid``, ``px_out_sof``, ``px_out_eol``, ``px_out_data`` (output)
     - ``clk``
     - 3.4
     - 0
   * - ``bist_start`` (input), ``bist_done`` and ``bist_fail`` (output)
     - ``clk``
     - 3.8
     - 0
   * - ``apb_*`` and ``irq``
     - ``apb_pclk``
     - 11.0
     - 0
   * - ``scan_in``, ``scan_en`` and ``scan_mode`` (input) and ``scan_out`` (output), in scan shift only
     - ``clk`` at 20 MHz (``apb_pclk`` for chain 7)
     - 20.0
     - 0

Power grid
----------

The block's grid uses Metal5 and TopMetal1, and its signals stop at Metal5.
TopMetal2 belongs to the chip, which reaches each rail at six taps, three
along each long edge at 1/6, 1/2 and 5/6 of the width. The taps are TopMetal1
pins at the die edge, 4 x 4 um so that each takes a 2 x 2 TopVia2 array, and
the sources of the IR analysis. TopMetal1 straps run north-south over the
whole core and join the Metal1 rails through via stacks. Metal5 straps run
east-west over the macros and the cell rows and cross the macros' Metal4
supply pins, and every supply pin of a macro holds a Via4 array of its net.

The static drop limit is 2% at 1.25 times the power of the worse of two
windows, the full-rate high-detail stream and the refresh. At 1.0 times that
power this is 1.6% of the supply at the power corner (``ir_drop_pct``), the
figure that sign-off checks. The refresh window is the worse one. On the
layout of commit c9d2bc3 it drew 28.6 mW at the typical corner against
23.3 mW for the stream (run record "Routed design at RTL freeze"), and
counting the macros' accesses as below adds 17.8 mW to the refresh and 1.2 mW
to the stream. On the layout of release 1.1 at the fast corner, which draws
the most current, the two windows draw 59.05 and 30.94 mW with the macros
counted (Bauxite-LTM power integrity, section Windows and corner). All power
figures are for the built design, LANES 3.

BIST and the grid clear are limited to four macro accesses a cycle. The clear
writes four words a cycle (37.8 mW from the macros at the typical view, a
quarter more than the refresh's 30.3 mW) for only 1,020 cycles, while the
lanes and the pixel path are idle. With five or six lanes the column passes
make up to six accesses a cycle, because the unpaired lane and each pair read
one row and write another in every cycle.

Every supply wire and via must stay under 60% of the technology LEF's DC
limit at 1.25 times that power. The kit's process specification (Maximum
Current Densities) gives the cut layers' figures per cut.

.. list-table::
   :header-rows: 1

   * - Layer
     - LEF limit
     - Derated limit
   * - Metal1
     - 1 mA/um
     - 0.6 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.2 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.24 mA a cut
   * - TopVia1
     - 1.4 mA a cut
     - 0.84 mA a cut
   * - TopMetal1
     - 15 mA/um
     - 9 mA/um

The average current of each clock's trunk is 1.25 x C x V x f, with C the
trunk's extracted capacitance, V the supply of the power corner and f the
clock's frequency (``clk``'s at the release's period, 118 or 135 MHz, and
50 MHz for ``apb_pclk``), and it must stay under 60% of the LEF's limit for the
trunk's width.

Power corner
~~~~~~~~~~~~

The refresh window was run at each corner on the layout of commit c9d2bc3
(run record "Supply grid at peak power"). The supply current is the power
with the macros counted, divided by the corner's supply.

.. list-table:: Refresh window at each corner, layout of commit c9d2bc3
   :header-rows: 1

   * - Corner
     - Power as sign-off sees it (mW)
     - Macros as seen (mW)
     - Macros counted (mW)
     - Power, macros counted (mW)
     - Supply current (mA)
   * - slow_1p08V_125C
     - 23.36
     - 10.19
     - 24.88
     - 38.05
     - 35.2
   * - typ_1p20V_25C
     - 28.64
     - 12.48
     - 30.31
     - 46.47
     - 38.7
   * - fast_1p32V_m40C
     - 35.74
     - 16.18
     - 39.02
     - 58.6
     - 44.4

The fast corner draws the most supply current, so it is the power corner.
Sign-off's power and drop checks and the project's current checks run at
fast_1p32V_m40C (1.32 V), with the macros' counted power added.

Macro power
~~~~~~~~~~~

Sign-off's power step weighs each of the SRAM clock pin's when-conditioned
tables by the product of the pins' duty cycles, as if the pins were
independent. The wrappers assert A_MEN with every read and every write
(A_MEN = A_REN or A_WEN), so a grid bank's read in the refresh is weighted
0.433 x 0.215 x 0.782 = 0.073 instead of its duty cycle of 0.215, a third of
its energy, and a streaming access counts about a sixty-fourth. The macros'
power is therefore taken from their access counts in the workload run
(``make macro-power``) and the Liberty energy per access.

.. list-table:: Macro accesses in the workload run
   :header-rows: 1

   * - Macro
     - Refresh window (11,072 cycles)
     - Streaming window (46,079 cycles)
   * - GRID0 to GRID7
     - 2,380 reads and 2,380 writes each, with 30 more writes in GRID0 and
       GRID4 and one more read in GRID0 and GRID1
     - about 720 reads each in GRID0, GRID1, GRID4 and GRID5, one read in
       GRID2, none in the others
   * - LINE0
     - none
     - 2,640 reads and 2,760 writes
   * - LINE1
     - 60 reads
     - 120 writes

.. list-table:: Energy per access (pJ, read / write)
   :header-rows: 1

   * - SRAM view
     - 512x64
     - 256x64
   * - typ_1p20V_25C
     - 68.90 / 80.02
     - 49.63 / 63.44
   * - slow_1p08V_125C
     - 55.88 / 66.28
     - 42.14 / 53.29
   * - fast_1p32V_m55C
     - 87.03 / 104.64
     - 65.45 / 78.38

At the fast view a grid bank draws 4.86 to 4.90 mW in the refresh window,
where the power step sees about 2.02 mW, and the ten macros draw 39.0 mW
against 16.2 mW seen. Sign-off's ``[power]`` table adds the difference to each instance,
2.86 mW to every 512x64 macro and 0.02 mW to every 256x64 macro. The kit
gives its fast SRAM view only at -55 C, while the cells' fast corner is
-40 C, so every figure that rests on that view is an estimate: the macros'
power at the fast corner, and the power, drop and supply currents of the
power corner. Glitch power is not counted, because the activity comes from
a simulation without cell delays.

Grid margins and strap widths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is sized for margins inside the limits above. At 1.25 times peak
power (fast corner, macros counted) the worst supply element must carry at
most 70% of its derated limit, and the static drop must be at most half of
its limit: 1.0% at 1.25 times peak power, which is 0.8% at the 1.0 times of
``ir_drop_pct``. The margins leave room for the estimated macro power
and the uncounted glitch power.

The Metal5 straps over the macro rows carry the macros' current and spread
the tap columns' current along the rows. On the layout of commit c9d2bc3 the
worst of them, the 4 um VDD strap beside the tap at x = 3,460 um, carried
59.9% of its limit, and at 2.4 um the same strap reached 83.4%, so these
straps stay 4.0 um wide. The straps over the middle band carry about a tenth
of that current and are 1.2 um wide, which leaves Metal5 to the band's
signals. A rail's via stack to a TopMetal1 strap is a single cut through
Via1 and Via2 and carries at most 0.064 mA, 27% of the 0.24 mA limit of a
cut. The measured figure of every layer is in the physical design (section
"Power grid").

At the power corner the final layout draws 59.05 mW in the refresh window
(run record "Supply grid at peak power"), a supply current of 44.7 mA at
1.32 V and 55.9 mA at 1.25 times that power. The three trunk nets of ``clk``
carry 0.008, 0.016 and 0.039 mA at 1.25 times their average current, from the
fast corner's extraction, against 0.24 mA for the narrowest element of the
trunk, a single via cut.
