Release 2.2
===========

Release 2.2 of ``bauxite_ltm`` is release 2.1 with three faults mended in
one new layout run: release 1.3's patched RTL with release 2.1's five
patches and two more (``eco/2v2_bist_status.patch``,
``eco/2v2_bist_mode.patch``), the func and bist constraints with ``bist_en``
timed (``eco/2v2_func_sdc.patch``, ``eco/2v2_bist_sdc.patch``), and a tree hook
that gives the trunk rule to every clock (``flow/v22_cts.tcl``,
``flow/clock_trunks.tcl``), laid out from synthesis by the grade's rules in
``build/v22`` (``tools/v22.mk``). Its sign-off configuration is
``signoff/bauxite_ltm_2v2.toml``: release 2.1's, with the register bus
crossing's reason stating how the BIST pair stays consistent, and release
2.2's views (``views/2v2``). The testbench and its cases are as they were.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - Fault of release 2.1
     - Cause and mend
     - Check, on release 2.1
     - Same check, on release 2.2
   * - A STATUS read can show BIST_DONE 1 with BIST_FAIL 0 after a failing run
     - ``bist_done`` and ``bist_fail`` change at one ``clk`` edge and passed independent synchronizer flops, so an ``apb_pclk`` edge between their arrivals split the pair for one read. A third stage on both bits: BIST_DONE reads as set only while two stages hold it, BIST_FAIL while either does. The arrivals lie within the 8.0 ns bound of each other, less than one ``apb_pclk`` period, so each is caught at most one edge after the other.
     - ``make status-pair-bad``: 48 of 19,440 STATUS reads fail, every one of the pair, among them the split case (``bist_done`` 0.2 ns before an edge, ``bist_fail`` 0.2 ns after): BIST_DONE 1 with BIST_FAIL 0
     - ``make status-pair``: 324 arrival settings, 1,944 cases, 19,440 STATUS and 1,296 BIST_RESULT reads, 0 failures
   * - ``bist_en`` is timed by no sign-off mode and no hand-off model, and a late fall can leave the frame controller in CLEAR with phase IDLE
     - The func and bist constraints held the pin by case analysis, and several units read the pin itself. Every unit now takes the BIST controller's pin register, which has no reset; both modes time the pin as a ``clk`` input at 3.8 ns with hold.
     - the hand-off constraints check on a copy with ``bist_en`` held by case analysis, as release 2.1 holds it: "input bist_en has no setup path" (``make check-handoff-sdc-bad``); ``make v22-port-arcs-bad``: release 2.1's six func and bist models have no arc on ``bist_en``, and its three bist models none on ``px_out_ready``
     - the hand-off constraints check: every data port has a setup and a hold path in func and bist at both corners; ``make check-port-arcs``: 162 ports with their arcs in each of the six models; sign-off's port budget check
   * - ``apb_pclk``'s trunk has neither the trunk rule nor a current check
     - The tree hook gave the rule only to the nets it reached from the ``clk`` port, and the check read only nets with the rule. ``flow/clock_trunks.tcl`` rules the trunk of every clock, and the check traces each clock's trunk from its port and fails on a net without the rule.
     - ``make v22-trunk-bad`` on release 2.1's layout and sign-off's extraction of it: "apb_pclk: trunk net without the rule clock_trunk", FAIL 1 of 4 trunk nets
     - ``make clock-trunk`` with both clocks: 4 trunk nets with the rule, each under the limit (section Supply at 1.25 x)

On the hand-off netlist, SPEF and func SDC, ``bist_en`` reaches one endpoint,
the pin register, with +2.51 ns of setup slack at the slow corner and
+0.09 ns of hold slack at the fast corner (a session of the static timer on
``build/v22/views``):

::

   u_bist.enable_sample$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.69    6.18    2.51 (MET)    slow, max
   u_bist.enable_sample$_DFF_P_/D (sg13g2_sdfrbpq_1)    0.81    0.90    0.09 (MET)    fast, min

The pin register keeps the idle cycle that the macros need on each side of an
A_BIST_EN change: every unit sees the pin one ``clk`` cycle later than before,
on both edges, so the spacing between A_BIST_EN and the first access does not
change. An assertion in each SRAM wrapper now holds both macro enables low at
the edges next to a change. A copy whose A_BIST_EN follows the register four
cycles late fails the bist and commit runs on it, and three cycles late still
pass, so the first access after a change comes three edges later than the
macros need (``make v22-gate-assertions-bad``, which also runs release 2.1's
six gate spoils on release 2.2's RTL: 7 of 7 fail as expected).

The case of a late fall that leaves the frame controller in CLEAR with phase
IDLE was not simulated on release 2.1's input stage. The mend takes away its
cause: the state and phase registers now load from one register's output,
which changes only at a ``clk`` edge and is timed to both.

The changed plan was reviewed by a reviewer who had only the requirements, the
specification and the interface specification (Bauxite-LTM design review,
findings B1 to B8). The assertion above is its finding B2, and the other
findings changed the documents.

Layout
------

The layout was made once, from synthesis (``make v22 V22_TARGETS=grade-slew``),
with release 2.1's floorplan, grid, pins, scan and tree settings. Adding the
idle cycle assertion afterwards changed no byte of the synthesized netlist
or the final layout. A clean clone built the same DEF and netlist
(``eco/release_2v2.sha256``: DEF d185fcd2..., netlist 2fd7c76a...).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - cells from synthesis (buffers and ties aside); synth_cells
     - 32,834; 34,892
     - 32,639; 34,709
   * - registers
     - 7,841
     - 7,843 (the two third-stage flops)
   * - utilization
     - 54.56%
     - 54.57%
   * - setup WNS at sign-off (func and bist; shift)
     - +0.392 ns; +1.167 ns
     - +0.446 ns; +1.211 ns
   * - hold WNS at sign-off
     - +0.0748 ns
     - +0.0729 ns
   * - port register skew
     - 0.258 ns
     - 0.135 ns
   * - capture offsets of the tree hook
     - 8, 0.115 to 0.216 ns
     - 15, 0.125 to 0.431 ns
   * - macro leads over their read data registers
     - 0.410 to 0.530 ns
     - 0.442 to 0.527 ns
   * - fresh global route of the final layout
     - 2 Metal3 edges over by one track each, tightest 105%
     - 0 edges over, tightest 103% at (1,209.6, 201.6) to (1,238.4, 230.4) um
   * - trunk nets with the rule
     - 3 (``clk``)
     - 4 (``clk`` 3, ``apb_pclk`` 1)

The worst class at sign-off is the pixel input, +0.446 ns from ``px_in_valid``
to the frame controller's phase counter (``runs/2v2_path_classes.rpt``);
after the tree it was +0.261 ns and placed +0.683 ns, and the macro read
class was +0.057 ns placed and +0.650 ns after the tree. The route overflow
of release 2.1 did not come back: its placement, not its grid, had crowded
the strap column above GRID5.

Sign-off
--------

The whole ``signoff run`` with ``--record`` on the files of commit 56d1b68,
on this layout, gave SIGNOFF PASS with 31 passed
(``runs/2v2_signoff_56d1b68.txt``): setup +0.446 ns, hold +0.0729 ns, port
skew 0.135 ns, 64.06 mW, drop 0.716% (VSS), coverage 99.463% of lines and
99.162% of branches, frozen 8 of 8 against release 1.3, goals 6 of 6.

::

   PASS  mutants      2 of 2 items passed, 656 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: survivor 22 (all): build/v22/rtl/ltm_bist.sv:189: u_bist.bist_we stuck at 1
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS bauxite_ltm_2v2: 31 passed; not applicable: levels, faults, record

The draw follows the RTL, so release 2.2's differs from release 2.1's. The
main draw catches 26 of 30 with the weight table's reset bench and 25 of 30
with the locked bench alone, which is what a release counts. Its survivors
are 2 (weight entry 5 never reset, which that bench catches), 14 (LINE1's
write enable stuck high), 17 (an interpolator bit on the line-start branch),
26 (a crossbar request flop never reset), each with its reason in run record
"Mutants", and 22 (``bist_we`` stuck at 1), which the locked macro models
cannot show at the ports (run record "Release 2.1"). The control draw catches
18 of 20 (release 2.1: 17); survivors 107 and 111 are release 2.1's. None of the
survivors lies in a line that release 2.2's patches changed.

Supply at 1.25 x
----------------

From the release run's own checks on sign-off's runs (``make v22
V22_TARGETS=grade-own-checks``):

::

   Metal1     ... worst VDD (2291.90, 605.30)-(2292.07, 604.20) u_bank_xbar._10642_ VDD: 0.0957 mA on 0.26 um, 0.3682 mA/um against 0.6, share 61.4%, 0 over
   TopVia1    ... worst VDD (3460.08, 15.12) via5_6_4000_4000_4_4_840_840: 6.7788 mA on 16 cuts, 0.4237 mA/cut against 0.84, share 50.4%, 0 over
   VDD  (3458.08, 0.00)-(3462.08, 4.00)         14.413           3 2x2     60.1%
   clknet_0_clk_trunk17067: C 0.1556 pF (wire 0.1184, pins 0.0373), 0.0347 mA, limit 0.240 mA ..., margin 85.6%
   apb_pclk: C 0.0430 pF (wire 0.0281, pins 0.0149), 0.0035 mA, limit 0.240 mA ..., margin 98.5%

Release 2.1's cell supply pin at 72.9% belonged to its placement; release
2.2's worst element is a crossbar cell's Metal1 pin at 61.4%, under the
grid's 70% margin. Refresh 64.06 mW, streaming 25.11 mW and idle 6.43 mW
keep the power plan's bounds (65.5, 29.0 and 8.0 mW); drop 0.674% (VDD) and
0.716% (VSS) at 1.0 x, 0.843% and 0.895% at 1.25 x.

Release runs
------------

The release run of commit ed9b9ff (``make signoff-2v2 SIGNOFF_ARGS=--release``
in a clean clone, empty build folder) rebuilt releases 1.0 to 2.1 against
their checksums and built release 2.2 in 883 s, and passed 18 of its 20 steps
in 2,220 s. Its sign-off failed on the main draw of mutants (25 of 30, the
release bars) and on the record, since ``runs/signoff.csv`` had no row for
release 2.2 yet. The spoiled-input step failed because the spoil of the trunk
rule changed nothing: the routed DEF indents its net statements
(``own-checks-bad``: 1 of 8 spoiled inputs did not fail). Commit 56d1b68 fixed
the spoil, and 4b0fd7b committed the record.

The release run of commit e44b887, in a clean clone with an empty build
folder, rebuilt releases 1.0 to 2.1 against their checksums and built release
2.2 in 852 s, with its DEF and netlist equal to ``eco/release_2v2.sha256``,
and passed 19 of its 20 steps in 2,016 s. Its sign-off gave SIGNOFF FAIL with
30 passed, failing only on the main draw of mutants by the locked bench
(25 of 30, at least 85%), which stays open (``signoff/pending``); the record
passed 21 of 21 and frozen 8 of 8. The lock had nothing to compare in the
clone's folder (N/A); in the working checkout it passed 2 of 2.

::

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 2 set aside)
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL bauxite_ltm_2v2 (not signed off): 30 passed; failed: mutants; not applicable: lock, levels, faults
   19 passed, 1 failed in 2016 s
   failed: sign-off of release 2.2

Not run or not checked
----------------------

- The late fall of ``bist_en`` that hangs release 2.1's input stage was not
  simulated; the mend removes its cause by structure.
- The status pair bench models the skew of the two arrivals by when it
  drives them, with no delays and no metastability, holds the ten fail bits
  together, and runs in the simulator only, not in Verilator. A bus reset or
  a core reset during a poll is not among its cases.
- No run sends a pixel in the two cycles after ``bist_en`` rises, so the loss
  of such a pixel rests on reading the RTL (design review, finding B1).
- The trunk's double spacing is measured by no check: the trunk check reads
  widths, and sign-off's routing check holds nets with a non-default rule to
  the LEF's spacing.
- The kit's extra DRC decks and the density rules were not run, as before.
