Bench holes of release 1.1
==========================

The design review's spoils of release 1.1 (section "Where the assertions
act") found three weaknesses of the testbench: no run made the grid
builder's two parts meet at LINE1 and finding P9's line separation was not
checked, no spoil of finding R2's column schedule failed a run, and the
mutant and coverage figures were those of the older cases. Release 1.2
closes the first two and runs the third again. No new case failed on the
released RTL, so no functional ECO was needed, and the RTL's logic is
release 1.1's: the synthesized netlist with the new assertion is byte for
byte the one without it.

LINE1 line separation (finding P9)
----------------------------------

The argument, now in the specification's grid builder section: the
builder's own LINE1 accesses come only in the last line of a cell row and
in the few cycles that its last cell takes to reach LINE1. Row j is
released from line 16 j + 24, seven lines before the next last line, and
needs one free cycle for each of its FRAME_WIDTH / 32 words and a few for
each word that a pixel path read turns back. At a frame end the flush
starts ten cycles or more after the last pixel, when the last cell has
reached LINE1, and the row write reads from the cycle after. So in a legal
frame the row write never wants LINE1 in a cycle of the builder's, and the
priority never acts. They cannot be made to meet with a legal frame, so
the bench gets a check that fails any run in which they would meet.

- The check. An RTL assertion in the grid builder fails a run in any cycle
  in which the row write wants LINE1 (rows wait, the row is released, words
  remain and none was just dropped: every term of its fetch but the
  priority) while the builder reads the row above or writes a cell. A first
  version bound into the grid builder from the testbench was refused by
  sign-off's design check (``bench/inside``: the bench may not reach inside
  the design), so it is an assertion of the RTL, as the design's other
  schedule checks are. The RTL with it synthesizes to the same netlist,
  byte for byte, so no layout stage is redone.
- The case. A spoiled release has to keep a row waiting into a last line,
  and the cases had no frame both wide and tall enough for that: with the
  release held to last lines, row 0 of a 64-pixel row (two words) is written
  in the first cycles of line 31, before the first cell of the line ends.
  The heights case gains a grid of 640 x 32 (two frames, GH 2, rows of 20
  words, a line 16 j + 31 after row 0's release).
- The spoil. ``make review-assertions-bad`` releases the row write only in
  the last line of a cell row (``line1_meet``). The heights run then fails
  on the assertion at the builder's first read of the row above, with the
  row write at word 15 of 20:

  ::

     line1_meet: ERROR: build/assertions/line1_meet/ltm_grid_builder.sv:498: grid builder: the row write wants LINE1 in a cycle of the builder's accesses (word 15)

  Its pixels still match, because the priority defers the row write: only
  the check shows the spoil.

Probes that did not fail, in scratch runs of the simulator's own bench on
spoiled copies (not in the repository):

.. list-table::
   :header-rows: 1

   * - Spoil
     - Runs
     - Result
   * - the builder's priority taken out of the row write's fetch
     - stream, heights, frames, workload
     - all pass, the assertion silent: no legal frame makes the two meet, so the priority is not exercised
   * - the row write released at the flush's start instead of the cycle after
     - stream, heights, frames
     - all pass, the assertion silent
   * - the settle phase before the flush cut from ten cycles to six, three and one
     - stream, heights, frames
     - all pass, the assertion silent: the last cell reaches LINE1 well before the flush, so the frame end's margin is larger than one cycle in these cases; it was not measured

All twelve runs of the bench pass with the assertion on the released RTL,
and so do the workload and heights runs at LANES 3 to 6 (``make lanes``:
11,072, 8,270, 6,736 and 5,712 refresh cycles, unchanged).

Column schedule (finding R2)
----------------------------

The heights case has two grids nine cells wide, 136 x 8 and 144 x 96, in
which the third unit of a column pass works in more than one sweep. With
the third unit's offset at 0, or with column sweeps not padded to a multiple
of 4 cycles, the heights run fails on the crossbar's one-request-per-bank
assertion at LANES 3 (``make review-assertions-bad``, spoils
``column_offset`` and ``sweep_padding``, in CI), and the specification's
refresh section gives the cause. At LANES 5 and 6 both spoils failed the
heights run of scratch ``make lanes`` runs on spoiled copies (not in CI). An
offset of 2 is not a one-line spoil and was not run.

Mutants and coverage
--------------------

Sign-off's whole run of release 1.2 (commit 1d135a4, with ``--record``)
ran the mutant and coverage checks on the new cases:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1's cases
     - Release 1.2's cases
   * - mutants, main draw (bar 85%)
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - mutants, control draw (bar 70%)
     - 17 of 20 (85%)
     - 17 of 20 (85%)
   * - lines (bar 90%)
     - 99.727%, 1,462 of 1,466
     - 99.727%, 1,462 of 1,466
   * - branches (bar 90%)
     - 99.154%, 586 of 591
     - 99.154%, 586 of 591

The same mutants survive: in the main draw the four of run record
"Mutants" (an active weight entry, LINE1's write enable, a bit of the
interpolator's line-start branch, bank 0's request flop), and in the control
draw 105 (``ltm_filter_engine``: ``|line_valid[j]`` stuck at 0 in
``line_active``), 107 (``ltm_filter_lane``: lane 0's ``arrive`` stuck at 1)
and 112 (``ltm_pixel_out``: ``read_pointer`` never reset). The three control
survivors have no probe and no better test yet; they are listed as misses.
The lines that no run reaches are the row write's restart after a dropped
word (``ltm_grid_builder.sv`` lines 434 and 435: a fetched word that returns
while the output still waits for its bank grant), which the 640 x 32 grid
did not reach either, and two lines of the input stage.

Where each check runs: the assertion and every RTL assertion in each of the
twelve RTL runs of sign-off's bench and coverage, which CI runs (``.ci/run``,
step 1), and in ``make lanes``; the spoils in ``make review-assertions-bad``
(CI, step 2); mutants in sign-off's mutant check (CI, step 1, and every
whole sign-off run).
