Mutants
=======

Sign-off's mutant check (``signoff run signoff/bauxite_ltm.toml --only
mutants``) draws 30 mutants over all modules and 20 more in control logic, and
runs the twelve testbench runs on each.

.. list-table::
   :header-rows: 1

   * - Run
     - Main draw (bar 85%)
     - Control draw (bar 70%)
   * - LANES 4, before the lane-count choice
     - 24 of 30 (80%)
     - passed
   * - LANES 3, commit 7586314, the first run of the CI script
     - 24 of 30 (80%), the same six survivors
     - passed
   * - LANES 3, with the two new checks below
     - 26 of 30 (86.7%)
     - 17 of 20 (85%)
   * - LANES 3, release 1.2's cases (heights with the 640 x 32 and nine-cells-wide grids) and the LINE1 assertion, commit 1d135a4
     - 26 of 30 (86.7%), the same four survivors
     - 17 of 20 (85%); survivors 105, 107 and 112
   * - LANES 3, the commit case's COMMIT in WAIT_SOF and the resets run of run record "Bench holes of release 1.2" (``--only mutants``)
     - 26 of 30 (86.7%), the same four survivors
     - 17 of 20 (85%), the same three survivors
   * - LANES 3, release 1.3's patched RTL with the cases and checks of release 1.3 (the workload's TONE frame, the commit run's COMMIT during the grid clear), whole sign-off of commit a93082e
     - 26 of 30 (86.7%), the same four survivors
     - 18 of 20 (90%); survivors 105 and 107; 112 (``read_pointer`` never reset) set aside by sign-off's rule as a change of the order of words only, and redrawn

Two survivors got better tests. A total gain whose rounded product has a
single bit above bit 13 was never produced, so a saturation test that ignored
bit 20 survived. The commit case now commits a table set with gamma gains of
8,192 and 16,383 and detail gains from 130 to 8,193, so that each of bits 14
to 21 is at some pixel the only high bit (8,192 x 8,192 gives exactly 2^20).
A reset synchronizer whose scan-mode branch was stuck low survived, because no
run raised scan_mode. The resets run now checks both reset pins with
scan_mode high and scan_en low: the domains enter and leave reset with their
pins, the register bus answers, and a unity-gain frame and a scaled frame pass.
Each new check was seen to fail on a hand-made copy of its mutant.

Four survivors remain, and each was probed by counting, over all twelve runs,
the cycles in which it could differ:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test shows it
   * - ltm_regs: active weight entry 5 never reset
     - The active tables' clock gate is open in reset, and the core's reset synchronizer holds the reset for the first two clk edges after rst_n rises, so the register loads the shadow's reset value in every functional reset, and no functional run can show the mutant. The probe of run record "Bench holes of release 1.2" found no differing cycle in any run. A differing value needs a reset with no clk edge, an rst_n pulse between two edges with scan_mode high, and then only a complete 1920 x 1080 frame with the active tables and a scaled frame after it could show it (about 2.09 million cycles, against the bench's ten seconds for all twelve runs). That run was not made.
   * - ltm_sram_256x64: LINE1's write enable stuck high in 'req & we'
     - The grid builder reads LINE1 with a zero cell mask, so the mutant turns each read into a masked write of no bits, and the macro returns the stored word. No LINE1 read in any run had a non-zero mask.
   * - ltm_interp: bit 12 of cell11 inverted on the line-start branch
     - That branch is taken only for grids one cell wide (widths 8 and 16), where every horizontal weight is 0, so cell11 never reaches the illumination.
   * - ltm_bank_xbar: bank 0's request flop never reset
     - It differs only at the first clk edge after rst_n falls, where it makes a read of GRID0 word 0 whose data the wrapper's read register, held in reset, never takes.

The control draw's three survivors were probed in the same way (run record
"Bench holes of release 1.2"). None can change an output at LANES 3, so no
test can catch them. In release 1.3's whole sign-off, 105 and 107 survive
and stay listed; sign-off set 112 aside by its rule for a change of the
order of words only, without a proof, and drew another mutant in its place,
which the bench caught:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test shows it
   * - 105, ltm_filter_engine: ``|line_valid[j]`` stuck at 0 in ``line_active``
     - ``line_active`` only keeps the engine's clock gate open beside ``busy`` and ``refresh_start``. The refresh finishes when every tap up to each lane's write tap is empty, and the clock edge that ends the finishing cycle, still with ``busy`` high, empties tap 7, the only tap after a write tap (that of the paired lanes in a column pass). So the delay line is empty whenever ``busy`` is low, and the enable never differs. In the twelve runs ``line_active`` was high in up to 21,964 cycles a run and never with ``busy`` and ``refresh_start`` low. The argument needs three or four lanes; five and six lanes have two more taps and were not probed.
   * - 107, ltm_filter_lane: lane 0's ``arrive`` stuck at 1
     - ``arrive`` opens the gate of the registers that keep the read word's weights, and feeds the zero-weight flag. The lane's read data is its own return register in the crossbar, which changes only when the lane's read returns, and that is the cycle in which ``arrive`` is high, so loading in other cycles reloads the value the registers hold. In no cycle of the twelve runs would they have changed. The flag differed in 10 to 16 cycles of the regs, frames and heights runs, at the end of backward row walks, but a copy of lane 0 with the mutant beside the real one gave the same write word in every cycle of every run.
   * - 112, ltm_pixel_out: ``read_pointer`` never reset
     - A core reset also empties the FIFO and the output register and puts the frame controller in CLEAR, whose pipeline flush reaches the output stage from the second clk edge after the release and sets the pointer to 0. Until then nothing is written or loaded, so the kept pointer never selects an entry that leaves the block. In the resets run five core resets met a pointer other than 0 (one with the output stalled and four FIFO entries full), and the pointers differed in 170 cycles, none of them with a pixel in the output stage.

Each hand-made copy of the four mutants passes all twelve runs in the
simulator, as these arguments predict.
