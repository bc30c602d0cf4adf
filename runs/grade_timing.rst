Release 1.2 timed at 7.407 ns
=============================

The 135 MHz grade was timed on release 1.2's routed layout without a new
layout. ``make path-classes-7407`` reads the slew ECO's final DEF with the
slow-corner extraction of release 1.2's sign-off run, and times func and
bist from copies of their constraints in which only the period of ``clk``
is changed to 7.407 ns. The make rule refuses a copy that differs from the
committed constraints in anything else. Shift mode, ``apb_pclk``, the port
budgets, the uncertainty and the derates are unchanged, because the port
delays are absolute budgets of the neighbouring blocks. The same target
first runs the sessions at 8.474 ns, and their worst slack of each mode
agrees with sign-off's to 0.00 ps. The class figures are in
``runs/path_classes_7407.rpt`` and the worst paths in full in
``runs/grade_paths_7407.rpt``.

Two classes were added for this run. Lane control takes the paths from the
filter engine's registers, other than the lanes' recurrence registers
(``y``, ``weight`` and ``term``), into the lanes' registers. It holds release
1.2's worst path. Other core logic takes every path from a register or
macro clocked by ``clk`` to another that no other class takes. Each session
fails if an endpoint fails on a path that lies outside every class, and no
such endpoint was found.

Results
-------

Worst setup slack at the slow corner (func and bist agree in every failing
class). The endpoint counts and TNS are at 7.407 ns, each endpoint counted
at its worst path in the class.

================  =========  =========  =========  =======  ==========  ========
Class             8.474 ns   7.407 ns   forecast   below 0  below 0.15  TNS (ns)
================  =========  =========  =========  =======  ==========  ========
macro read        +0.932     -0.135     -0.14      28       459         -2.303
macro write       +3.970     +2.903                0        0           0
BIST compare      +2.323     +1.256                0        0           0
lane recurrence   +1.563     +0.496                0        0           0
lane control      +0.886     -0.181     -0.18      3        6           -0.253
pixel input       +1.098     +0.031     +0.03      0        3           0
pixel output      +3.433     +2.366                0        0           0
register bus      +1.146     +1.146                0        0           0
scan              +27.300    +27.300               0        0           0
other core logic  +0.900     -0.167                18       60          -1.265
================  =========  =========  =========  =======  ==========  ========

The forecast figures were estimated from release 1.2's worst paths before
this run (each class's slack less the 1.067 ns of the shorter period, with
the pixel input's rounded). All three land within 5 ps of them. Other core logic was not forecast. At 8.474 ns its
worst path (+0.900 ns) sat only 13 ps behind lane control, so it fails by
about the same amount. The three failing classes count 49 failing
endpoints and -3.82 ns of TNS between them. Classes fed only through ``set_max_delay`` (register bus) or
timed in shift mode (scan) do not move with the period.

Lane control
------------

The worst path runs from ``u_filter_engine.pass[1]`` to
``u_lane[2].term[19]``::

    1.956 ^ u_filter_engine.pass[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
    4.975 ^ u_filter_engine._7356_/Y (sg13g2_o21ai_1)
    8.638 ^ u_filter_engine._7757_/Y (sg13g2_a21oi_1)
    8.808 ^ u_filter_engine._7758_/Y (sg13g2_xnor2_1)
    9.173 ^ u_filter_engine.u_lane[2].term[19]$_DFF_PN0_/CLK (capture, 1.766 + 7.407)
   -0.334   library setup time
   -0.181   slack (VIOLATED)

The data path has 34 cell outputs, including the launch register. After
the register, 11 stages (inverters, a buffer, ``nor2``, ``a22oi`` and
``nand2``) decode the pass and select the operand, which takes 2.66 ns.
A ripple carry chain of 21 stages follows, from ``_7359_`` to ``_7757_``.
It contains 7 ``a21o_1``, 6 ``a21oi``, 5 ``o21ai_1``, a ``nand2``, an
inverter and a ``nor3``, and it takes 3.66 ns, which is 53% of the 6.85 ns
data path. The final ``xnor2`` forms the sum bit. The start and end are
365 um apart and most nets span under 45 um. One does not: the
``nand2_1`` ``_4495_`` drives 228 um to ``_4587_`` with 0.375 ns of slew,
and the two stages take 0.81 ns. The clock also works against the path. The launch register's
clock arrives at 1.956 ns through the engine's clock gate
(``u_engine_gate``), and the capture register's at 1.766 ns through the
lane's datapath gate, so the skew costs 0.190 ns. The common part of the
two branches gives back 0.038 ns of pessimism.

A fix must recover 0.181 ns on 3 endpoints (6 are under +0.15 ns). A
faster adder (a carry-select or prefix form over the 21 stages) could
recover it on its own. A useful-skew delay of the capture clock would also
fit. The paths that start at ``u_lane[2].term[19]`` have +5.288 ns of setup
slack (to ``u_filter_engine.g_port[2].port_wdata[13]``), so a delay of 0.20
to 0.25 ns at the term registers costs them nothing at the slow corner.

Macro read
----------

The worst path runs from GRID0's macro to its read data register
``u_grid_bank[0].rdata[35]``::

    1.874 ^ u_grid_bank[0].u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
    8.739 ^ u_grid_bank[0].u_macro/A_DOUT[35]        6.865 clock to output
    8.898 ^ u_grid_bank[0].rdata[35]$_DFF_PN0_/D     0.159 (rebuffer11372, wire)
    9.205 ^ u_grid_bank[0].rdata[35]$_DFF_PN0_/CLK   (capture, 1.798 + 7.407)
   -0.313   library setup time
   -0.135   slack (VIOLATED)

The path is almost entirely the SRAM's own clock-to-output. The slow
Liberty view of the 512x64 macro gives 6.42 to 6.73 ns for a rising output
(6.31 to 6.59 ns falling) over its clock slew and load range. At this
path's clock slew of 0.037 ns and load of 0.054 pF that is about 6.54 ns,
and the 5% late derate makes it 6.865 ns. The output buffer and its wire add
0.159 ns, and the register's setup is 0.313 ns. The macro is clocked 0.076
ns later than the register (1.874 against 1.798 ns). After the bank's
shared branch buffer, the macro's clock runs through four more buffers and
the register's through the bank's read clock gate and three buffers. The CRPR credit is
0.121 ns.

A fix must recover 0.135 ns at the worst of 28 failing endpoints (459
endpoints of the ten macros are under +0.15 ns). The macro clock must
arrive at least 0.135 ns earlier than now, or 0.059 ns earlier than the
register clock. The paths into the macro's input pins (address, data, mask
and enables) would give up that slack. Their worst is +2.903 ns into GRID0's
``A_BM[0]`` from ``u_bank_xbar.g_bank[0].wmask_q[0]``, so the room is
ample. The paths that start at the read data register have +3.117 ns (to
the collar's fail bit), so a later capture clock would fit too.

Other core logic
----------------

The worst path lies in the pixel path. It runs from the detail-gain unit's
level register into the gain product::

    1.950 ^ u_pixel_path.u_detail.level[15]$_DFF_PN0_/CLK
    2.299 v u_pixel_path.u_detail.level[15]$_DFF_PN0_/Q
    8.790 v u_pixel_path.u_scale.product_high[22]$_DFF_PN0_/D
   -0.345   library setup time
   -0.167   slack (VIOLATED)

It has 36 cell outputs, mostly ``a21oi``, ``o21ai`` and ``xnor2`` cells
of the product's adder. The start and end are 526 um apart, and the nets
span 655 um in all. The launch clock arrives at 1.950 ns and the capture
clock at 1.772 ns, so skew costs 0.178 ns here too. A fix must recover
0.167 ns on 18 endpoints (60 are under +0.15 ns). The paths from the
capture register have +4.147 ns, so a delay of the capture clock would
fit. Paths into the launch register have only +0.263 ns, so an earlier
launch clock would not.

Pixel input
-----------

The class passes by +0.031 ns, so it is marginal. The worst path runs from
``px_in_valid`` to ``u_pixel_in.phase_count[3]``. Its budget of 3.8 ns
counts from the mean clock arrival, and that arrival does not move with the
period, so the whole 1.067 ns of the shorter period is lost from the
block's share. The capture register is at x = 2,043 um, 2,071 um from the
pin (x = 0.5 um). The input buffer ``input1644`` is 1,038 um from the pin,
and the first gate is another 978 um on. Those two wires and the buffer
take 0.67 ns of the 2.78 ns of the path inside the block. The 11 cells of
the input stage's control (``nand3``, ``nor2b``, ``a221oi``, ``a21oi``,
``xor2``) then take 2.1 ns. Three endpoints are under +0.15 ns and none
fail. To reach the margin of +0.15 ns, 0.12 ns must be recovered, most
simply by moving the input stage's control register and its first gates
toward the west pins. Paths from the capture register have +3.728 ns.

Not checked
-----------

- Hold was not timed. It does not depend on the period, so release 1.2's
  hold figures at the fast corner stand. Any clock offset named above would
  change hold at the registers that it moves, and that was not timed.
- Only the slow corner was timed. The typical corner was not run.
- The room for a clock offset was measured only at the two registers of
  each class's worst path, not at every failing endpoint's registers.
- The failing endpoints of other core logic were counted but not listed by
  unit, so only its worst path is known to lie in the pixel path.
- The spans are Manhattan distances between cell centres taken from the
  DEF, not routed wire lengths.
- At 7.407 ns the timer warns (STA-1010) that ``clk`` and ``apb_pclk``
  have no common period. The crossings are bounded by ``set_max_delay
  -ignore_clock_latency``, and the register bus slack is the same at both
  periods.

Synthesis at the grade's period
-------------------------------

``make grade-synthesis-trial`` synthesizes the released RTL with the
release's script and settings against a copy of the flow constraints with
``clk`` at 7.407 ns (checked to differ in nothing else), and times both
netlists at 7.407 ns with ideal clocks and no wires
(``flow/netlist_classes.tcl``). The trial netlist is not used by any flow
stage.

================  ==================  ===============
Netlist class     released (ns)       trial (ns)
================  ==================  ===============
lane term         +1.350              +2.002
lane recurrence   +1.800              +2.230
gain product      +0.786              +1.797
divider           +0.976              +1.737
interpolation     +0.888              +1.795
macro read        +0.214              +0.214
================  ==================  ===============

The trial has 32,234 cells with buffers and ties aside (released: 31,924)
and 2,022,946 um2 of cell area (2,021,643), and synthesis's own estimate of
the layout meets 7.407 ns with 0.08 ns to spare (the released netlist's
estimate met 8.474 ns with 0.02 ns). The routed layout of release 1.2 lost
1.53 ns on the lane term and 0.95 ns on the gain product against the
released netlist's figures here, to wires, clock skew and repair; the
trial's gains of 0.65 and 1.01 ns would put those classes at about +0.47
and +0.84 ns if a new layout lost as much. The macro read does not move,
because its time is the SRAM's own. These are estimates without a layout of
the trial netlist.

Release 1.3's layout at 7.407 ns
--------------------------------

Release 1.3's functional ECO moved the pixel input class's worst path. The
same sessions on release 1.3's layout and its sign-off run's parasitics
(``make path-classes PATH_CLASSES_PERIOD=7.407
PATH_CLASSES_DIR=build/path_classes_13_7407`` beside the sessions at
8.474 ns, report ``runs/path_classes_1v3_7407.rpt``) give every class as on
release 1.2 within 8 ps but these:

================  =========  =========  =======  ==========
Class             8.474 ns   7.407 ns   below 0  below 0.15
================  =========  =========  =======  ==========
pixel input       +0.939     -0.128     2        5
macro write       +4.020     +2.953     0        0
================  =========  =========  =======  ==========

The pixel input's worst path now runs from ``px_in_valid`` through the
ECO's copied cone (``commit_eco_cell_0``) to the ``px_in_ready`` register,
which the copy placed beside its other loads. On a layout of the grade, made
from synthesis of the patched RTL, the placer puts that cone with the rest of
the input stage, so this figure bounds the class rather than predicts it.

