Bauxite-LTM integration notes
=============================

``bauxite_ltm`` is a flat hard block in IHP SG13G2 that scales a 1080p30
pixel stream by a local tone-mapping gain at 118 MHz. Pixels enter on the west
edge and leave on the east edge, the register bus, BIST, scan, clock and reset
pins lie on the north edge, and the south edge carries only supply taps. The
block holds ten SRAM macros and about 31,000 standard cells. Its function,
ports and registers are given in the Bauxite-LTM specification and the
Bauxite-LTM interface specification, and its layout in Bauxite-LTM physical
design.

These notes describe release 1.3, the functional ECO (the commit_eco variant
in ``build/route``) on the layout of release 1.2, which was a physical ECO on
release 1.1. Release 1.3 keeps the ports, pins, outline and supply grid of
release 1.2. It changes one register's next state, so that ``px_in_ready``
stays low while a COMMIT waits when the grid clear ends after a core reset or
after BIST, as the Bauxite-LTM interface specification states; it adds 88
cells and removes 3 beside the input stage, and moves no other cell (run
record "Release 1.3 COMMIT ECO"). Its netlist, timing models and SPEF are its
own. Unless a figure names another run, the figures below come from the
whole sign-off run with ``--record`` of release 1.2's layout (commit 1d135a4,
run record "Release 1.2 slew ECO"); release 1.3's whole sign-off run of
commit a93082e gave the same worst setup and hold slack, power and drop
(run record "Release 1.3"). A rebuilt layout gives its own figures under the
same names. Release 2.0, the block at 135 MHz, is described in section The
135 MHz grade (release 2.0), and releases 2.1 and 2.2 in sections of their
own.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 4,083.36 x 1,039.50 um, origin at the south-west corner
   * - core
     - 4,063.20 x 1,016.82 um, 10.08 um inside the west and east edges and 11.34 um inside the north and south edges
   * - orientation
     - north up (R0), long axis east to west
   * - neighbours
     - the statistics engine to the north, the DRAM controller to the south
   * - macros
     - GRID0 to GRID3 along the north edge, GRID4 to GRID7 along the south edge, LINE0 and LINE1 at the west end of the middle band

The block must be placed north up. Rotated or mirrored, it would turn its
register bus pins or its pixel pins away from the neighbours that they serve.

Views
~~~~~

``make views`` builds the hand-off views of one routed layout into one
folder, by default those of release 1.3's layout, the functional ECO on
release 1.2 (``make commit-eco``), into ``build/views``. ``FINAL_RESULTS``
selects another layout folder and ``VIEWS_BUILD`` another build folder. The
extraction then runs in the sign-off configuration that ``SIGNOFF_CONFIG``
names, and the build stops unless that configuration's variant is the
layout's. ``make views-1v0``, ``views-1v1`` and ``views-1v2`` build the
views of releases 1.0 to 1.2 in this way, each with its own configuration
(``signoff/bauxite_ltm.toml``, ``signoff/bauxite_ltm_supply_eco.toml`` and
``signoff/bauxite_ltm_slew_eco.toml``), into ``build/views_1v0`` to
``build/views_1v2``. The modes are ``func``,
``shift`` and ``bist``, and the corners ``slow_1p08V_125C``,
``typ_1p20V_25C`` and ``fast_1p32V_m40C``.

The abstract and the timing models are committed. ``make views-commit``
copies those of the release that these notes describe into ``views/``, and
``make views-commit-1v0`` and ``make views-commit-1v1`` copy those of
releases 1.0 and 1.1 into ``views/release_1v0`` and ``views/release_1v1``,
so that a rebuild of either release can be compared with its own views. The
timing models of the two releases are equal byte for byte, and their
abstracts differ only in the twelve supply tap pins (section Supply taps).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``views/bauxite_ltm.lef``
     - abstract: outline, pins with their antenna data, obstructions
   * - ``views/bauxite_ltm_<mode>_<corner>.lib``
     - timing model of each mode and corner (nine files)
   * - ``views/release_1v0/``, ``views/release_1v1/``
     - the abstract and the nine timing models of releases 1.0 and 1.1
   * - ``build/views/bauxite_ltm.gds``
     - layout, merged with the SRAMs' own GDS
   * - ``build/views/bauxite_ltm.v``
     - netlist for timing and simulation, without supply pins, antenna diodes kept (section Netlists and parasitics)
   * - ``build/views/bauxite_ltm.pg.v``
     - netlist for LVS, with supply pins, every cell that holds devices
   * - ``build/views/bauxite_ltm_<corner>.spef``
     - sign-off's extraction of the layout at each corner
   * - ``build/views/bauxite_ltm_<mode>.sdc``
     - the mode constraints, standing alone (section Constraints)

Each timing model is written in a session of its own, with only its corner's
Liberty loaded, from the layout, the mode's constraints and the corner's SPEF.
The abstract is checked against the routed DEF, and the SRAMs in the GDS
against the DEF and their own LEF, before either is copied
(``scripts/check_abstract.py`` and ``scripts/check_gds_macros.py``).

Netlists and parasitics
~~~~~~~~~~~~~~~~~~~~~~~

Both netlists are written from the routed layout. Which cells each one
leaves out follows from the kit's CDL and the cells' LEF:

.. list-table:: Instances in release 1.2's layout and its netlists
   :header-rows: 1

   * - Kind
     - Cells
     - Routed DEF
     - ``bauxite_ltm.pg.v``
     - ``bauxite_ltm.v``
   * - logic
     - every other standard cell
     - 45,045
     - 45,045
     - 45,045
   * - antenna diodes
     - ``sg13g2_antennanp``
     - 31
     - 31
     - 31
   * - decap
     - ``sg13g2_decap_4``, ``sg13g2_decap_8``
     - 0
     - 0
     - 0
   * - fill
     - ``sg13g2_fill_1``, ``sg13g2_fill_2``, ``sg13g2_fill_4``, ``sg13g2_fill_8``
     - 511,560
     - 0
     - 0
   * - SRAM macros
     - GRID0 to GRID7, LINE0, LINE1
     - 10
     - 10
     - 10
   * - all
     -
     - 556,646
     - 45,086
     - 45,086

The fill cells hold no device in the kit's CDL and are left out of both
netlists. ``bauxite_ltm.pg.v`` keeps every other placed instance with its
supply pins (``VDD`` and ``VSS``, and ``VDD!``, ``VDDARRAY!`` and ``VSS!`` on
the SRAMs), so it holds every device of the GDS. LVS at the chip must read
it with the block's GDS. ``bauxite_ltm.v`` also leaves out the cells without
a signal pin, which are the decap cells, and keeps the antenna diodes. Its
instance pins are then exactly those that the SPEF names, 164,008 at each
corner, so it is the netlist to read with the SPEF. The kit's Liberty and
Verilog model ``sg13g2_antennanp`` as a cell with one input and no function.
The layout has no decap cell, so the two netlists hold the same instances.
Releases 1.0 and 1.1 hold 44,070 logic cells and 31 diodes, 162,058 SPEF
pins (``make views-1v0 views-1v1``); release 1.2 adds 980 cells and removes
5, and keeps the same 31 diodes.

``make views`` checks both netlists with ``scripts/check_handoff_netlists.py``
(``make check-handoff-netlists``), which reads the routed DEF, the kit's cell
and SRAM CDL and the SPEF of every corner. It fails on an instance of the DEF
whose cell holds devices and that the LVS netlist lacks, on a supply pin that
is not on the DEF's supply net, and on an instance pin that the timing
netlist and a SPEF do not share or put on different nets.
``make check-handoff-netlists-bad`` shows it failing on copies with one
antenna diode taken out of either netlist, one diode's ``VDD`` pin left open,
one pin added to and one taken out of the slow corner's SPEF, and a netlist
cut short.

Constraints
~~~~~~~~~~~

Each mode has a constraints file of its own, ``bauxite_ltm_<mode>.sdc`` for
``func``, ``shift`` and ``bist``. It holds the clocks with their uncertainty,
the case analysis of the mode pins, the driving cell and load of every port,
the 5% early and late derates, the port budgets of section Port budgets, and
the bounds and hold exceptions on the resets, the idle scan ports and the
crossings between ``clk`` and ``apb_pclk``. The reasons for the exceptions
are given in ``constraints/<mode>.sdc``, from which the file is made, and in
section Clocks and resets. The file uses SDC commands only, gives times in
ns and capacitances in pF (``set_units``), and names no file, variable or
procedure.

``make views`` writes each file in a layout tool session that reads the
routed layout with the Liberty and SPEF of all three corners, then the mode's
constraints, whose budgets count from the mean clock arrival at the
registers, and writes the constraints as the tool holds them. Every budget
then names its clock and, as ``-reference_pin``, the clock pin of the
register that lies nearest the mean arrival at all three corners at once:

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference pin
   * - ``clk``
     - ``u_regs.gamma_entry[14].shadow_slope[9]$_DFF_PN0_/CLK``
   * - ``apb_pclk``
     - ``u_apb_if.write_data[26]$_DFF_P_/CLK``

The clocks are propagated, because the layout has its clock trees. The
budgets stay relative to the reference pins rather than folded into fixed
delays, because the tree's latency differs from corner to corner (section
Reference edge and clock balancing). A timer must support ``-reference_pin``
on ``set_input_delay`` and ``set_output_delay``. The file is meant for the
flat block, ``bauxite_ltm.v`` with the SPEF of the corner. The timing models
do not depend on the port budgets.

The modes leave some gaps on purpose, which ``check_setup`` reports: the
resets, and in func and bist the scan ports, have no budget and only a
``set_max_delay`` bound; ``apb_penable`` and ``apb_pwdata[31:30]`` drive
nothing; and in func and bist the scan data pins of the eight chain heads are
unconstrained, because ``scan_en`` is held low.

``make check-handoff-sdc`` reads each file alone, in a new timing session
that loads only the hand-off netlist, the corner's SPEF and the kit's and
SRAMs' Liberty of that corner. It fails on any error or warning while reading
the SPEF or the constraints, on an object that matches nothing, on a line
that is not an SDC command or names a path of this machine, on an ideal clock
and on any gap of ``check_setup`` other than those above.
``make check-handoff-sdc-bad`` shows it failing on four spoiled copies: a
renamed port, a ``source`` line of a machine path, a port's output delays
taken out and a port's input delays taken out.

.. list-table:: Worst slack of the hand-off SDCs read alone, release 1.2 layout (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Setup at sign-off
     - Hold
     - Hold at sign-off
   * - func
     - slow_1p08V_125C
     - 0.8869
     - 0.8864
     - 0.1739
     - 0.1738
   * - func
     - fast_1p32V_m40C
     - 3.1041
     - 3.1045
     - 0.0614
     - 0.0614
   * - shift
     - slow_1p08V_125C
     - 1.1450
     - 1.1458
     - 0.1739
     - 0.1737
   * - shift
     - fast_1p32V_m40C
     - 5.5639
     - 5.5641
     - 0.0615
     - 0.0614
   * - bist
     - slow_1p08V_125C
     - 0.8869
     - 0.8864
     - 0.1739
     - 0.1738
   * - bist
     - fast_1p32V_m40C
     - 3.3230
     - 3.3219
     - 0.0614
     - 0.0614

The figures are ``make check-handoff-sdc``'s on release 1.2's layout, with
the timing netlist that keeps the antenna diodes, beside the sign-off run of
commit 1d135a4 on that layout, which it names by the DEF's checksum. The
differences, up to 1.1 ps, come from the two timers and from the reference
pin of the port budgets, where sign-off chose a register for each corner.
On release 1.1's layout the same check gave differences up to 1.5 ps.

Pins
----

Every signal pin is a rectangle on Metal3 (west and east edges) or Metal4
(north edge) that touches the die edge. The table is written by ``make
pin-table`` from the PINS section of the routed DEF and must not be edited.
Its comment lines name the DEF and its checksum. Centres are in die
coordinates. A shape is given as its width along the edge by its depth into
the die. Rows run along the north edge from west to east, then down the east
edge, along the south edge and down the west edge.

A bus takes one row when its bits lie on one edge and layer, in bit order,
with no other pin between them. The row gives the centres of its first and
last bits and the pitch between neighbouring bits. A step that differs from
that pitch is named beside it.
A supply pin takes one row for each edge, with the centres of its taps.

.. include:: integration_pins.rst

The abstract carries antenna data for every signal pin except the three
inputs that reach no gate (``apb_penable``, ``apb_pwdata[31:30]``), which the
register map leaves without a function.

Supply taps
-----------

The block's grid stops at TopMetal1. TopMetal1 straps, 4 um wide at 120 um
for each rail, run north to south over the whole die, and the chip reaches
each rail at six of their ends: three on the north edge and three on the
south edge, nearest 1/6, 1/2 and 5/6 of the die width. Only these twelve ends
are pins. The other strap ends reach the die edge too but lie under the
abstract's obstruction.

.. list-table::
   :header-rows: 1

   * - Rail
     - Tap centres, x (um)
     - Tap centres, y (um)
     - Layer
     - Shape (um)
   * - VDD
     - 700.08, 2,020.08, 3,460.08
     - 2.00 (south), 1,037.50 (north)
     - TopMetal1
     - 4.00 x 4.00
   * - VSS
     - 640.08, 2,080.08, 3,400.08
     - 2.00 (south), 1,037.50 (north)
     - TopMetal1
     - 4.00 x 4.00

TopMetal2 belongs to the chip. Its grid must land on all six taps of each
rail, because sign-off's drop analysis feeds the block with ideal supplies at
these twelve strap ends (the sources of the sign-off configuration's power
table, at the pins' centres) and at no other. Each tap takes a 2 x 2 array of TopVia2 cuts: 0.9 um cuts 1.06 um
apart, with 0.5 um of TopMetal1 round them, fill 3.86 um of the 4.00 um
square, and the chip's TopMetal2 needs the same 3.86 um square at least
(its minimum width is 2.0 um). The pin is the strap's own metal, so the array
lands on drawn TopMetal1 of the right net.

The cut count comes from the busiest tap. At 1.25 times the peak power the
VDD tap at x = 3,460 um (south) carries 12.9 mA, and a TopVia2 cut may carry
6.0 mA, 60% of the technology LEF's 10 mA, so that tap needs three cuts. Two
by two is the smallest array that holds three and fits the strap's width.
``make tap-currents`` takes each tap's current from sign-off's current files
and checks it against its array; the figures below are from the run named
above (estimates, as the power is).

.. list-table:: Tap currents at 1.25 times peak power, fast_1p32V_m40C
   :header-rows: 1

   * - Rail
     - Tap
     - Current (mA)
     - Cuts needed
     - Share of four cuts' derated limit
   * - VDD
     - x = 700.08, south / north
     - 11.22 / 8.76
     - 2 / 2
     - 46.8% / 36.5%
   * - VDD
     - x = 2,020.08, south / north
     - 7.15 / 6.01
     - 2 / 2
     - 29.8% / 25.0%
   * - VDD
     - x = 3,460.08, south / north
     - 12.88 / 9.91
     - 3 / 2
     - 53.6% / 41.3%
   * - VSS
     - x = 640.08, south / north
     - 9.66 / 10.02
     - 2 / 2
     - 40.3% / 41.8%
   * - VSS
     - x = 2,080.08, south / north
     - 7.14 / 7.31
     - 2 / 2
     - 29.7% / 30.5%
   * - VSS
     - x = 3,400.08, south / north
     - 10.74 / 11.04
     - 2 / 2
     - 44.8% / 46.0%

The six taps of each rail carry the rail's 55.9 mA between them. Release 1.0
had pins 1.64 um deep, in which no TopVia2 with its enclosure fits.

Layers
------

The abstract closes Metal1 to Metal5 and TopMetal1 over the whole die, so the
chip routes nothing across the block below TopMetal2 and reaches the pins from
outside the die edge.

.. list-table::
   :header-rows: 1

   * - Layer
     - Inside the block
     - For the chip
   * - Metal1
     - cell pins, supply rails
     - blocked
   * - Metal2 to Metal4
     - signals, the macros' pins and their Metal4 supply pins
     - blocked, apart from the signal pins on Metal3 and Metal4
   * - Metal5
     - signals, supply straps east to west
     - blocked
   * - TopMetal1
     - supply straps north to south, no signal
     - blocked, apart from the twelve supply taps
   * - TopMetal2
     - nothing
     - free

Sign-off's routing check found no net above Metal5 and no supply net above
TopMetal1, and the GDS of that layout holds no TopMetal2 shape.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Relation
     - Tree
   * - ``clk``
     - 8.474 (118 MHz) in func and bist, 50.0 (20 MHz) in shift
     - asynchronous to ``apb_pclk``
     - root buffer under the pin at the centre of the north channel, trunk with double width and spacing, one branch buffer for each macro
   * - ``apb_pclk``
     - 20.0 (50 MHz) in func and bist, 50.0 (20 MHz) in shift
     - asynchronous to ``clk``
     - small tree of its own in the north channel, its trunk from the pin to the first buffers with double width and spacing from release 2.2

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns on both clocks in
every mode. No port is timed against both clocks, and every crossing
between them lies inside the block. The crossings are a four-phase
request and acknowledge handshake for the core registers, status levels,
event toggles and BIST results, each through two flops of the receiving
clock, and request fields and read data held stable while they are taken.
The block's constraints bound each crossing at 8.0 ns without clock latency
and check no hold on it.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - After release
   * - ``rst_n`` (core, active low)
     - asynchronous, the core enters reset at once
     - through a two-flop synchronizer on ``clk``, and for the core-in-reset flag through a two-flop synchronizer on ``apb_pclk`` and two more ``apb_pclk`` flops that ``rst_n`` does not reset
     - The grid clear runs for 1,020 ``clk`` cycles before ``px_in_ready`` rises. The core looks at register requests from the fifth ``clk`` cycle. Core registers answer with ``apb_pslverr`` until CORE_IN_RESET (STATUS bit 8) falls, and an access in the first ``apb_pclk`` cycle after that completes normally.
   * - ``apb_presetn`` (register bus, active low)
     - asynchronous
     - through a two-flop synchronizer on ``apb_pclk``
     - The bus registers hold their reset values, and the event toggles are ignored for four ``apb_pclk`` cycles. Streaming goes on with the active tables.

The specification sets no minimum reset width. The testbench's ``resets`` run
applies a 20 ns ``rst_n`` pulse during a table write (Bauxite-LTM design
review, finding R5). Either reset may be asserted alone, with the outcome
given in the interface specification (section Where requests meet). While
``scan_mode`` is high every synchronizer passes its reset pin straight
through, so that the tester controls every asynchronous reset.

``scan_mode``, ``scan_en`` and ``bist_en`` are mode pins. They change only
while ``rst_n`` is asserted or the block is idle between frames, and
``bist_en`` stays high for a whole BIST run. ``scan_mode`` and ``scan_en`` are
held constant by case analysis in each mode. The chip changes ``bist_en`` with
``clk`` running, so from release 2.2 it is sampled by one register and timed
as a ``clk`` input in the func and bist modes, with its budget in section Port
budgets; shift mode holds it low. Releases 1.0 to 2.1 hold it by case analysis
in every mode, so their constraints and timing models time no path from it.

Port budgets
------------

The budgets are the specification's (section Floorplan and clocking), set in
``constraints/func.sdc``, ``shift.sdc`` and ``bist.sdc`` and held by
sign-off's port budget check.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Maximum delay (ns)
     - Minimum delay (ns)
     - Modes
   * - ``px_in_valid``, ``px_in_sof``, ``px_in_eol``, ``px_in_data`` (in), ``px_in_ready`` (out)
     - ``clk``
     - 3.8
     - 0
     - func, bist, shift
   * - ``px_out_ready`` (in), ``px_out_valid``, ``px_out_sof``, ``px_out_eol``, ``px_out_data`` (out)
     - ``clk``
     - 3.4
     - 0
     - func, bist, shift
   * - ``bist_start`` (in), ``bist_done``, ``bist_fail`` (out)
     - ``clk``
     - 3.8
     - 0
     - func, bist, shift
   * - ``bist_en`` (in)
     - ``clk``
     - 3.8
     - 0
     - func, bist (release 2.2)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata`` (in), ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq`` (out)
     - ``apb_pclk``
     - 11.0
     - 0
     - func, bist, shift
   * - ``scan_mode``, ``scan_en``, ``scan_in[6:0]`` (in), ``scan_out[6:0]`` (out)
     - ``clk``
     - 20.0
     - 0
     - shift
   * - ``scan_in[7]`` (in), ``scan_out[7]`` (out)
     - ``apb_pclk``
     - 20.0
     - 0
     - shift
   * - ``scan_in``, ``scan_out``
     - none
     - 8.0, without clock latency
     - no hold check
     - func, bist
   * - ``rst_n``, ``apb_presetn``
     - none
     - 8.0, without clock latency
     - no hold check
     - func, bist, shift

Each input is driven by an ``sg13g2_buf_4`` and each output loaded with
20 fF. Derates are 0.95 early and 1.05 late, and the fanout limit is 8. An
input delay is the time after the reference edge at which the input has
settled at the pin, so a pixel input leaves the block 8.474 - 3.8 - 0.25 =
4.42 ns. An output delay is the time that the chip needs between the pin and
its capturing register. Every minimum delay is 0 ns, so an input may change
at the reference edge, and hold at the block's registers is met inside the
block.

Reference edge and clock balancing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference edge of every budget is the mean arrival of the clock at the
block's registers (macros and clock gates left out), at each corner, not the
edge at the clock pin. The registers on port paths must lie within 0.5 ns
of that mean for ``clk`` and 0.6 ns for ``apb_pclk`` in func and bist, and
within 1.5 ns in shift. The worst was 0.140 ns (``clk``, func and shift,
slow corner, figure ``port_skew_ns``).

.. list-table:: Mean clock arrival at the block's registers, from the clock pin (ns)
   :header-rows: 1

   * - Clock
     - Modes
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``clk``
     - func, shift
     - 1.839
     - 1.180
     - 0.803
   * - ``clk``
     - bist
     - 1.842
     - 1.181
     - 0.804
   * - ``apb_pclk``
     - func, bist, shift
     - 0.791
     - 0.491
     - 0.322

The table gives the figures ``clock_arrival_<clock>_<mode>_<corner>_ns`` of
sign-off's report (``build/signoff/bauxite_ltm_supply_eco/report.json``) of the run named
above. Its figure ``clock_latency_ns``, 1.842 ns, is the
largest of them (``clk``, bist, slow corner).

For the budgets to hold as written, the chip's registers that talk to the
block must be clocked at the block's mean arrival. The chip's tree must
therefore deliver ``clk`` to the block's pin earlier than to those registers
by the block's latency, at every corner, and the same holds for ``apb_pclk``.
Because the block's latency falls from 1.84 ns at the slow corner to 0.80 ns
at the fast one, a chip tree balanced at one corner will show skew at the
others, and that skew comes out of the chip's own share of each budget. The
timing models count from the clock pins, with the block's tree inside their
arcs (in the func model at the slow corner ``px_out_valid`` rises 2.97 to
4.77 ns after ``clk`` over the table), so a chip timing run with the models
sees the latency without further constraints.

Scan and memory BIST
--------------------

Scan
~~~~

Every flop is scannable, and the macros are not in the chains. In shift,
``scan_mode`` is high, so every reset comes from its pin, and ``scan_en`` is
high, which selects the scan inputs and opens every clock gate. Both clocks
shift at 20 MHz, ``clk`` for chains 0 to 6 and ``apb_pclk`` for chain 7, so
no chain crosses a clock. Each chain starts and ends on the north side. No
chain inverts its data.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0, 2, 4
     - ``clk``
     - 1,083 each
   * - 1, 3, 5, 6
     - ``clk``
     - 1,082 each
   * - 7
     - ``apb_pclk``
     - 158

The lengths are those of the routed netlist of commit bfbbe7c, where
``make scan-shift-routed`` shifted a pattern through every chain and measured
each length exactly (7,735 flops in all). The routed netlist of commit c9d2bc3
gave the same lengths. The scan ports' budgets are in the
table of port budgets.

Scan capture
~~~~~~~~~~~~

In capture ``scan_mode`` is high and ``scan_en`` low, so every scan flop
takes its functional input and every clock gate follows its own enable,
because the gates' test enable is ``scan_en``. The resets still come from
their pins. Both clocks run at the shift clock, 20 MHz. Capture is not a
sign-off mode: ``eco/capture.sdc`` constrains it, and ``make capture-timing``
times it on the routed layout with sign-off's extraction, one session a
corner.

.. list-table:: Capture constraints
   :header-rows: 1

   * - Item
     - Value
   * - clocks
     - ``clk`` and ``apb_pclk``, 50.0 ns, asynchronous to each other
   * - held pins
     - ``scan_mode`` 1, ``scan_en`` 0, ``bist_en`` 0
   * - signal ports
     - 20.0 ns maximum and 0 ns minimum delay, on ``apb_pclk`` for the register bus, ``irq`` and chain 7, on ``clk`` for the rest
   * - reference edge
     - the clock pin of ``u_regs.gamma_entry[1].shadow_slope[5]`` (``clk``) and ``u_apb_if.write_data[26]`` (``apb_pclk``)
   * - crossings, ``rst_n``, ``apb_presetn``
     - 8.0 ns without clock latency, no hold check

Uncertainty, derates, drivers and loads are those of shift. The tester
drives and samples every port in capture, so every port takes the scan
ports' budget, which is larger than its functional one. The file names its
reference registers, which lie within 1 ps (``clk``) and 5 ps (``apb_pclk``)
of the mean clock arrival at the slow and fast corners, so it needs no other
file. The reset pins also drive the test enable of every clock gate in scan
mode, so each has a 0 ns input delay on its own clock, which puts these paths
under the 8.0 ns bound.

.. list-table:: Capture timing, release 1.2 layout (ns)
   :header-rows: 1

   * - Corner
     - Setup slack
     - Hold slack
     - Failing endpoints
   * - slow_1p08V_125C
     - +1.145
     - +0.174
     - 0
   * - fast_1p32V_m40C
     - +5.564
     - +0.061
     - 0

The figures come from ``make capture-timing`` on the layout of commit 1d135a4
with the extraction of its sign-off run (``build/capture/capture_timing.txt``).
Capture meets both, so it is not an open point.

The worst setup path is the register bus crossing from
``u_apb_if.address_word[8]`` to ``u_regs.read_data[10]`` under the 8.0 ns
bound, the same path as in shift; paths within one clock have more than 25 ns
of slack at 50 ns. The worst hold path at the fast corner runs from the grid
builder's LINE1 write enable register to LINE1's ``A_REN``. The asynchronous
group (the reset pins) keeps 3.22 ns at the slow corner. The scan flops check their scan input whatever ``scan_en`` is, so the
shift paths are timed in capture too. ``make capture-timing-bad`` shows the
analysis failing on constraints with ``scan_en`` left free, with ``clk``
removed and with a reference register that is not in the netlist.

Memory BIST
~~~~~~~~~~~

The memory BIST runs March C- through the macros' BIST ports, on a solid and
then on a checkerboard background, as the Bauxite-LTM specification gives it
(section Memory BIST). A run goes as follows:

#. Raise ``bist_en`` while ``rst_n`` is asserted or the block is idle between
   frames. While it is high no pixel is accepted or presented.
#. Raise ``bist_start``. Its rising edge starts a run and clears the fail
   bits.
#. After 25,607 ``clk`` cycles (217 us at 118 MHz) ``bist_done`` rises. It
   holds as the Bauxite-LTM interface specification states (section Ports),
   and ``bist_fail``, the OR of the ten fail bits, is valid with it.
#. Read BIST_RESULT (0x020) for the failing macros: bits 0 to 7 are GRID0 to
   GRID7, bit 8 LINE0 and bit 9 LINE1. STATUS bits 5 and 6 mirror
   ``bist_done`` and ``bist_fail``. Software that polls STATUS until BIST_DONE
   reads 1 takes BIST_FAIL from the same read. From release 2.2 that read
   always shows the run's BIST_FAIL (Bauxite-LTM interface specification,
   section Fields); in releases 1.0 to 2.1 a read in the cycle after an
   ``apb_pclk`` edge that fell between the two bits' arrivals could show
   BIST_DONE 1 with BIST_FAIL 0, so software for those releases reads STATUS
   once more after BIST_DONE is seen.
#. Lower ``bist_en`` once the result has been read. STATUS shows BIST_DONE
   only after ``bist_done`` has been high at two ``apb_pclk`` edges, so
   ``bist_en`` must stay high for at least three ``apb_pclk`` cycles (60 ns)
   after ``bist_done`` rises (Bauxite-LTM interface specification, section
   Fields) for a poll to see it. The grid clear then runs for 1,020 cycles and the grid is invalid, so
   the next frame passes with unity gain.

.. list-table::
   :header-rows: 1

   * - Group
     - Macros
     - Cycles
   * - 1
     - GRID0 to GRID3
     - 10,240
   * - 2
     - GRID4 to GRID7
     - 10,240
   * - 3
     - LINE0, LINE1
     - 5,120

No more than four macros are enabled in a cycle, as in the refresh, because
the grid is sized for the four-lane refresh's 35 mW of macro power. March C-
on all ten macros at once would draw 84 mW (Bauxite-LTM design review,
finding R3).

On the final netlist of the eco stage of commit bfbbe7c the clean run passed
with BIST_RESULT 0x000, a stuck bit in GRID5 gave 0x020 and one in LINE0
gave 0x100, and ``px_in_ready`` rose 1,027 cycles after ``bist_en`` fell (run
record "Memory BIST on the final netlist"). Sign-off's gate-level runs of
the testbench's ``bist`` run and two ``bist_fault`` runs (GRID2, LINE1) passed
on the routed netlist. These simulations have no delays. Timing in the bist
mode is sign-off's, +0.608 ns of setup slack at the slow corner.

Supply drop and current
-----------------------

The drop and current below are judged at the fast corner
(``fast_1p32V_m40C``), whose supply current is the greatest, over the
refresh window of the testbench's workload run (``refresh_start_ns`` to
``refresh_end_ns``), which draws more than the streaming window. The power
that sign-off's power step leaves out of the macros' read and write energy is
added from their access counts in that window (``make macro-power``).
Sign-off reads the static drop at 1.0 times that power against its limit of
1.6% of the supply. The drop grows in proportion to the current, so 1.25
times that figure is the drop at 1.25 times the power, against the
specification's 2%. The rail current at 1.25 times the power follows from the
power and the 1.32 V supply of the corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - power in the refresh window, macros counted (mW)
     - 59.05
   * - rail current at 1.0 times that power (mA)
     - 44.7
   * - rail current at 1.25 times that power (mA)
     - 55.9
   * - static drop at 1.0 times that power (% of the supply, limit 1.6)
     - VDD 0.605 (7.99 mV), VSS 0.638 (8.43 mV)
   * - static drop at 1.25 times that power (% of the supply, limit 2)
     - VDD 0.756 (9.98 mV), VSS 0.798 (10.54 mV)
   * - share of a 2% chip drop budget used by the block
     - 40% (VSS, 0.798% of 2%)

All these figures are estimates, because the macros' part of the power
(39.10 of 59.05 mW) rests on their access count and on the kit's fast SRAM
view, which is characterized at -55 C. The drop is that of the worst node of
each rail, with ideal supplies at the twelve taps, from sign-off's IR
analysis. The chip's own drop from its supplies to the taps adds to it.
Against a chip budget of 2% of the supply at 1.25 times the block's peak
power, the block's share leaves 1.20% (15.8 mV at 1.32 V) for the chip's drop
to the taps of the worse rail. The Bauxite-LTM power integrity report gives the drop map, the current
of every supply layer and via, and the clock trunk's current.

The 135 MHz grade (release 2.0)
-------------------------------

Release 2.0 is the same block with its core clock at 135 MHz (7.407 ns) in
the func and bist modes, laid out afresh from synthesis (run records "Layout
of the 135 MHz grade" and "Release 2.0"). Its hand-off views are in
``views/grade`` and ``build/grade/views``, under the same names as release
1.3's. The chip takes it in release 1.3's place, with these changes:

- The footprint does not change. Outline, ports, pin positions and order,
  TopMetal1 and TopVia1, TopMetal2 and TopVia2 are release 1.3's (sign-off's
  frozen check against release 1.3's layout: 8 of 8, no change). The twelve
  tap pins are the same 4.00 x 4.00 um squares at the same places.
- The chip's SDC for the block takes ``clk`` at 7.407 ns in func and bist.
  ``apb_pclk`` stays at 20 ns and scan shift at 50 ns. Every port budget is
  the same in nanoseconds, counted from the block's mean clock arrival (1.88
  ns at the slow corner); the port registers lie within 0.32 ns of it, against
  sign-off's 0.5 ns with macros.
- The block's own clock offsets stay inside it: each macro is clocked 0.43
  to 0.52 ns ahead of its read data registers, and 33 registers whose slack
  needed it are clocked 0.12 to 0.53 ns later than their leaf. The timing
  models carry them.
- Software that feeds 1080p30 at 135 MHz (4,000 cycles a line, 2,080 of them
  blanking) programs FRAME_TIMEOUT between 2,704 and 2,860, because the
  reset value of 2,048 ends every frame in the blanking after its first line
  (``make frame-timeout``, Bauxite-LTM interface specification, register
  table). 1080p60 at 135 MHz (80 cycles of line blanking) keeps the reset
  value.
- The block draws more supply current, so the chip's drop budget to the
  taps must be checked again (below). The grade does not promise that the
  chip takes it unchanged in supply.

Supply at 135 MHz, at the fast corner over the refresh window, from the
grade's whole sign-off run and ``make grade-own-checks`` with ``grid-em``
and ``tap-currents`` (run record "Release 2.0"):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (118 MHz)
     - Release 2.0 (135 MHz)
   * - power in the refresh window, macros counted (mW)
     - 59.05
     - 66.99
   * - rail current at 1.0 times that power (mA)
     - 44.7
     - 50.75
   * - rail current at 1.25 times that power (mA)
     - 55.9
     - 63.4
   * - static drop at 1.0 times that power (% of the supply, limit 1.6)
     - VDD 0.605, VSS 0.638
     - VDD 0.695 (9.17 mV), VSS 0.691 (9.13 mV)
   * - static drop at 1.25 times that power (% of the supply, limit 2)
     - VDD 0.756, VSS 0.798
     - VDD 0.868 (11.5 mV), VSS 0.864 (11.4 mV)
   * - share of a 2% chip drop budget used by the block
     - 40% (0.798% of 2%)
     - 43% (0.868% of 2%)
   * - busiest tap at 1.25 times the power (VDD, south edge, x = 3,460 um)
     - 12.9 mA
     - 14.9 mA, 62.2% of its 2 x 2 TopVia2 array's derated limit

A chip that gave the block 0.80% of its 2% budget and kept 1.20% (15.8 mV
at 1.32 V) for its own drop to the taps at release 1.3's 55.9 mA a rail
reaches about 2.07% with the grade's 0.868%, and about 2.23% if its own
drop grows with the rail current (63.4 mA). With the grade, the chip's drop
to the taps of the worse rail must stay under 1.13% (14.9 mV) at 63.4 mA a
rail. The figures rest on the kit's -55 C SRAM view and on the macros'
access counts, as release 1.3's do.

Release 2.1
-----------

Release 2.1 is the 135 MHz grade with lower power (Bauxite-LTM 135 MHz
grade power plan, release 2.1; run record "Release 2.1"). Its hand-off views
are in ``views/2v1`` and ``build/v21/views``, under the same names. Nothing
changes at the ports: outline, ports, pin positions and order, TopMetal1,
TopVia1, TopMetal2 and TopVia2 are release 1.3's (sign-off's frozen check:
8 of 8), the port budgets and the chip's SDC are release 2.0's, and the
register map and the pixel path's latency are unchanged. FRAME_TIMEOUT for
1080p30 at 135 MHz is programmed as for release 2.0.

The block draws less supply current than release 2.0, but more than release
1.3:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (118 MHz)
     - Release 2.0 (135 MHz)
     - Release 2.1 (135 MHz)
   * - power in the refresh window, macros counted (mW)
     - 59.05
     - 66.99
     - 64.15
   * - power while streaming and in line blanking (mW)
     - 31.6 streaming
     - 33.54, 10.45
     - 25.45, 6.15
   * - rail current at 1.25 times the refresh window's power (mA)
     - 55.9
     - 63.4
     - 60.75
   * - static drop at 1.25 times that power (%)
     - 0.798
     - 0.868
     - 0.878
   * - busiest tap at 1.25 times that power (mA)
     - 12.9
     - 14.9
     - 14.1

At 1080p30 and 135 MHz a line is 1,920 active and 2,080 blanking cycles, so
over the active lines the block draws the streaming and idle windows'
mean weighted by those counts: about 15.4 mW, against release 2.0's
21.5 mW (vertical blanking and the refresh aside). The block's own drop at
1.25 x is 0.01 points above release 2.0's, at another place, while its rail
current is 4% lower; a chip whose drop to the taps is 1.13% at release 2.0's
63.4 mA reaches about 1.08% at 60.75 mA, so its budget for release 2.0 holds
for release 2.1.

Release 2.2
-----------

Release 2.2 is release 2.1 with three faults mended (run record "Release
2.2"). Its hand-off views are in ``views/2v2`` and ``build/v22/views``, under
the same names. The outline, ports, pin positions and order, TopMetal1,
TopVia1, TopMetal2 and TopVia2 are release 1.3's (sign-off's frozen check:
8 of 8), and the register map and the pixel path's latency are unchanged.
For the chip these change:

- ``bist_en`` is timed as a ``clk`` input in the func and bist modes, with
  the 3.8 ns budget of section Port budgets and hold, and its timing models
  carry setup and hold arcs on it. The chip's SDC must time it so, and the
  pin must stay a mode pin (section Clocks and resets).
- STATUS shows BIST_DONE and BIST_FAIL as a consistent pair. BIST_DONE's rise
  and BIST_FAIL's fall lag by up to five ``apb_pclk`` cycles, one more than
  before, and ``bist_en`` must stay high for three ``apb_pclk`` cycles after
  ``bist_done`` rises for a poll to see it (section Memory BIST).
- The trunk of ``apb_pclk``, its port net, carries the trunk rule (double
  width and spacing), as the three trunk nets of ``clk`` do.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (135 MHz)
     - Release 2.2 (135 MHz)
   * - power in the refresh window, macros counted (mW)
     - 64.15
     - 64.06
   * - power while streaming and in line blanking (mW)
     - 25.45, 6.15
     - 25.11, 6.43
   * - rail current at 1.25 times the refresh window's power (mA)
     - 60.75
     - 60.7
   * - static drop at 1.25 times that power (%)
     - 0.878
     - 0.895
   * - busiest tap at 1.25 times that power (mA)
     - 14.1
     - 14.4
   * - clock trunk current at 1.25 times, largest net (mA; limit 0.24)
     - 0.053 (``clk``); ``apb_pclk`` not ruled or checked
     - 0.035 (``clk``), 0.0035 (``apb_pclk``)

The block's own drop at 1.25 x is 0.017 points above release 2.1's, at a
clock buffer of the tree of ``clk`` at x = 2,640 um, with the same rail current, so a
chip whose drop to the taps met its budget for release 2.1 keeps about the
same margin.

Left for chip sign-off
----------------------

- Density. The block contains fill cells but no metal fill, and its density
  was not checked. Fill and the kit's density rules must be run on the chip's
  merged GDS, since the abstract closes every layer up to TopMetal1.
- The kit's extra DRC rule decks. Sign-off ran the main decks only, as a
  release leaves the extra decks out above 10,000 cells. On the first routed
  layout the front-end and latch-up decks ran for over 100 minutes without
  finishing, and the four extra decks that finished found nothing.
- The SRAM macros are black boxes in the block's DRC and LVS, so their
  insides are checked only where the chip checks them.
- LVS at the chip should read ``bauxite_ltm.pg.v`` and the block's GDS, not
  the abstract.

Caveats
-------

- The kit's SRAM fast views are characterized at -55 C, not at the -40 C of
  the cells' fast corner. The fast corner of sign-off and of the fast timing
  models uses the -55 C views.
- A GDS record over 0x7FFF bytes sets the top bit of its 16-bit length,
  which a reader may take as signed. The GDS of the layout of commit bfbbe7c
  has no such record (its longest is 1,004 bytes, as in that of commit
  c9d2bc3), and KLayout 0.30.8 read it without a warning. A rebuilt GDS
  has not been scanned.
- The timing models leave out every path exception with ``-through`` or
  ``-to``. In these constraints those are the 8.0 ns bound and the hold
  exception on the scan outputs in func and bist, and the bounds and hold
  exceptions on the crossings between ``clk`` and ``apb_pclk``, so a model
  can be tighter than the block.
- Scan capture is the project's own analysis (section Scan capture), not a
  sign-off mode, and no test patterns are delivered with the block. The
  switch of ``scan_en`` between shift and capture is timed in no mode.
- ``write_sdc`` drops every comment, so the reasons for the exceptions are
  only in ``constraints/<mode>.sdc`` and in these notes.
