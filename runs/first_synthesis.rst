First synthesis and the lane count
==================================

The whole RTL at commit caead5f was synthesized at the slow corner and
8.474 ns with each value of LANES, using the project's synthesis script
(``make synth LANES=N``). Cells are counted per unit, buffers and ties aside,
from the script's unit report. Every run met the clock by synthesis's own
layout estimate, with 0.001 to 0.02 ns to spare.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan (LANES 4)
     - LANES 3
     - LANES 4
     - LANES 5
     - LANES 6
   * - Register bus and tables (u_apb_if, u_regs)
     - 6,000
     - 4,967
     - 4,948
     - 4,987
     - 4,976
   * - Input stage (u_pixel_in)
     - 700
     - 1,191
     - 1,185
     - 1,177
     - 1,199
   * - Grid builder (u_grid_builder)
     - 3,000
     - 1,560
     - 1,584
     - 1,585
     - 1,559
   * - Filter engine (u_filter_engine, with its lanes)
     - 3,500
     - 4,597
     - 5,931
     - 7,436
     - 8,754
   * - Bank crossbar (u_bank_xbar)
     - 5,000
     - 5,781
     - 6,202
     - 7,352
     - 7,812
   * - Pixel path (u_pixel_path)
     - 9,000
     - 11,067
     - 11,135
     - 11,226
     - 11,197
   * - Output stage (u_pixel_out)
     - 1,000
     - 821
     - 817
     - 818
     - 817
   * - Memory BIST and wrappers (u_bist, u_grid_bank, u_line_sram, reset synchronizer, top)
     - 2,500
     - 1,940
     - 1,933
     - 1,932
     - 1,943
   * - Total
     - 31,000
     - 31,924
     - 33,735
     - 36,513
     - 38,257

LANES 3 comes nearest 31,000 (924 over), so the top's default is LANES 3.
Each lane costs about 1,330 filter cells and 420 crossbar cells at even
counts, against the plan's 900 a lane, and an odd count adds a write port for
the unpaired lane. The full-grid refresh at LANES 3 is 10,988 cycles in the
filter engine's own bench, within the 14,000-cycle limit.

Against the plan's units, the pixel path is 23% over: five 14-bit multipliers
(interpolation, the two piecewise-linear gains, the gain product) and three
12 x 14 colour products, with the colour data carried through 18 stages. The
filter engine is over because each lane holds the term and loop multipliers
with their cell and weight selection. The register tables are under: 2,820
flops and 79 clock gates, with the table muxes smaller than planned. The
grid builder is half its estimate, because the finishing arithmetic is shared
over the sixteen cycles of a cell. Nothing was padded or left out to move the
total. The locked size bar is 62,000 cells (1.5 times 41,333); this netlist
is at 52% of it.

The BIST collars and the read-data registers at the macros (64 flops and a
clock gate a macro) sit inside the memory wrappers, so the plan's separate
BIST (2,000) and wrapper (500) estimates are given together.

Sign-off's size check (``signoff run signoff/bauxite_ltm.toml --only size``,
at commit 883c928) passes on the LANES 3 netlist, with synth_cells 33,888
including buffers and ties.
