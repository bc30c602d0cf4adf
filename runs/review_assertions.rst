Review assertions in the bench
==============================

The Bauxite-LTM design review counts on RTL assertions as tests: no pixel
into the grid builder or the pixel path during a refresh, one request per
bank a cycle in the crossbar, the unpaired lane's second port only writing,
and at most four macros enabled in a cycle. The closing note of release 1.0
said that sign-off's bench builds without ``--assert``, so that these acted
only in the simulator's own runs. That was a reading of the command line, not
a test, and it was wrong.

Sign-off builds its bench with Verilator 5.046 (``--binary --timing``) and no
``--no-assert``. Verilator 5 evaluates immediate and concurrent assertions
unless that option is given, and a failed one ends the run with an error,
which sign-off's bench counts as a failure. A small test built the same way
printed "Assertion failed" for both kinds.

Runs
----

Each of five spoils changes one RTL line in a scratch copy, and sign-off's
bench (``signoff run CONFIG --only design,bench`` on a scratch configuration
that names the copy) was run on it once. These scratch runs are not part of
the repository. Lines from their reports:

::

   refresh     FAIL  bench  11 of 16 items passed
     fail run/test=regs: %Error: ltm_pixel_in.sv:500: Assertion failed in bauxite_ltm_tb.dut.u_pixel_in:
       pixel entered the grid builder and the pixel path during a refresh
   single_row  FAIL  bench  11 of 16 items passed
     fail run/test=stream: %Error: ltm_bank_xbar.sv:291: Assertion failed in
       bauxite_ltm_tb.dut.u_bank_xbar.g_check[6]: ltm_bank_xbar: grid bank 6 asked for twice in one cycle
   write_port  FAIL  bench  12 of 16 items passed
     fail run/test=frames: %Error: ltm_bank_xbar.sv:296: Assertion failed in
       bauxite_ltm_tb.dut.u_bank_xbar.g_write_check[3]: ltm_bank_xbar: read on the write port 3 of the unpaired lane
   clear       FAIL  bench  0 of 12 items passed
     fail run/test=stream: %Error: bauxite_ltm.sv:503: Assertion failed in bauxite_ltm_tb.dut:
       more than four macros enabled in one cycle: 0011111111
   bist_group  FAIL  bench  13 of 16 items passed
     fail run/test=bist: %Error: bauxite_ltm.sv:503: Assertion failed in bauxite_ltm_tb.dut:
       more than four macros enabled in one cycle: 0000011111
   row_write   PASS  bench  16 of 16 items passed

The sixth spoil takes out the pixel path's priority over the row write to
LINE1, and every run still passes: no run of the bench makes the two meet on
one bank. It is a weakness of the bench, listed in the design review.

The same five spoils run in the simulator in ``make review-assertions-bad``,
which CI runs (21 s): each run that reaches the fault must fail with its
assertion's message.

::

   refresh: ERROR: build/assertions/refresh/ltm_pixel_in.sv:500: pixel entered the grid builder and the pixel path during a refresh
   single_row: ERROR: rtl/ltm_bank_xbar.sv:291: ltm_bank_xbar: grid bank 6 asked for twice in one cycle
   write_port: ERROR: rtl/ltm_bank_xbar.sv:296: ltm_bank_xbar: read on the write port 3 of the unpaired lane
   clear: ERROR: rtl/bauxite_ltm.sv:503: more than four macros enabled in one cycle: 0011111111
   bist_group: ERROR: rtl/bauxite_ltm.sv:503: more than four macros enabled in one cycle: 0000011111

Decision
--------

Copies of the assertions as testbench monitors, bound into the RTL modules,
were built and tried. In the main bench sign-off's design check refused the
binds as reaching inside the design, and as an ``[[extra_bench]]`` they ran
only in coverage and mutants and not at a release. Since the RTL assertions
already fail sign-off's bench, the monitors would only have repeated them,
so they were not kept. The design review's table now says where each
assertion acts. No netlist run holds the assertions: gatesim, mutants and
the memory BIST and scan runs on the routed netlist simulate cells.
