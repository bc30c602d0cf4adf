Bauxite-LTM power integrity
===========================

``bauxite_ltm`` takes its supply through a grid of Metal1 rails, Metal5
straps east to west and TopMetal1 straps north to south. The chip feeds each
rail at six TopMetal1 taps, three on the north edge and three on the south
edge (VDD at x = 700.08, 2,020.08 and 3,460.08 um, VSS at x = 640.08,
2,080.08 and 3,400.08 um). In the final layout the Metal5 straps are 4.0 um
wide over the two macro rows and 1.2 um wide over the middle band, one strap
of each rail every 60.48 um, and the TopMetal1 straps are 4.0 um wide, one of
each rail every 120 um. The SRAMs join the grid where the Metal5 straps cross
their Metal4 supply pins.

The Bauxite-LTM specification (section Power grid) sets three limits, all at
1.25 times the power of the worse of two workload windows:

- a static drop of at most 2% of the supply on each rail,
- every supply wire and via under 60% of the technology LEF's DC limit,
- the clock trunk's average current, from its extracted capacitance, under
  the same derated limit.

Unless a table names another run, the figures come from the whole sign-off run
with ``--record`` of commit 164fee0 on the layout of release 1.1 (the
supply_eco variant in ``build/route``, the metal-only ECO on release 1.0),
which ended with SIGNOFF PASS (run record "Release 1.1 supply ECO"), and from
the project's own scripts run on that sign-off run's files (``make grid-em
tap-currents clock-trunk macro-power drop-map``). The ECO changes only the tap
pins and the supply wiring over LINE1, and every figure of this report that
release 1.0's record run (commit bfbbe7c, run record "Supply grid at peak
power") also gave came out the same, apart from LINE1's own.
Figures that rest on the SRAMs' fast view or on the macro access count are
estimates, as the section on the macros explains. All of them are marked so
below.

Release 1.2
-----------

Release 1.2's physical ECO (run record "Release 1.2 slew ECO") adds 975
cells net and moves 918, and changes no supply wire. The measurements were
made again on its layout: the whole sign-off run with ``--record`` of commit
1d135a4 and the own scripts on its files (``make grid-em tap-currents
clock-trunk macro-power stream-window``). The tables below this section are
release 1.1's; these are release 1.2's:

.. list-table:: Release 1.2 at fast_1p32V_m40C (estimates where the macros count)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - refresh window, power with the macros counted
     - 59.05 mW
     - 59.14 mW
   * - streaming window, power with the macros counted
     - 30.94 mW
     - 31.13 mW (29.64 as seen, less 0.18, plus 1.67)
   * - static drop, refresh window, VDD and VSS
     - 0.605% and 0.638%
     - 0.607% (8.01 mV) and 0.638% (8.42 mV)
   * - static drop, streaming window, VDD
     - 0.493% (6.51 mV)
     - 0.492% (6.49 mV)
   * - worst supply element at 1.25 x power, share of the derated limit
     - 63.5%, Metal5 at the VDD tap x = 3,460 um
     - 63.6%, the same strap (3.05 mA on 4 um)
   * - Metal1, Metal4, TopVia1, TopMetal1 worst share
     - 56.7%, 51.7%, 42.7%, 35.8%
     - 56.1%, 51.8%, 42.7%, 35.8%
   * - busiest tap (VDD, x = 3,460 um, south), TopVia2 array share
     - 12.9 mA, 53.6%
     - 12.89 mA, 53.7%
   * - clock trunk current, largest of three nets (limit 0.24 mA)
     - 0.039 mA
     - 0.0389 mA
   * - macro supply pin shapes with a Via4 array
     - 2,000 of 2,000
     - 2,000 of 2,000

The refresh window still draws the most, 1.90 times the streaming window.
The drop map of this report (``runs/drop_map.png``) is release 1.1's; the
worst node of each rail is the same clock leaf buffer in both releases.

Workload with tone-mapping tables
---------------------------------

The workload case now loads the TONE tables before its first frame and ends
with a 16-line frame that is scaled by a valid grid, which is the streaming
window from here on (run record "Workload with tone-mapping tables, and power
at 135 MHz"). The first frame and the refresh after it are as before, with
the COMMIT copy's cycle added to the refresh. These figures replace release
1.2's window figures above:

.. list-table:: Both windows on release 1.2's layout with the new workload, fast_1p32V_m40C (estimates)
   :header-rows: 1

   * - Figure
     - Release 1.2, old workload
     - New workload
   * - refresh window, power with the macros counted
     - 59.14 mW
     - 59.13 mW (``build/power_tone``)
   * - streaming window, power with the macros counted
     - 31.13 mW (unity gain)
     - 31.62 mW (30.43 as seen, less 0.17, plus 1.36; ``build/stream_tone``)
   * - static drop, refresh window, VDD and VSS
     - 0.607% and 0.638%
     - 0.607% (8.02 mV) and 0.638% (8.42 mV)
   * - static drop, streaming window, VDD
     - 0.492% (6.49 mV)
     - 0.501% (6.61 mV)

The refresh window draws 1.87 times the streaming window, so it stays the
configured window. The supply, tap and clock trunk figures above were not
measured again, because the refresh window's power moved by 0.01 mW.

The 135 MHz grade (release 2.0)
-------------------------------

Release 2.0 keeps release 1.3's grid and taps, with one change: within one
TopMetal1 pitch (120 um) of each tap's TopMetal1 strap, where the 4 um
Metal5 straps of the tap's rail lie over a macro row, they are 6 um wide (26
pieces, at the taps at x = 640 to 700 um and 3,400 to 3,460 um). On the
grade's first layout with the grid unchanged, the Metal5 VDD strap beside the
tap at x = 3,460 um carried 3.47 mA at 1.25 times the power, 72.4% of its
derated limit, over the 70% that the grid keeps in hand (Bauxite-LTM
specification, section Grid margins and strap widths); the wider pieces lie
over the macros, where no signal runs on Metal5, and the tap pins and
TopMetal1 do not change. Figures of the signed-off layout at the fast corner
over the refresh window, from the grade's whole sign-off run with
``--record`` (commit 31d6f6a's files) and ``make grade-own-checks`` with
``grid-em tap-currents clock-trunk`` on it (run record "Release 2.0"):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (118 MHz)
     - Release 2.0 (135 MHz)
     - Limit
   * - refresh window power, macros counted
     - 59.14 mW
     - 66.99 mW (macros 3.26 and 0.02 mW added a macro, measured again on the grade's layout by ``make grade-macro-power``)
     -
   * - static drop at 1.0 x, VDD and VSS
     - 0.605%, 0.638%
     - 0.695%, 0.691%
     - 1.6%
   * - static drop at 1.25 x
     - 0.756%, 0.798%
     - 0.868%, 0.864%
     - 2%
   * - worst Metal5 element at 1.25 x
     - 63.6% (VDD, at the tap at x = 3,460 um)
     - 53.1% (VSS, x = 3,273 to 3,280 um over GRID6's supply pin)
     - 100%, the grid keeps 70%
   * - Metal1, Metal4, TopVia1, TopMetal1 at 1.25 x
     - 56.1%, 51.8%, 42.7%, 35.8%
     - 64.6%, 49.0%, 52.2%, 41.5%
     - 100%
   * - busiest tap at 1.25 x (VDD, south edge, x = 3,460 um)
     - 12.89 mA, 53.7%
     - 14.93 mA, 62.2% of its 2 x 2 TopVia2 array
     - 100%
   * - rail current at 1.0 x and 1.25 x
     - 44.7 mA, 55.9 mA
     - 50.75 mA, 63.4 mA
     -
   * - clock trunk current
     - 0.039 mA
     - 0.051 mA (``clknet_0`` of the trunk, 78.9% in hand)
     - 0.24 mA

Every supply element stays under 70% of its derated limit, and the drop
keeps its margin. The worst Metal1 element, 64.6%, is a cell's own supply pin
shape where the IR analysis puts a leaf clock buffer's current. The figures
are estimates in the same way as release 1.3's: the macros' share (44.6 mW
as the power step sees them, with the additions) rests on the kit's -55 C
SRAM view and the access counts.

Release 2.1
-----------

Release 2.1 is the 135 MHz grade with the clock gates, the RGB queue and the
input register change of the Bauxite-LTM 135 MHz grade power plan (release
2.1), laid out afresh with release 2.0's grid, taps and wider Metal5 pieces
beside the taps. Figures of its final layout at the fast corner over the
refresh window, from the whole sign-off and ``make v21
V21_TARGETS=grade-own-checks`` with ``grid-em tap-currents clock-trunk`` in
its release run (run record "Release 2.1"):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
     - Limit
   * - refresh window power, macros counted
     - 66.99 mW
     - 64.15 mW (macros 3.26 and 0.02 mW added a macro, measured again on release 2.1's layout)
     -
   * - streaming and idle windows
     - 33.54 mW, 10.45 mW
     - 25.45 mW, 6.15 mW
     -
   * - static drop at 1.0 x, VDD and VSS
     - 0.695%, 0.691%
     - 0.636%, 0.702%
     - 1.6%
   * - static drop at 1.25 x
     - 0.868%, 0.864%
     - 0.795%, 0.878%
     - 2%
   * - worst supply element at 1.25 x
     - 64.6% (a cell's Metal1 supply pin)
     - 72.9% (a cell's Metal1 supply pin, VDD, an ``o21ai`` in the filter engine at x = 2,141 um); the grid's own wires and vias at most 49.5% (Metal5 and TopVia1)
     - 100%, the grid keeps 70%
   * - busiest tap at 1.25 x
     - 14.93 mA, 62.2%
     - 14.13 mA, 58.9%
     - 100%
   * - rail current at 1.0 x and 1.25 x
     - 50.75 mA, 63.4 mA
     - 48.60 mA, 60.75 mA
     -
   * - clock trunk current
     - 0.051 mA
     - 0.053 mA (``clknet_0`` of the trunk, 77.8% in hand)
     - 0.24 mA

The refresh window still draws the most, and its macros draw the same
44.6 mW as in release 2.0, since the refresh makes the same accesses in the
same cycles. Against release 1.3's 55.9 mA a rail, 0.798% and 12.9 mA at
1.25 x, release 2.1 stays above, as the power plan foresaw. The worst drop
lies elsewhere than release 2.0's (VSS, at a lane register of the filter
engine), and is 0.01 points higher although the block draws less. One
cell's own Metal1 supply pin reads 72.9% of its derated limit, over the 70%
that the grid keeps in hand though under the limit; every element of the
grid itself stays under 50%. The figure is the IR analysis' model rather
than a current that the pin carries. The analysis injects 91.0 uA at one
node on the 0.26 um finger of the VDD pin of ``u_filter_engine._7990_`` (an
``o21ai_1`` at x = 2,140 um, y = 196.6 um), but the power step gives that
cell 0.21 uW, about 0.16 uA. The 27 cells placed within 20 um of it draw
103 uW (78 uA) together, so the node takes the current of its neighbours.
In the silicon each of them draws through its own pin, and the rail beside
the node carries 45.9 uA at 1.0 x. The check still reports the model's
figure, and the item stays open (run record "Release 2.1", section Supply
at 1.25 x).

Release 2.2
-----------

Release 2.2 is release 2.1 with the BIST status pair, the ``bist_en``
register and the trunk rule on every clock, laid out afresh with the same
grid and taps. Figures of its final layout at the fast corner over the
refresh window, from the whole sign-off and ``make v22
V22_TARGETS=grade-own-checks`` with ``grid-em tap-currents clock-trunk`` in
its release run (run record "Release 2.2"):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
     - Limit
   * - refresh window power, macros counted
     - 64.15 mW
     - 64.06 mW (macros 3.26 and 0.02 mW added, measured again on release 2.2's layout)
     -
   * - streaming and idle windows
     - 25.45 mW, 6.15 mW
     - 25.11 mW, 6.43 mW
     -
   * - static drop at 1.0 x, VDD and VSS
     - 0.636%, 0.702%
     - 0.674%, 0.716%
     - 1.6%
   * - static drop at 1.25 x
     - 0.795%, 0.878%
     - 0.843%, 0.895%
     - 2%
   * - worst supply element at 1.25 x
     - 72.9% (a cell's Metal1 supply pin); the grid's own at most 49.5%
     - 61.4% (a cell's Metal1 supply pin, VDD, in the crossbar at x = 2,292 um); the grid's own at most 50.4% (TopVia1)
     - 100%, the grid keeps 70%
   * - busiest tap at 1.25 x
     - 14.13 mA, 58.9%
     - 14.41 mA, 60.1%
     - 100%
   * - rail current at 1.0 x and 1.25 x
     - 48.60 mA, 60.75 mA
     - 48.53 mA, 60.66 mA
     -
   * - clock trunk current, ``clk`` (three nets)
     - 0.053 mA (``clknet_0`` of the trunk)
     - 0.035 mA (``clknet_0`` of the trunk, 85.6% in hand)
     - 0.24 mA
   * - clock trunk current, ``apb_pclk`` (its port net)
     - no rule, not checked
     - 0.0035 mA at 20 ns (98.5% in hand)
     - 0.24 mA

Every supply element is under the grid's 70% margin again: the cell supply pin
that read 72.9% in release 2.1 was a feature of that placement, and the worst
pin of release 2.2 reads 61.4%. The worst drop lies at a clock buffer of the
tree of ``clk`` (x = 2,640 um, y = 601 um) on both rails. The trunk check
now traces each clock's trunk from its port and reads its width from the
routed DEF; neither it nor sign-off's routing check, which holds nets with a
non-default rule to the LEF's spacing, measures the trunk's double spacing,
which the router is left to keep.

Windows and corner
------------------

The testbench's workload run contains both windows. The streaming window
(``stream_start_ns`` to ``stream_end_ns``, 8,817 to 399,290 ns) carries
pixels at full rate, 24 lines of 1,920 pixels in the workload case. The
refresh window (``refresh_start_ns`` to ``refresh_end_ns``, 399,299 to
493,123 ns, 11,072 cycles) runs the four recursive passes over the grid, with
every lane making one macro access a cycle. The refresh window draws the most and is the one
that the sign-off configuration selects.

.. list-table:: Both windows at fast_1p32V_m40C on the layout of release 1.1 (estimates)
   :header-rows: 1

   * - Window
     - Power as sign-off saw it (mW)
     - Macros as seen (mW)
     - Macros counted (mW)
     - Power with the macros counted (mW)
   * - streaming
     - 29.45
     - 0.18
     - 1.67
     - 30.94
   * - refresh
     - 36.13
     - 16.18
     - 39.10
     - 59.05

The refresh row is the whole sign-off run of commit 164fee0, whose
configuration adds the macros' missing power in the refresh window
(``macro_mw``, 22.92 mW in all). The streaming row comes from ``make
stream-window``: a power and IR run of the sign-off command (``--only
power,ir``) over the streaming window, from a copy of the same configuration
without those additions, because they are the refresh window's. The macros
counted are ``make macro-power``'s figures for each window at the fast view,
and the streaming row's last column is the power as seen, less the macros as
seen, plus the macros counted. With the macros counted, the refresh window
draws 1.91 times the streaming window's power. On the layout of commit
c9d2bc3 at the typical corner the two windows drew 24.50 and 46.47 mW (a
ratio of 1.90).

The streaming window's run also gave its drop: 0.493% (6.51 mV) on VDD and
0.48% (6.35 mV) on VSS at 1.0 times its power, without the macros' missing
1.49 mW, against 0.605% and 0.638% in the refresh window. The drop falls less
than the power. The worst nodes of both windows lie in the band between the
middle and east tap columns (streaming: VDD at (2,822.88, 733.32) um), where
the logic draws a similar power in both windows, while most of the refresh
window's extra power is drawn by the macros in the two rows along the long
edges, close to the taps.

Of the three corners the fast one draws the most current, because its
power rises faster than its supply. The figures below come from power and IR
runs (``--only power,ir``) at each corner on the layout of commit c9d2bc3,
with the macros counted afterwards (run record "Supply grid at peak
power").

.. list-table:: Refresh window on the layout of commit c9d2bc3, macros counted (estimates)
   :header-rows: 1

   * - Corner
     - Supply (V)
     - Power (mW)
     - Supply current (mA)
   * - slow_1p08V_125C
     - 1.08
     - 38.1
     - 35.2
   * - typ_1p20V_25C
     - 1.20
     - 46.5
     - 38.7
   * - fast_1p32V_m40C
     - 1.32
     - 58.6
     - 44.4

Power, drop and supply current are therefore judged at fast_1p32V_m40C with a
1.32 V supply. The factor of 1.25 is the specification's margin over the
measured power of the worse window. Sign-off's IR analysis runs at 1.0 times
that power and is held to 1.6% of the supply, which is 2% divided by 1.25.
Because the analysis is static and linear, with the cell currents as fixed
sources, the drop and every branch current at 1.25 times the power are 1.25
times the figures at 1.0 times.

Peak power
----------

.. list-table:: Refresh window at fast_1p32V_m40C, release 1.1 layout (estimates)
   :header-rows: 1

   * - Figure
     - Value
   * - power, macros counted (``power_mw``)
     - 59.05 mW
   * - of which the macros (``macro_power_mw``)
     - 39.10 mW, 16.18 mW as seen and 22.92 mW added
   * - of which the standard cells
     - 19.95 mW
   * - supply current at 1.0 times the power
     - 44.74 mA
   * - supply current at 1.25 times the power
     - 55.92 mA on each rail

The current is the power divided by the 1.32 V supply. The power step counts
activity from a run without cell delays, so glitch power is left out.

Macro power
~~~~~~~~~~~

The power step misses most of the SRAMs' read and write energy. It weighs
the clock pin's tables of a read and of a write by the product of the
enable pins' duty cycles, as if they were independent. The wrappers drive
A_MEN with every read and every write, so a read of the refresh counts about
a third of its energy, and a streaming access about a sixty-fourth.
``make macro-power`` counts each macro's reads and writes in each window from
the workload case and the access order of the specification, and prices them
with the energy per access of the SRAM Liberty views. The [power] table of
the sign-off configuration adds 2.86 mW to every 512x64 macro and 0.02 mW to
every 256x64 macro (22.92 mW in all), the difference between counted and seen
power on the layout of commit c9d2bc3.

.. list-table:: Macros in the refresh window, fast view (estimates)
   :header-rows: 1

   * - Macro
     - Reads
     - Writes
     - Counted (mW)
     - Seen by the power step (mW)
     - Seen and added (mW)
   * - GRID0
     - 2,381
     - 2,410
     - 4.897
     - 2.050
     - 4.910
   * - GRID1
     - 2,381
     - 2,380
     - 4.864
     - 2.014
     - 4.874
   * - GRID2, GRID3, GRID5, GRID6, GRID7
     - 2,380
     - 2,380
     - 4.863
     - 2.013
     - 4.873
   * - GRID4
     - 2,380
     - 2,410
     - 4.896
     - 2.049
     - 4.909
   * - LINE0
     - 0
     - 0
     - 0.000
     - 0.001
     - 0.021
   * - LINE1
     - 60
     - 0
     - 0.042
     - 0.001
     - 0.021
   * - all ten
     - 19,102
     - 19,100
     - 39.015
     - 16.181
     - 39.101

The sign-off figure is 0.09 mW above the count, so the addition still holds
on the final layout. Both rest on the kit's fast SRAM view, which is
characterized at -55 C rather than the -40 C of the cells' fast corner, and
on the counted accesses rather than on simulated ones. Every figure that
includes the macros' power is therefore an estimate: the power, the supply
current, the drop and the supply wire currents of this report. In the
streaming window the count gives 1.671 mW for the ten macros at the fast
view.

Static drop
-----------

Sign-off's IR analysis feeds each rail with an ideal supply at its six taps
and reports the voltage at every supply pin of a cell or macro
(``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``). Its logs
(``ir/VDD.log``, ``ir/VSS.log``) give the worst and average drop of each net.

.. list-table:: Static drop at fast_1p32V_m40C, release 1.1 layout (estimates)
   :header-rows: 1

   * - Rail
     - Worst node
     - Worst drop, 1.0 x (mV)
     - Average drop, 1.0 x (mV)
     - Worst drop, 1.0 x (% of 1.32 V, limit 1.6)
     - Worst drop, 1.25 x (mV)
     - Worst drop, 1.25 x (% of 1.32 V, limit 2)
   * - VDD
     - ``clkbuf_leaf_158_clk_trunk15754`` (2,674.32, 401.19)
     - 7.99
     - 5.34
     - 0.605
     - 9.98
     - 0.756
   * - VSS
     - ``clkbuf_leaf_8_clk_trunk15754`` (2,645.04, 480.45)
     - 8.43
     - 5.78
     - 0.638
     - 10.54
     - 0.798

Sign-off's figure ``ir_drop_pct`` is the worse rail's, 0.638% (``ir_drop_mv``
8.43). At 1.25 times the power the worse rail drops 0.798%, 40% of the 2%
limit. On the layout of commit c9d2bc3, with 4.0 um Metal5 straps over the
band as well, the same window and corner dropped 0.507% (6.70 mV, VSS) in a
power and IR run with the macros counted. The rise comes with the narrower
straps over the band, which leave Metal5 tracks to the band's signals.

.. figure:: ../runs/drop_map.png
   :alt: Static drop on VDD and VSS over the die, with the macro outlines

   Static drop at 1.0 times the refresh window's power at fast_1p32V_m40C,
   release 1.1 layout. Each bin (19.92 x 19.99 um) shows its worst node. Grey
   bins hold no node, which is the case inside the macros apart from their
   supply pins.

The map is written by ``make drop-map`` (``scripts/drop_map.py``) from the
two voltage files and the routed DEF, and it stops with exit code 2 on a
missing, empty or unreadable voltage file. The drop is lowest under the
middle tap columns and greatest in the band between the middle and east tap
columns (x = 2,600 to 2,700 um), about midway between them. The worst
node of each rail there is the supply pin of a leaf buffer of the clock tree.

Supply current
--------------

``make grid-em`` reads the branch currents of sign-off's IR analysis
(``ir/VDD.current.csv``, ``ir/VSS.current.csv``), scales them by 1.25 and
holds every supply wire and via of the routed DEF to 60% of the technology
LEF's DC limit. A via array's current is shared by its cuts, and the
macros' Metal4 supply pins and their Via4 arrays are judged as well.

.. list-table:: Worst supply element of each layer at 1.25 times the power, fast_1p32V_m40C, release 1.1 layout (estimates)
   :header-rows: 1

   * - Layer
     - Worst element
     - Current (mA)
     - Density
     - Derated limit
     - Share of the limit
   * - Metal1
     - VSS pin of ``u_filter_engine.line_row[1][6]`` at (2,201.69, 284.00), 0.235 um
     - 0.080
     - 0.340 mA/um
     - 0.6 mA/um
     - 56.7%
   * - Metal2
     - VSS stack landing at (2,080.08, 11.34), 0.2 um
     - 0.064
     - 0.322 mA/um
     - 1.2 mA/um
     - 26.8%
   * - Metal3
     - VSS stack landing at (2,080.08, 11.34), 0.2 um
     - 0.064
     - 0.322 mA/um
     - 1.2 mA/um
     - 26.8%
   * - Metal4
     - VSS! pin of GRID7 at x = 3,401.24, 2.81 um
     - 1.745
     - 0.621 mA/um
     - 1.2 mA/um
     - 51.7%
   * - Metal5
     - VDD strap at y = 15.12 where it leaves the tap column at x = 3,460.08, 4 um
     - 3.050
     - 0.763 mA/um
     - 1.2 mA/um
     - 63.5%
   * - TopMetal1
     - VDD tap strap at x = 3,460.08, south end, 4 um
     - 12.875
     - 3.219 mA/um
     - 9 mA/um
     - 35.8%
   * - Via1
     - VSS stack at (2,080.08, 11.34), 1 cut
     - 0.064
     - 0.064 mA a cut
     - 0.24 mA a cut
     - 26.8%
   * - Via2
     - VSS stack at (2,080.08, 11.34), 1 cut
     - 0.064
     - 0.064 mA a cut
     - 0.24 mA a cut
     - 26.8%
   * - Via3
     - VSS stack at (2,080.08, 11.34), 4 cuts
     - 0.064
     - 0.016 mA a cut
     - 0.24 mA a cut
     - 6.7%
   * - Via4
     - VSS array on GRID6's VSS! pin at (3,272.72, 102.06), 48 cuts
     - 1.038
     - 0.022 mA a cut
     - 0.24 mA a cut
     - 9.0%
   * - TopVia1
     - VDD array at (3,460.08, 15.12), 16 cuts
     - 5.735
     - 0.358 mA a cut
     - 0.84 mA a cut
     - 42.7%
   * - macro supply pins
     - VSS! pin of GRID7, as for Metal4
     - 1.745
     - 0.621 mA/um
     - 1.2 mA/um
     - 51.7%
   * - macro Via4 arrays
     - VSS! array of GRID6, as for Via4
     - 1.038
     - 0.022 mA a cut
     - 0.24 mA a cut
     - 9.0%

The check passes, and no element is over its limit. The worst is a Metal5 strap next to the east
VDD tap, at 63.5% of the derated limit, and the busiest tap strap carries
12.9 mA of the rail's 55.9 mA. On the layout of commit c9d2bc3 the same
strap was the worst, at 59.9%, in the power and IR run at the fast corner
with the macros counted.

Supply taps
-----------

The chip lands a 2 x 2 TopVia2 array on each of the twelve 4.00 x 4.00 um
tap pins. ``make tap-currents`` takes the current of each tap from the same
current files, at the solver's node nearest the pin's centre, checks that the
six taps of each rail carry the rail's current (44.74 mA at 1.0 times the
power) within 2%, and holds each tap to the array that fits its pin, at 6.0 mA
a cut (60% of the technology LEF's 10 mA). At 1.25 times the power the
busiest tap is VDD at x = 3,460.08 um on the south edge, 12.88 mA, which
needs three cuts and reaches 53.6% of the four cuts' derated limit. The
quietest is VDD at x = 2,020.08 um on the north edge, 6.01 mA. The
Bauxite-LTM integration notes (section Supply taps) give every tap. The
check fails on taps 2 um wide, which hold only two cuts.

Macro supply pins
-----------------

Every Metal4 supply pin shape of the ten macros, 1,320 on VDD (VDD! and
VDDARRAY!) and 680 on VSS, holds a Via4 array of its net: 2,176 arrays on
VDD and 1,904 on VSS. The VDD count is 64 more than in release 1.0, whose
grid missed LINE1's 64 short VDD! pins by 0.025 um. ``make grid-em`` counts
the arrays on every shape and fails on a shape without one (it fails on
release 1.0's layout, and on a copy of release 1.1's DEF and current files
without LINE1's new arrays). LINE1 draws 0.04 mW in the refresh window, so
the change is small: the worst Metal4 element of its VDD pins went from
0.0605 to 0.0572 mA and the drop at its VDD! terminal from 4.023 to
4.012 mV, at 1.0 times the power (run record "Release 1.1 supply ECO").

Clock trunk
-----------

The trunk of ``clk``, from the pin through the root buffer to the first level
of the tree's buffers, is routed with the ``clock_trunk`` rule (double width
and spacing). ``make clock-trunk`` takes each trunk net's capacitance from
sign-off's extraction at the fast corner (``parasitics/fast_1p32V_m40C.spef``)
and the pin capacitances of the fast Liberty, and computes the average current
as 1.25 x C x 1.32 V / 8.474 ns. Every element of the net is taken to carry
the whole current, against the limit of its narrowest wire or single via.

.. list-table:: Clock trunk at 1.25 times the power, fast_1p32V_m40C, final layout
   :header-rows: 1

   * - Net
     - C, wire and pins (pF)
     - Average current (mA)
     - Limit of the narrowest element (mA)
     - Share of the limit
   * - ``clk``
     - 0.0399 (0.0213, 0.0186)
     - 0.0078
     - 0.240
     - 3.2%
   * - ``clk_trunk15754``
     - 0.0844 (0.0658, 0.0186)
     - 0.0164
     - 0.240
     - 6.9%
   * - ``clknet_0_clk_trunk15754``
     - 0.1978 (0.1605, 0.0373)
     - 0.0385
     - 0.240
     - 16.0%

The check passes. The trunk nets reach no macro pin, so these figures do not
rest on the SRAM views.

``make own-checks-bad`` runs both checks on copies of this sign-off run's
files, spoiled so that a limit is exceeded or an input is missing, and each
copy fails as expected. After its count, ``make macro-power`` runs the count
on a spoiled SRAM view and without a bench log, and both runs fail as
expected.

What was not run or checked
---------------------------

- The analysis is static, with ideal supplies at the taps. Dynamic drop was
  not analysed, and the chip's own drop from its supplies to the taps adds to
  these figures.
- The streaming window's drop was taken without the macros' missing power
  (1.49 mW), and its supply currents were not judged, since the refresh
  window draws 1.91 times as much.
- The macros are black boxes in the IR analysis. Their internal grids are
  not seen, only their supply pins.
