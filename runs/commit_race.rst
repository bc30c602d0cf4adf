COMMIT waiting at the end of the grid clear
===========================================

When the frame controller in the input stage leaves CLEAR for WAIT_SOF, the
released RTL raises ``px_in_ready`` in the first WAIT_SOF cycle even when a
COMMIT is pending, because the advance copy of ``px_in_ready``
(``ready_next`` in ltm_pixel_in) looks only at the next state and phase. In
WAIT_SOF the start of a frame is taken ahead of a pending COMMIT, so a
px_in_sof pixel that waits at that moment starts a frame at the old size and
with the old tables, and the COMMIT is applied only after that frame. A
COMMIT whose write ends during the grid clear (1,020 cycles after a core
reset is released or after ``bist_en`` falls) is therefore applied one frame
late. The Bauxite-LTM specification, section Frame control, allows
``px_in_ready`` in WAIT_SOF only while no COMMIT waits, and the Bauxite-LTM
interface specification, section Where requests meet, row "COMMIT between
frames", keeps ``px_in_ready`` low until the copy. The same path is taken
when a COMMIT reaches the core in the three ARM cycles at the end of DRAIN,
after the refresh's COMMIT phase has looked.

The correction adds the pending COMMIT to ``ready_next`` when the next state
is WAIT_SOF. It is made as an ECO of the input stage, and the released RTL
stays as it is. No run of release 1.2 wrote a COMMIT during a clear, so none
showed the fault.

The check
---------

The commit run calls ``test_commit_race`` after the commit case, with the
register bus at 20 ns and the core at the run's period.

.. list-table::
   :header-rows: 1

   * - Part
     - Start
     - Written before the frame
   * - core reset
     - ``rst_n`` alone, low for four clk cycles between frames
     - FRAME_SIZE 40 x 8, all eight detail segments at offset 80, COMMIT
   * - BIST
     - ``bist_en`` high for four clk cycles with the pixel path empty
     - FRAME_SIZE 16 x 8, detail offset 96, COMMIT
   * - sweep
     - 40 frame ends at 16 x 8
     - detail offsets alternating 72 and 88, COMMIT one cycle later at each step

In the first two parts the COMMIT write ends on the bus more than 800 cycles
before the grid clear can end, and the case fails if it ends later. The
px_in_sof pixel of a frame at the new size is offered in the next clk cycle
and held until it is taken. The bench then checks that STATUS.COMMIT_PENDING
is clear six apb_pclk cycles after that pixel was taken, that the output
frame has the new size and markers with unity gain (the grid is invalid),
and that IRQ_STATUS holds only REFRESH_DONE afterwards. A second frame must
have the committed gain, again with only REFRESH_DONE.

In the sweep, each step ends a frame and starts a COMMIT write at a delay
after the frame end, while the next frame's px_in_sof pixel waits from the
frame end. The writes end from about 20 cycles before to 20 cycles after the
cycle in which ``px_in_ready`` rises after a refresh with nothing pending.
The waiting pixel is black, so its output does not depend on the tables. A
STATUS read during the frame shows whether the COMMIT still waits, and the
rest of the frame is checked with the tables that this implies. A frame whose
px_in_sof pixel is taken after the write has ended on the bus must have the
new tables, and one whose pixel is taken before the write began must have
the old ones. A pixel taken while the write is on the bus may start a frame
with either set, and every pixel of that frame must use the same set.

The first error inside a part ends the run with a line that names the case.

Results
-------

.. list-table::
   :header-rows: 1

   * - Input stage
     - 8.474 ns
     - 7.407 ns
   * - released
     - commit run fails, the other eleven pass
     - commit run fails, the other eleven pass
   * - corrected
     - 12 of 12 runs pass
     - 12 of 12 runs pass

These verdicts come from ``make bench-period`` with the simulator. Sign-off's
bench at 8.474 ns gives the same ones (the corrected input stage through a
copy of the tree in the build folder).

The released RTL fails at the first frame after the clear (commit run,
8.474 ns):

::

   COMMIT after a core reset ended on the bus 843 cycles before the grid clear can end
   ERROR at 332683.3 ns, cycle 39259: COMMIT_PENDING is still set in the first frame, whose px_in_sof pixel came after the COMMIT write
   ERROR at 332685.0 ns, cycle 39259: case: COMMIT written during the grid clear after a core reset, first frame of 40 x 8
   BENCH FAIL

The BIST part, run alone in a scratch copy of the bench, fails in the same
way:

::

   COMMIT after bist_en fell ended on the bus 854 cycles before the grid clear can end
   ERROR at 9103.3 ns, cycle 1074: COMMIT_PENDING is still set in the first frame, whose px_in_sof pixel came after the COMMIT write
   ERROR at 9105.3 ns, cycle 1074: case: COMMIT written during the grid clear after bist_en fell, first frame of 16 x 8

With the corrected input stage the commit run ends as follows (8.474 ns):

::

   COMMIT after a core reset ended on the bus 843 cycles before the grid clear can end
   COMMIT after bist_en fell ended on the bus 854 cycles before the grid clear can end
   COMMIT sweep: a COMMIT write takes 16 cycles, px_in_ready rises 57 cycles after the frame end
   COMMIT sweep: 40 writes ended from -17 to 21 cycles after that rise
   COMMIT sweep: px_in_sof taken after the write 20 times, before it 7, during it 13 (6 new tables)
   BENCH PASS

The commit run grows from 324 us to 542 us of simulated time. The table
gives run times of sign-off's Verilator binary on one core, before the check
(released RTL) and after it (corrected input stage). The machine was shared,
so the times vary by about a quarter from pass to pass.

.. list-table::
   :header-rows: 1

   * - Runs
     - Before
     - After
   * - commit, four passes each, alternating
     - 0.63 to 0.84 s
     - 1.08 to 1.35 s
   * - all twelve, one after another, first pass
     - 6.63 s
     - 7.50 s
   * - all twelve, one after another, second pass
     - 8.84 s
     - 10.84 s

The ARM cycles at the end of DRAIN
----------------------------------

At the release's clocks the sweep passes on the released RTL too. In a
scratch run of the sweep alone at 8.474 ns, the two input stages differ in
three steps, in which the COMMIT reached the core during the ARM cycles. The
released RTL took the waiting pixel 35 to 50 ns before the write ended on the
bus and kept the old tables, while the corrected one took it up to 16 ns
after the end, with the new tables. Both outcomes are allowed, because the
released RTL took the pixel while the write was still on the bus. The write
ends only after the core's acknowledge has crossed back to apb_pclk, which
takes longer than three ARM cycles at these clocks, so this race cannot be
seen at the ports. With the core clock slowed to 16.948 ns and to 25.422 ns
(scratch runs of the sweep alone, not runs of the bench), the released RTL
fails and the corrected input stage passes:

::

   ERROR at 186063.3 ns, cycle 10978: a px_in_sof pixel taken after the COMMIT write ended on the bus started a frame with the old tables
   ERROR at 186063.6 ns, cycle 10978: case: COMMIT sweep step 19, the frame waiting at px_in_sof

Checks seen to fail
-------------------

Each new check was seen to fail once on a spoiled input, in scratch runs
that are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - Check
     - Spoiled input
     - First error
   * - COMMIT_PENDING in the first frame
     - released RTL
     - as above
   * - size of the first frame
     - released RTL, bench without the STATUS read
     - output pixel 39: got sof 0 eol 0 data d02f28a15, expected sof 0 eol 1 data d02f28a15
   * - COMMIT ended in time for the case
     - bench that waits 1,020 cycles before the COMMIT write
     - the COMMIT write after a core reset ended 1193 cycles into the grid clear, too late for the case
   * - IRQ_STATUS after the first frame
     - bench that sends one pixel without px_in_sof before the frame
     - read of 00c gave 00000110, expected 00000100 under mask ffffffff
   * - sweep, pixel taken after the write
     - released RTL whose DRAIN never applies a pending COMMIT
     - step 0: a px_in_sof pixel taken after the COMMIT write ended on the bus started a frame with the old tables
   * - sweep, pixel taken before the write
     - corrected input stage that applies a pending COMMIT at once in STREAM
     - step 36: a px_in_sof pixel taken before the COMMIT write began started a frame with the new tables

Rows checked
------------

.. list-table::
   :header-rows: 1

   * - Document and section
     - Row or rule
   * - Interface specification, Where requests meet
     - COMMIT between frames
   * - Interface specification, Where requests meet
     - COMMIT during a frame (sweep steps whose pixel came before the write)
   * - Interface specification, Where requests meet
     - a frame size change (new size, unity gain, then the committed tables)
   * - Interface specification, Where requests meet
     - rst_n alone and bist_en high (the grid clear runs before px_in_ready rises, the grid is invalid)
   * - Interface specification, Pixel streams
     - pixel at (FRAME_WIDTH - 1, FRAME_HEIGHT - 1), and no SHORT_LINE, LONG_LINE or NO_SOF
   * - Specification, Frame control
     - WAIT_SOF, px_in_ready high only while no COMMIT waits

What was not covered
--------------------

* The core reset is applied only between frames and without register
  traffic. A reset in mid-frame followed by a COMMIT during the clear is not
  run, and the resets run writes no COMMIT during its clears.
* ``bist_en`` is held high for four cycles without ``bist_start``. A full
  memory test followed by a COMMIT during the clear is not run.
* The first frame after a clear has unity gain because the grid is invalid,
  so the committed tables show only in the second frame, which takes them
  with or without the fault. The first frame is judged by its size, markers,
  error bits and COMMIT_PENDING.
* The sweep uses one frame size (16 x 8), ``px_out_ready`` high and one
  refresh length. An output stall that holds ``px_in_ready`` low past the
  refresh is not swept.
* A frame whose px_in_sof pixel is taken while the COMMIT write is on the bus
  is checked against the table set that the STATUS read shows.
* The race in the ARM cycles cannot be seen at the release's clocks, and no
  bench run uses a slower core clock, because all twelve runs are in use.
* Gate-level simulation, coverage and mutants were not run with the check.
* The commit run fails on the released RTL until the ECO is applied.
