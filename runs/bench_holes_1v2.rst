Bench holes of release 1.2
==========================

The testbench and its cases are to be held fixed for the next speed grade,
so the holes that release 1.2 left in them were closed or explained. They
were three survivors of the control draw that had no probe, one survivor of
the main draw whose record gave two readings, and five branches that no run
reached. No RTL changed. One branch is now reached by a new part of the
commit case, and the other four are unreachable with any legal input, for
reasons that the specification now states. The resets run gained a core
reset with the output stalled, and accesses from the first cycle after a
core reset. No new case or check failed on the released RTL.

Probes
------

Each probe is an instrumented copy of the RTL files in a scratch build
folder, run in the simulator over all twelve runs. It counts the clk cycles in
which the mutated expression would differ from the released one, and, where
that can happen, whether the difference reaches a register that leaves the
block. For mutant 107 a copy of lane 0 with the mutant runs beside the real
lane on the same inputs, and its write word is compared in every cycle.

.. list-table:: Probe counts per run (release 1.2's RTL, this record's bench and cases)
   :header-rows: 1

   * - Run
     - 105: ``line_active`` high
     - 105: enable differs
     - 107: hold value would change
     - 107: zero-weight flag differs
     - 107: grid writes with lane 0's word
     - 107: write word differs
     - 112: pointer differs
     - entry 5 differs
   * - stream
     - 132
     - 0
     - 0
     - 0
     - 48
     - 0
     - 0
     - 0
   * - backpressure
     - 132
     - 0
     - 0
     - 0
     - 48
     - 0
     - 0
     - 0
   * - regs
     - 112
     - 0
     - 0
     - 16
     - 16
     - 0
     - 0
     - 0
   * - frames
     - 340
     - 0
     - 0
     - 10
     - 80
     - 0
     - 0
     - 0
   * - heights
     - 1,232
     - 0
     - 0
     - 14
     - 472
     - 0
     - 0
     - 0
   * - commit
     - 528
     - 0
     - 0
     - 0
     - 192
     - 0
     - 0
     - 0
   * - stall
     - 21,964
     - 0
     - 0
     - 0
     - 16,400
     - 0
     - 0
     - 0
   * - resets
     - 336
     - 0
     - 0
     - 0
     - 96
     - 0
     - 170
     - 0
   * - bist
     - 84
     - 0
     - 0
     - 0
     - 24
     - 0
     - 0
     - 0
   * - bist_fault, GRID2 and LINE1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - workload
     - 10,982
     - 0
     - 0
     - 0
     - 8,200
     - 0
     - 0
     - 0

Mutant 105 (``|line_valid[j]`` stuck at 0 in ``line_active``). The enable
of the engine's clock gate is ``busy | refresh_start | line_active``, so the
mutant matters only in a cycle with ``line_active`` high and the other two
low, and there was none. The refresh finishes once every tap up to each
lane's write tap is empty, and the clock edge that ends that cycle, with
``busy`` still high, also empties tap 7, which is the only tap after a write
tap at three and four lanes. The delay line is therefore empty whenever
``busy`` is low. At five and six lanes the line is two taps longer, and that
case was not probed.

Mutant 107 (lane 0's ``arrive`` stuck at 1). Lane 0 reads through its own
return register in the crossbar. That register changes only when the lane's
read returns, which is the cycle in which ``arrive`` is high, so loading the
hold registers in any other cycle reloads the value they already hold. The
zero-weight flag differed at the ends of backward row walks. The flag set
there reaches the loop only after the walk's last write has been taken, and
the next walk's first cell takes a new flag, so no written word changed in
any run.

Mutant 112 (``read_pointer`` never reset). The pointer kept a value other
than 0 at five of the resets run's eight core resets, one of them with the
output stalled and four FIFO entries full. A core reset also clears the fill
count and the output register and puts the controller in CLEAR, whose
pipeline flush sets the pointer to 0 from the second clk edge after the
release. Nothing is written or loaded before that, so the 170 differing
cycles never had a pixel in the output stage.

Active weight entry 5 never reset (main draw). Of the two statements in run
record "Mutants", the first holds. The active tables' clock gate is open while
the core is in reset, and the reset synchronizer keeps the core in reset for
the first two clk edges after ``rst_n`` rises, so every functional reset
loads the shadow's reset value, and the register differed in no sampled
cycle of any run. The complete frame of the second statement is what it
would take to see a wrong value at all. Such a value needs a reset with no clk
edge, which only an ``rst_n`` pulse between two edges with ``scan_mode``
high gives. After it, a complete 1920 x 1080 frame with the active tables and
a scaled frame would show it, about 2.09 million cycles. Sign-off's build of
the bench runs 46,000 to 54,000 cycles a second (workload and heights), so
that run would take about 40 s against the 10 s for all twelve runs, and it
was not made.

A hand-made copy of each of the four mutants (one RTL line changed in a
scratch copy) passes all twelve runs in the simulator, as the arguments say.
The copies of 105 and 107 are wider than the drawn mutants: 105 drops every
stage from ``line_active``, and 107 sets ``arrive`` in all three lanes.

Unreached branches
------------------

.. list-table::
   :header-rows: 1

   * - Branch
     - Outcome
   * - ``ltm_pixel_in.sv`` line 227, COMMIT in WAIT_SOF while the pixel path is not empty
     - reached, in 2,017 cycles of the commit run. The commit case now writes COMMIT 1,000 cycles after a frame end while ``px_out_ready`` is low for 3,000 cycles from that end. The refresh of its 4 x 3 grid takes 80 cycles, so the COMMIT meets the controller in WAIT_SOF with the last pixels still held. The frame runs with SOFT and ends in 16 mid-grey pixels, and the next frame takes BOOST
   * - ``ltm_pixel_in.sv`` line 225, COMMIT gone while WAIT_SOF waits for the copy
     - unreachable. COMMIT_PENDING is cleared only by the copy that this wait leads to, or by a core reset, which also resets the controller (Bauxite-LTM specification, section Register bus and tables)
   * - ``ltm_pixel_in.sv`` line 254, interpolation not empty at the end of the settle phase
     - unreachable. The six forced advances depend on neither the input nor px_out_ready, so the stage is always empty when the controller first checks it (Bauxite-LTM specification, section Frame control). In the runs it was empty by cycle 8 of the ten settle cycles at the latest (backpressure run), and by cycle 6 or 7 in the others
   * - ``ltm_grid_builder.sv`` line 434, a fetched word that returns while the row write waits for its grant
     - unreachable. While row j is written, the pixel path reads only rows j + 1 and j + 2, which are in other banks, and rows written at the flush come after the frame's last read (Bauxite-LTM specification, section Grid builder). The grant was withheld in no cycle of any run, over 450 row words
   * - ``ltm_filter_engine.sv`` line 266, a tap after a lane's row write tap
     - unreachable at three and four lanes, where every lane of a row pass writes from the last tap (Bauxite-LTM specification, section Refresh)

The new commit part was checked against a spoiled copy in which WAIT_SOF
copies at once (``else if (pipeline_drained)`` made always true). The commit
run then fails on the four pixels that waited before the gain stages:

::

   ERROR at 388155.8 ns, cycle 45805: output pixel 23546: got sof 0 eol 0 data 76662a4ef, expected sof 0 eol 0 data 4c33f832d

Resets run
----------

The resets run already tested each reset alone in mid-traffic and an
access in the first ``apb_pclk`` cycle after a bus reset. It now adds, before
the scan-mode part:

- A core reset while the output holds pixels. ``px_out_ready`` is held low in
  mid-frame until ``px_in_ready`` stays low with a pixel offered (23 pixels
  taken), and the check fails if the pipeline did not fill. That pixel, which
  has no ``px_in_sof``, stays offered through the reset and from the first
  cycle after it. It must not be taken before the grid clear ends (it was
  taken after 1,029 cycles), and it then sets NO_SOF. No pixel may leave the
  block after the reset.
- Core register writes back to back from the release of ``rst_n``, each to
  its own weight entry. Every write that ends with ``apb_pslverr`` must leave
  its entry at the reset value, the first one must be refused, and the first
  that completes must take effect. A second core reset repeats the writes
  from one ``apb_pclk`` cycle later, so that one of the two sets up an access
  in the first cycle after CORE_IN_RESET falls. Both runs refused two writes
  and completed the third. The fall itself is not seen at a port, so that
  placement is inferred from the timing that the Bauxite-LTM specification
  gives in its section Register bus and tables.

Each new check was seen to fail on a spoiled copy of one RTL line in the
resets run:

.. list-table::
   :header-rows: 1

   * - Spoil
     - Message
   * - ``px_in_ready`` also high in CLEAR
     - a pixel offered from rst_n's release was taken after 6 cycles, before the grid clear ended
   * - no ``apb_pslverr`` on a new access while the core is in reset
     - the write set up as rst_n rose completed, before CORE_IN_RESET could fall
   * - a refused new access raises the core request all the same
     - read of 104 gave 00002a01, expected 00003901 under mask ffffffff
   * - the output stage's credit always granted
     - with px_out_ready low the pipeline did not fill and hold px_in_ready low (besides the FIFO overflow assertion)

Two checks were not seen to fail. With CORE_IN_RESET held high the run
reaches its limit of 20 errors before the check that all 24 writes were
refused, and no spoil was run for the check that the offered pixel is never
taken.

Coverage and run times
----------------------

Sign-off's bench and coverage (``--only design,bench,coverage``) pass on
this record's bench and cases:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2
     - This record
   * - lines
     - 99.727%, 1,462 of 1,466
     - 99.727%, 1,462 of 1,466
   * - branches
     - 99.154%, 586 of 591
     - 99.323%, 587 of 591

The four branches that remain are lines 225 and 254 of ``ltm_pixel_in.sv``,
434 of ``ltm_grid_builder.sv`` (with line 435) and 266 of
``ltm_filter_engine.sv``, all unreachable as above.

Run times were measured on sign-off's Verilator build, one run at a time on
one core, twice each. The release's bench ran from a copy of its own cases:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2 (s)
     - This record (s)
   * - commit
     - 0.66, 0.65
     - 0.80, 0.80
   * - resets
     - 0.43, 0.43
     - 0.48, 0.48
   * - all twelve
     - 6.89, 6.79
     - 6.72, 6.76

The commit run simulates 420,874 ns instead of 323,728 ns, and the resets
run 258,699 ns instead of 220,498 ns. The other runs are unchanged, and
their times moved by up to 0.09 s between builds. All twelve stay well under
the design's 10 s.

Sign-off's mutant check (``--only mutants``) on this record's bench and
cases gives the release's verdicts, mutant for mutant: 26 of 30 in the main
draw and 17 of 20 in the control draw, with survivors 3, 14, 17 and 25 and
105, 107 and 112, in 369 s. That run started before the bench's last edit,
which only added a failure message for a pixel that is never taken.

Not done
--------

- The four survivors remain. The arguments above hold at LANES 3, the
  released value, and for 105 also at LANES 4. Removing them from the draw
  would need a proof that finishes or an entry in the sign-off configuration,
  and neither was made.
- The run that could show entry 5 (a scan-mode reset pulse with no clk edge,
  then a complete frame) was not made, for the time above.
- The spoil of line 227 is not in ``make review-assertions-bad``, whose list
  of spoils was left as it is.
