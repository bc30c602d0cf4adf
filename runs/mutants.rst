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
     - The active tables' clock gate is open in reset, and a functional reset lasts at least two clk edges, so the register loads the shadow's reset value during every reset. Only a complete 1920 x 1080 frame before the first COMMIT (about 2.07 million cycles) could show the difference; no run differed in any cycle.
   * - ltm_sram_256x64: LINE1's write enable stuck high in 'req & we'
     - The grid builder reads LINE1 with a zero cell mask, so the mutant turns each read into a masked write of no bits, and the macro returns the stored word. No LINE1 read in any run had a non-zero mask.
   * - ltm_interp: bit 12 of cell11 inverted on the line-start branch
     - That branch is taken only for grids one cell wide (widths 8 and 16), where every horizontal weight is 0, so cell11 never reaches the illumination.
   * - ltm_bank_xbar: bank 0's request flop never reset
     - It differs only at the first clk edge after rst_n falls, where it makes a read of GRID0 word 0 whose data the wrapper's read register, held in reset, never takes.

The control draw's three survivors (run record "Bench holes of release 1.1")
have not been probed and have no better test yet: ``ltm_filter_engine``
line 254 (``|line_valid[j]`` stuck at 0 in ``line_active``),
``ltm_filter_lane`` line 63 (lane 0's ``arrive`` stuck at 1) and
``ltm_pixel_out`` line 53 (``read_pointer`` never reset). They are listed
as misses.
