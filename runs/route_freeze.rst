Routed design at RTL freeze
===========================

The design of the first route (run record "First clock tree and route of the
design") could not be routed: its global route overflowed by 69,517 tracks.
The congestion report put the overflow in two columns, at the east edge of
the GAIN region (x = 2,800 to 3,200 um) and at the east edge of the WEST
region (x = 500 to 1,000 um). Both regions packed their cells, and the wires
between a region and its neighbours crossed the region's edge where only
Metal3 and Metal5 run east to west. The read-data slices beside the macros
packed cells the same way.

Fix
---

All packing regions were taken out. Only the exclusive region of the north
channel stays, which keeps every cell but the register bus and the
synchronizers out of the channel. The same commit enlarged the core from the
provisional 3,900.00 x 975.24 um, and the scan stitch can now lend a chain a
register on the free-running clock from its neighbour (it was not needed).

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Global route overflow
     - Wire at global route (m)
     - clk skew at the registers (ps)
     - Hold buffers after the tree
     - Setup at global route (ns)
   * - first route, packing regions
     - 3,900.00 x 975.24
     - 69,517
     - 10.5
     - 1,800
     - 2,861
     - not reached
   * - no packing regions
     - 4,243.20 x 1,016.82
     - 3
     - 5.5
     - 110
     - 550
     - +0.58
   * - no packing regions, committed outline
     - 4,063.20 x 1,016.82
     - 1
     - 5.5
     - 122
     - 518
     - +0.84

The tree builder's skew figure is its own (CTS-0901). Setup is the flow's
estimate at the slow corner. The wider core came to 52% utilization after
global route, so the committed core is 180 um narrower, which gives 54%
(2,225,751 um2 of macros and cells in the flow's count, 53.9% by the
floorplan check on the final DEF). The line SRAM channels are 198.3 um.

Without the regions the placer still keeps each table beside its readers.
The floorplan check measures the active table registers at 18 um (weight),
31 um (gamma) and 35 um (detail) from the cells they drive, in the median.
The units' registers lie, by median position, with the weight table and the
grid builder around x = 1,000 to 1,200 um, the gamma and detail tables at
1,550 to 1,660 um next to their gain stages at 1,880 to 1,900 um, and the
interpolation, scaling and output stages east of them up to 3,250 um. The
input stage lies at x = 1,960 um, far from its pins on the west edge, and
still meets its port budget.

Supply grid
-----------

The first detailed route of the new placement ended with 6,536 cut shorts on
TopVia1, eight at each crossing of a Metal5 strap with a TopMetal1 strap of
its net:

::

   [INFO DRT-0199]   Number of violations = 6536.
   Viol/Layer      To..a1
   Cut Short         6536

At each such crossing the via stack of the Metal1 rail under the Metal5
strap rose to TopMetal1 with its own TopVia1 array (1 x 4 cuts), which lay
inside the strap's 4 x 4 array off its pitch. The hook after the grid now
removes the stacked array where it lies inside a strap's array (766 of them),
and the rail reaches TopMetal1 through the strap. The next detailed route
ended with no violation, after 290 antenna violations were repaired at global
route and 4 more after detailed routing. Placement, tree, global and detailed
route, fill, the final reports and the GDS took about 2.5 minutes on eight
threads.

Extracted timing and the last repairs
-------------------------------------

Sign-off's first timing on extracted parasitics stopped on its own SPEF,
because the clock branch buffers took the wrappers' escaped brackets into
their names (``u_grid_bank\_0\__clock_branch``). With plain names, every
mode met setup, and one endpoint missed hold at the fast corner:

::

   fail hold/func/fast_1p32V_m40C: -0.011238 ns (at least 0),
     u_line_sram[0].u_collar.macro_addr[0]$_DFF_PN0_/Q to u_line_sram[0].u_macro/A_BIST_ADDR[0]

The macro's BIST clock hangs on its branch buffer and a small tree below
it, and arrives 52 ps after the collar's register, while the macro asks for
0.29 ns of hold. The tree's repair had given the path its 0.1 ns margin on
placement parasitics, and the routed wires took it. A last stage on the
routed design (``make eco``) now puts a delay cell
(``sg13g2_dlygate4sd1_1``) before each endpoint under 0.05 ns of hold slack
where setup leaves at least 1 ns, and routes the touched nets again. The
layout tool's own hold repair, tried first in that stage, had added 631
buffers and resized 46 cells for the same five endpoints.

Macro gaps
----------

A whole sign-off run on the first routed layout (before the hold repair and
the buffer names were fixed, so its timing groups stopped on the SPEF) found
layout rule markers only where macros abutted:

::

   back.lyrdb   M2.b  2576   y = 519.75 um, the shared edge of LINE0 and LINE1
   back.lyrdb   M1.b   808   x = 794.56 and 3,288.8 um, the shared edges of the grid macros
   wells.lyrdb  NW.b1  266   x = 783 to 794 um, y = 446 to 593 um, across LINE0 and LINE1

Its LVS passed (11 of 11), as did antenna, grid, macros, routing, crossings,
structure, equivalence, gatesim, coverage and mutants. The extra rules were
stopped unfinished after 100 minutes (the front-end and latch-up decks), when
the layout changed. The macros now keep gaps: 4.8 um between GRID0 and GRID1,
GRID2 and GRID3 and their southern twins, and 3.78 um (one row) between
LINE0 and LINE1. The rows are cut 4 um round every macro, so that no cell or
filler lands in a gap. The north channel narrows to 915.68 um and the line
SRAM channels to 196.4 um. The route closes as before (3 tracks of global
overflow, no router violation).

Setup and port buffers on the gapped layout
-------------------------------------------

A whole run on the gapped layout (commit 38f0a4d) passed every group it
finished but two; its DRC was stopped unfinished, because the extra decks
would have taken hours:

::

   FAIL  electrical   27 of 28 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   FAIL  slack        58 of 60 items passed
           fail setup/func/slow_1p08V_125C: -0.014443 ns (at least 0),
             u_grid_bank[4].rdata[4]$_DFF_PN0_/Q to u_grid_bank[4].u_collar.bist_fail$_DFFE_PN0P_/D

The setup path drives three long wires (180 to 210 fF) from a register and
two ``sg13g2_inv_1`` with slews over 1.1 ns. The flow's own typical SPEF read
the design at +0.70 ns, while sign-off's slow corner takes 1.12 times the
extracted capacitance. Timing repair had also hung two synchronizer flops of
``rst_n`` straight on the port. The last stage therefore reads sign-off's own
extraction of the routed design at the slow and fast corners
(``signoff run --only parasitics -D variant=base``), puts a buffer behind
every input port that reaches logic (antenna diodes aside), repairs setup by
sizing alone, and then adds the hold delay cells. On the committed layout it
buffered ``rst_n``, resized one cell and added ten delay cells; 32 nets were
routed again, and the router ended without violation.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ns), before
     - Hold WNS (ns), before
     - Setup WNS (ns), after
     - Hold WNS (ns), after
   * - func, slow_1p08V_125C
     - -0.014
     - +0.150
     - +0.271
     - +0.137
   * - func, typ_1p20V_25C
     - not read
     - not read
     - +2.394
     - +0.081
   * - func, fast_1p32V_m40C
     - +3.089
     - +0.044
     - +3.089
     - +0.051
   * - bist, slow_1p08V_125C
     - -0.014
     - +0.150
     - +0.271
     - +0.137
   * - shift, slow_1p08V_125C
     - +0.832
     - +0.150
     - +0.832
     - +0.137
   * - shift, fast_1p32V_m40C
     - +5.446
     - +0.044
     - +5.446
     - +0.051

"Before" is the gapped layout's whole run, "after" sign-off's slack,
electrical and clocks groups on the committed layout
(``--only parasitics,slack,electrical,clocks``), where all passed.

Power and drop
--------------

Sign-off's power and drop checks ran on both windows of the workload run of
the committed layout, each from the FIGURE lines that the testbench prints:
the streaming window
(``stream_start_ns`` to ``stream_end_ns``, 390.5 us of full-rate high-detail
lines) and the refresh window (``refresh_start_ns`` to ``refresh_end_ns``,
93.8 us of the full 1920 x 1080 grid refresh), at the typical corner, with the
supplies fed at the six taps of each rail.

.. list-table::
   :header-rows: 1

   * - Window
     - Power (mW)
     - Macros (mW)
     - Clock (mW)
     - Static drop
   * - streaming
     - 23.3
     - 0.1
     - 8.5
     - 0.312% (3.7 mV)
   * - refresh
     - 28.6
     - 12.5
     - 6.2
     - 0.349% (4.2 mV)

The refresh window is the worse, as the plan expected, so it is the
configured window of ``signoff/bauxite_ltm.toml``; the drop is a fifth of the
1.6% that ``ir_drop_pct`` allows. The streaming window was run with
``-D window_from=stream_start_ns -D window_to=stream_end_ns``. The activity
comes from a simulation without cell delays, so glitch power is not counted.

Global route overflow
---------------------

The global route of the committed layout leaves 3 tracks of overflow on
Metal5, in three gcells: one above GRID5's north-east corner (x = 1,534 um,
y = 223 um) and two in the crossbar (x = 2,311 to 2,326 um, y = 324 um), one
track over in each. The specification's "no overflow at global route" is
therefore not met; the detailed router closes these without violation. Four
trials at global route did not clear it and were not adopted: Metal4's layer
adjustment at 0.10 instead of 0.15 (3 tracks, elsewhere), and a soft
keep-out of 30 um across the south channel's mouth like the north one
(1 track, moved to the crossbar at x = 2,405 um, setup +0.65 ns in the
flow's estimate). A third, with 100 congestion iterations instead of 30,
ended in the same three gcells, so the router had settled. A fourth, that
keep-out with a placement density of 0.50 instead of 0.55, gave 4 tracks,
again above GRID5's north-east corner (x = 1,541 to 1,570 um), which the
keep-out at the channel's mouth does not reach. That corner, where the band's
east-west wires meet the south channel, is the place to work on next.

Sign-off of the committed layout
--------------------------------

The committed flow (``make final eco``) was built in a second folder,
``build/route_fix``, while the run on the gapped layout still read
``build/route``, and the whole sign-off ran on it with
``-D route=build/route_fix`` at commit 02e0efb. Every check passed but
``record``, which found no committed figures yet:

::

   PASS  slack        60 of 60 items passed, 545 s
   PASS  lvs          11 of 11 items passed, 2042 s
   PASS  drc          3 of 3 items passed, 2174 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for bauxite_ltm: run once with --record, and commit it
   SIGNOFF FAIL bauxite_ltm (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The same run with ``--record`` at commit c9d2bc3 wrote the main figures to
``runs/signoff.csv`` and passed:

::

   PASS  slack        60 of 60 items passed, 443 s
   PASS  lvs          11 of 11 items passed, 1671 s
   PASS  drc          3 of 3 items passed, 1775 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bauxite_ltm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The two runs took 36 and 30 minutes on the shared machine and gave the same
figures: setup +0.271 ns (func and bist) and +0.832 ns (shift) at the slow
corner, hold
+0.051 ns at the fast corner, clock latency 2.09 ns and skew 0.24 ns, port
register skew 0.114 ns, 44,609 placed cells with 842,373 um2 of cell area
(53.96% utilization), 4.56 m of wire and 376,130 vias, no router or DRC
violation, 28.6 mW and 0.349% drop in the refresh window, coverage 99.7% of
lines and 99.2% of branches, mutants 86.7% and 85%.

What was not run or not met
---------------------------

- The kit's extra DRC decks were not run on the committed layout. On the
  first routed layout the front-end and latch-up decks ran for over 100
  minutes without finishing, and the four that finished found nothing.
  Density rules were not checked.
- The global route keeps 3 tracks of overflow, against the specification's
  none.
- The spoiled-chain scan runs were made on the placed netlist, not the routed
  one; the scan shift itself and the four-state reset run passed on the
  routed netlist, without its clock buffers.
- Sign-off's rtl check passed with a note that 362 of its 26,106 compare
  points rest on 20,000 random cycles rather than a proof.
- Power counts no glitches, because the activity comes from a simulation
  without cell delays.
- The last repair stage depends on a sign-off extraction of the base
  layout, so ``make eco`` runs ``signoff run --only parasitics`` itself.
